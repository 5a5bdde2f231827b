#!/bin/bash
# Hand mutants of the lane order in release 1.6's event builder. Each mutant is built with the
# release's bench and run on its sixteen runs until one fails. Run from the repository root after
# make step-source; WORK (default build/order_mutants) holds the copies and logs.
set -u
SRC=build/ilama_evb_step_back/src
WORK=${WORK:-build/order_mutants}
K=$PDK_ROOT/ihp-sg13g2/libs.ref
RUNS="workload:1 latency:2 errors:5 slip:6 lanes:7 resets:8 emptyworst:11 firstpause:12 hysteresis:13 legacy:14 flagevents:15 ringrelease:16 backpressure:3 htlimit:4 ring:9 skew:10"

declare -A MUTANT
MUTANT[order_passed_off]='s/      order_passed\[l\] = event_done \&\& !take\[l\] \&\& distance_sent\[l\]\[11\];/      order_passed[l] = 1'"'"'b0;/'
MUTANT[unconfirmed_off]='s/        snap_unconfirmed\[l\] <= head_valid\[l\] \&\& lane_enable\[l\] \&\& stepped\[l\] \&\& !next_valid\[l\];/        snap_unconfirmed[l] <= 1'"'"'b0;/'
MUTANT[known_drop_off]='s/: any_stepped ? late_heads \& snap_known : 4'"'"'d0);/: 4'"'"'d0);/'
MUTANT[record_drop_off]='s/  assign order_record = lane_done | (stale_drop ? drop \& late_heads : 4'"'"'d0);/  assign order_record = lane_done;/'
MUTANT[absent_forget_off]='s/        if (!lane_enable\[l\] || absent\[l\] || order_passed\[l\]) begin/        if (!lane_enable[l] || order_passed[l]) begin/'
MUTANT[next_check_off]='s/                   \&\& !(next_valid\[l\] \&\& !distance_next_order\[l\]\[11\]);/                   ;/'

status=0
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
  if ! verilator --binary --timing -Wno-fatal -j 2 --Mdir $dir/obj --top-module ilama_evb_tb $dir/rtl/*.sv $SRC/tb/*.sv \
      $K/sg13g2_stdcell/verilog/sg13g2_udp.v $K/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
      $K/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
      $K/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v > $dir/build.log 2>&1; then
    echo "$name: build failed"
    status=1
    continue
  fi
  result=survived
  for run in $RUNS; do
    test=${run%%:*}
    timeout 300 $dir/obj/Vilama_evb_tb +test=$test +seed=${run##*:} +period_ns=8.51 > $dir/$test.log 2>&1
    if [ "$(grep -v '^- ' $dir/$test.log | tail -n 1)" != "BENCH PASS" ]; then
      result="caught by $test"
      break
    fi
  done
  echo "$name: $result"
done
exit $status
