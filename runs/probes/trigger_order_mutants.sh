#!/bin/bash
# Hand mutants of release 1.10's changes to the event builder: stepped heads judged alike across
# lanes, and rule 4's order from the heads' event numbers. The release's RTL is first run as it is,
# and then each mutant is built with the release's bench and run on its sixteen runs until one
# fails. Run from the repository root after make trigger-source; WORK (default
# build/tro_trigger_order_mutants) holds the copies and logs. SRC may name another patched copy.
set -u
SRC=${SRC:-build/ilama_evb_trigger_order/src}
WORK=${WORK:-build/tro_trigger_order_mutants}
K=$PDK_ROOT/ihp-sg13g2/libs.ref
RUNS="errors:5 slip:6 lanes:7 latency:2 firstpause:12 workload:1 resets:8 emptyworst:11 hysteresis:13 legacy:14 flagevents:15 ringrelease:16 backpressure:3 htlimit:4 ring:9 skew:10"

declare -A MUTANT
MUTANT[shared_step_off]='s/      stepped\[l\] = own_step\[l\] || (head_valid\[l\] \&\& lane_enable\[l\] \&\& shared_step\[l\]);/      stepped[l] = own_step[l];/'
MUTANT[shared_step_any_head]='s/        if (k != l \&\& own_step\[k\] \&\& distance_pair\[l\]\[k\] == 12'"'"'d0) begin/        if (k != l \&\& head_valid[k] \&\& distance_pair[l][k] == 12'"'"'d0) begin/'
MUTANT[shared_step_unconfirmed]='s/        snap_unconfirmed\[l\] <= own_step\[l\] \&\& !next_valid\[l\];/        snap_unconfirmed[l] <= stepped[l] \&\& !next_valid[l];/'
MUTANT[later_event_off]='s/          if (snap_event_after\[l\]\[k\]) begin/          if (1'"'"'b0) begin/'
MUTANT[later_event_reversed]='s/        event_step\[l\]\[k\] = head_event\[k\] - head_event\[l\];/        event_step[l][k] = head_event[l] - head_event[k];/'
MUTANT[event_window_1_to_6]='s/          snap_event_after\[l\]\[k\] <= event_step\[l\]\[k\] != 4'"'"'d0 \&\& !event_step\[l\]\[k\]\[3\];/          snap_event_after[l][k] <= event_step[l][k] != 4'"'"'d0 \&\& event_step[l][k] < 4'"'"'d7;/'
MUTANT[event_window_1_to_8]='s/          snap_event_after\[l\]\[k\] <= event_step\[l\]\[k\] != 4'"'"'d0 \&\& !event_step\[l\]\[k\]\[3\];/          snap_event_after[l][k] <= event_step[l][k] != 4'"'"'d0 \&\& event_step[l][k] <= 4'"'"'d8;/'
MUTANT[event_window_0_to_7]='s/          snap_event_after\[l\]\[k\] <= event_step\[l\]\[k\] != 4'"'"'d0 \&\& !event_step\[l\]\[k\]\[3\];/          snap_event_after[l][k] <= !event_step[l][k][3];/'
MUTANT[order_pending_ignored]='s/    order_shown = !order_pending \&\& later_any != 4'"'"'d0 \&\& (snap_has \& ~later_any) != 4'"'"'d0;/    order_shown = later_any != 4'"'"'d0 \&\& (snap_has \& ~later_any) != 4'"'"'d0;/'
MUTANT[order_shown_without_head_left]='s/    order_shown = !order_pending \&\& later_any != 4'"'"'d0 \&\& (snap_has \& ~later_any) != 4'"'"'d0;/    order_shown = !order_pending \&\& later_any != 4'"'"'d0;/'
MUTANT[order_shown_never]='s/    order_shown = !order_pending \&\& later_any != 4'"'"'d0 \&\& (snap_has \& ~later_any) != 4'"'"'d0;/    order_shown = 1'"'"'b0;/'
MUTANT[event_fallback_off]='s/    end else if ((snap_has \& ~later_event) != 4'"'"'d0) begin/    end else if (1'"'"'b1) begin/'

build() {
  verilator --binary --timing -Wno-fatal -j 2 --Mdir $1/obj --top-module ilama_evb_tb $1/rtl/*.sv $SRC/tb/*.sv \
    $K/sg13g2_stdcell/verilog/sg13g2_udp.v $K/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $K/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
    $K/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v > $1/build.log 2>&1
}

# first failing run, or none
first_failure() {
  for run in $RUNS; do
    test=${run%%:*}
    timeout 300 $1/obj/Vilama_evb_tb +test=$test +seed=${run##*:} +period_ns=8.51 > $1/$test.log 2>&1
    if [ "$(grep -v '^- ' $1/$test.log | tail -n 1)" != "BENCH PASS" ]; then
      echo $test
      return
    fi
  done
}

status=0

# the release as it is must pass every run
dir=$WORK/release
rm -rf $dir
mkdir -p $dir/rtl
cp $SRC/rtl/*.sv $dir/rtl/
if ! build $dir; then
  echo "release: build failed"
  exit 1
fi
failed=$(first_failure $dir)
if [ -n "$failed" ]; then
  echo "release: fails $failed"
  exit 1
fi
echo "release: every run passes"

for name in $(printf '%s\n' "${!MUTANT[@]}" | sort); do
  dir=$WORK/$name
  rm -rf $dir
  mkdir -p $dir/rtl
  cp $SRC/rtl/*.sv $dir/rtl/
  sed -i "${MUTANT[$name]}" $dir/rtl/event_builder.sv
  if cmp -s $dir/rtl/event_builder.sv $SRC/rtl/event_builder.sv; then
    echo "$name: not applied"
    status=1
    continue
  fi
  if ! build $dir; then
    echo "$name: build failed"
    status=1
    continue
  fi
  failed=$(first_failure $dir)
  if [ -n "$failed" ]; then
    echo "$name: caught by $failed"
  else
    echo "$name: survived"
  fi
done
exit $status
