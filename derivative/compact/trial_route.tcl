source flow/setup.tcl
set_thread_count 8

read_db $in_db
source $rc_script
read_constraints $sdc_func

set block [ord::get_db_block]
set start [clock seconds]

# global route of the placed design, ideal clocks
# The clocks and the test enables are one net each before the tree stage and repair_design
# build their buffer trees (core_clk reaches 4,727 pins, scan_en 9,982), and the router spent
# 25 minutes on their detours in the first trial. They are left out here as special nets, so
# the congestion is that of the logic, and the tree stage's global route counts them.
set skipped 0
foreach net [$block getNets] {
  set name [$net getName]
  set driver [$net getFirstOutput]
  set gated [expr {$driver ne "NULL" && [[$driver getMTerm] getName] eq "GCLK"}]
  if {$gated || [$net getSigType] eq "CLOCK" || [regexp {^(core|ring|lane\d)_clk$|^scan_en$|^test_mode$} $name]} {
    $net setSpecial
    incr skipped
  }
}
puts "trial route: $skipped clock and test enable nets left out"
set_routing_resources $block
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/trial_congestion.rpt -verbose
estimate_parasitics -global_routing

set timing_report $report_dir/trial_grt_timing.txt
tee -file $timing_report {report_worst_slack -max -digits 3}
tee -file $timing_report -append {report_tns -max -digits 3}
tee -file $timing_report -append {report_worst_slack -min -digits 3}
tee -file $timing_report -append {report_checks -path_delay max -scenes slow -group_path_count 40 \
  -sort_by_slack -format end -digits 3}
tee -file $timing_report -append {report_checks -path_delay max -scenes slow -group_path_count 3 \
  -sort_by_slack -fields {slew capacitance fanout} -digits 3}

write_db $out_db
puts "trial route: [expr {[clock seconds] - $start}] s"
