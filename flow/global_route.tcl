# Detailed routing reads this database in a session of its own, so that it can be run again
# without repeating global routing and repair.
source flow/setup.tcl
# Eight threads, fixed, so that a run repeats exactly.
set_thread_count 8

if {$in_db eq ""} {
  set in_db $build_dir/5_cts.odb
}
read_db $in_db
source $rc_script
set ::clock_tree_built 1
read_constraints $sdc_func

set block [ord::get_db_block]
set start [clock seconds]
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

set_routing_resources $block

# global route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/6_congestion.rpt -verbose
estimate_parasitics -global_routing
set summary [timing_summary global_route]

# repair at global route
# Legalizing the repairs and rerouting them moved hold at the SRAM inputs by 0.25 ns, so a
# second round repairs what the first one moved.
set hold_margin 0.05
foreach round {1 2} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]

  global_route -start_incremental
  join_lane_groups $block
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/6_congestion_repair.rpt
  estimate_parasitics -global_routing
  lappend summary {*}[timing_summary "repair round $round"]
}

# Detailed routing on a design that misses timing by much more than extraction gives back
# costs an hour and is thrown away, so the stage stops here instead.
set setup_floor [env_or ROUTE_SETUP_FLOOR -0.3]
set hold_floor [env_or ROUTE_HOLD_FLOOR -0.02]
foreach corner {slow fast} {
  if {[worst_slack -max -scene $corner] < $setup_floor || [worst_slack -min -scene $corner] < $hold_floor} {
    write_db $build_dir/6_grt_failed.odb
    error "route: timing at global route is below $setup_floor ns setup or $hold_floor ns hold:\n[join $summary \n]"
  }
}

# antennas
# Ratios estimated on global routes came out up to 50% low against the routed wires, and a
# margin of 40% left 138 violations after detailed routing in run R4, each round of repair
# there costing a full reroute. The repair here works with a margin of 60%.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 60
global_route -start_incremental
join_lane_groups $block
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/6_congestion_antenna.rpt
check_placement -verbose
global_connect

if {$out_db eq ""} {
  set out_db $build_dir/6_grt.odb
}
write_db $out_db
set report [open $report_dir/6_grt_timing.txt w]
puts $report [join $summary \n]
close $report
puts "global route: [expr {[clock seconds] - $start}] s"
