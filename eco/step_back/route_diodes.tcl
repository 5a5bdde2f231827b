# The route stage's last rounds when release 1.0's routing stage (flow/route.tcl) leaves antenna
# violations after its repair rounds: release 1.5's diode rounds
# (grade/fast/repair/antenna_diodes.tcl) on the failed database that stage writes.
source flow/setup.tcl
# Eight threads, fixed, so that a run repeats exactly.
set_thread_count 8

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

# diode rounds
source grade/fast/repair/antenna_diodes.tcl
set drc_report ""
foreach round {1 2} {
  if {![check_antennas -report_file $report_dir/6_route_antennas.txt]} {
    break
  }
  set pins [antenna_violating_pins $report_dir/6_route_antennas.txt]
  if {![llength $pins]} {
    error "route diodes: check_antennas failed, but its report names no violating pin"
  }
  place_gate_diodes $block $pins $round
  check_placement -verbose
  set drc_report $report_dir/6_route_drc_diode$round.rpt
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
if {$drc_report eq ""} {
  error "route diodes: $in_db has no antenna violation, so the route stage should not have failed"
}

set channel [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $report_dir/6_route_antennas.txt]
if {$violations || $antennas} {
  error "route diodes: $violations router violations and $antennas antenna violations remain"
}

# The database and DEF are written before any extraction, which drops the router's patches.
write_db $out_db
write_def [file rootname $out_db].def
puts "route diodes: [expr {[clock seconds] - $start}] s"

# reports
extract_corners $build_dir/6_route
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
