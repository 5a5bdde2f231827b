source flow/setup.tcl
# The thread count is fixed, so that a run repeats exactly.
set_thread_count [env_or ROUTE_THREADS 8]

if {$in_db eq ""} {
  set in_db $build_dir/6_grt.odb
}
read_db $in_db
source $rc_script
set ::clock_tree_built 1
read_constraints $sdc_func

set block [ord::get_db_block]
set start [clock seconds]
set_routing_layers -signal Metal2-TopMetal1 -clock Metal3-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source flow/lane_groups.tcl

proc timing_summary {stage} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  puts [join $lines \n]
  return $lines
}
set summary {}

# detailed route
# The router writes its markers by type after every iteration, so a run that does not
# converge can be read and stopped early.
set drc_report $report_dir/6_route_drc.rpt
set end_iteration [env_or ROUTE_END_ITER 64]
detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -drc_report_iter_step 1 -verbose 1

proc router_violations {drc_report} {
  if {![file exists $drc_report]} {
    return 0
  }
  set channel [open $drc_report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Each round of antenna repair reruns the router's first passes, so three rounds at most, and
# none while the router leaves markers, since a round would then repeat every iteration.
foreach round {1 2 3} {
  if {[router_violations $drc_report] || ![check_antennas -report_file $report_dir/6_route_antennas.txt]} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  join_lane_groups $block
  check_placement -verbose
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1
}

# A route with markers left is still written, so that the layout can be streamed and judged
# by sign-off, and the markers stand in the report.
set violations [router_violations $drc_report]
set antennas [check_antennas -report_file $report_dir/6_route_antennas.txt]
lappend summary "detailed route: $violations router violations and $antennas antenna violations after at most $end_iteration iterations"
if {$violations || $antennas} {
  puts "WARNING route: $violations router violations and $antennas antenna violations remain"
}

# The database and DEF are written before any extraction, which drops the router's patches.
if {$out_db eq ""} {
  set out_db $build_dir/6_route.odb
}
write_db $out_db
write_def [file rootname $out_db].def
puts "route: [expr {[clock seconds] - $start}] s"

# reports
# The slow corner takes the extracted values 11% up and the fast corner 11% down.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
adjust_rc -res_factor 1.11 -cc_factor 1.11 -gndc_factor 1.11
write_spef $build_dir/6_route_slow.spef
adjust_rc -res_factor 0.89 -cc_factor 0.89 -gndc_factor 0.89
write_spef $build_dir/6_route_fast.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_route_$corner.spef
}
lappend summary {*}[timing_summary extracted]
set report [open $report_dir/6_route_timing.txt w]
puts $report [join $summary \n]
close $report
tee -quiet -file $report_dir/6_route_timing.txt -append {report_checks -path_delay max -scenes slow \
  -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
tee -quiet -file $report_dir/6_route_timing.txt -append {report_checks -path_delay min -scenes fast \
  -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
tee -quiet -file $report_dir/6_route_timing.txt -append {report_check_types -max_slew -max_capacitance \
  -max_fanout -violators}
tee -file $report_dir/6_route_wires.txt {report_wire_length -detailed_route -summary}
tee -file $report_dir/6_route_wires.txt -append {report_design_area}
