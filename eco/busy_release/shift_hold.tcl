# Worst hold slack of the shift mode on a written database, for the ECO's round records.
# IN_DB names the database, EXTRACT_PREFIX its SPEF files' common part and SHIFT_HOLD_OUT the
# file that gets one line per corner: the corner, the slack in ns and its endpoint.
# Each corner is timed in a process of its own with only its own views, as sign-off times it.
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set in_db $::env(IN_DB)
set prefix [env_or EXTRACT_PREFIX [file rootname $in_db]]
set out_file $::env(SHIFT_HOLD_OUT)

if {[env_or SHIFT_HOLD_CORNER ""] eq ""} {
  set lines {}
  foreach corner {slow fast} {
    set env_list [list SHIFT_HOLD_CORNER=$corner SHIFT_HOLD_OUT=$out_file.$corner]
    exec env {*}$env_list openroad -exit -no_init -no_splash [info script] >@ stdout 2>@ stderr
    set channel [open $out_file.$corner]
    lappend lines [string trim [read $channel]]
    close $channel
    file delete $out_file.$corner
  }
  set channel [open $out_file w]
  puts $channel [join $lines \n]
  close $channel
  puts "shift_hold: [join $lines {; }]"
  exit
}

set corner $::env(SHIFT_HOLD_CORNER)
set design_name [env_or DESIGN_NAME ilama_evb]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set sram_dir [env_or KIT_DIR $::env(PDK_ROOT)/ihp-sg13g2]/libs.ref/sg13g2_sram
set liberty_files(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib]
set liberty_files(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib]

read_db $in_db
foreach liberty $liberty_files($corner) {
  read_liberty $liberty
}
# The parasitics come first, because the constraints take the port budgets from the clock
# arrivals: read after them, the hold at ring_out on release 1.0 was 0.0053 ns where sign-off
# reads 0.0082 ns.
read_spef ${prefix}_$corner.spef
set ::clock_tree_built 1
read_sdc [env_or SDC_SHIFT sdc/${design_name}_shift.sdc]

set path {}
foreach candidate [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1] {
  if {$path eq "" || [$candidate slack] < [$path slack]} {
    set path $candidate
  }
}
if {$path eq ""} {
  error "shift_hold: no hold path at $corner"
}
set channel [open $out_file w]
puts $channel [format "%s %.4f %s" $corner [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
close $channel
