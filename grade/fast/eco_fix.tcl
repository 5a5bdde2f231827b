source flow/setup.tcl
# Eight threads, fixed, so that a run repeats exactly.
set_thread_count 8

read_db $in_db
source $rc_script
set ::clock_tree_built 1
read_constraints $sdc_func
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
set_routing_resources $block
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source flow/lane_groups.tcl

set prefix [file rootname $in_db]
foreach corner {slow fast} {
  read_spef -corner $corner ${prefix}_$corner.spef
}

proc summary {stage} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  puts [join $lines \n]
  return $lines
}
set report [summary before]

# Long drives on the last failing paths
# The repair rounds of the ECO stage left the grade's first routed run 15 ps short, on paths
# whose one slow stage is a small gate driving a long wire: a nor3_2 took 0.77 ns into
# 85 fF before busy. Each stage of a path under the margin that takes more than the limit
# below gets a buffer beside its driver, which takes the wire off the gate.
set margin 0.02
set stage_limit 0.45
set buffers 0
set driven {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -congestion_report_file $report_dir/7_eco_fix_congestion_start.rpt
package require json
set json_file $report_dir/7_eco_fix_paths.json
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin \
  -format json > $json_file
set channel [open $json_file]
set text [read $channel]
# warnings of the timer come ahead of the report in the same stream
set checks [dict get [json::json2dict [string range $text [string first "\{" $text] end]] checks]
close $channel
foreach check $checks {
  set previous {}
  foreach point [dict get $check source_path] {
    set pin_name [dict get $point pin]
    set iterm [sta::sta_to_db_pin [get_pins -quiet $pin_name]]
    if {$iterm ne "NULL" && $iterm ne "" && [llength $previous] && [$iterm isOutputSignal]
        && [lindex $previous 0] eq [dict get $point instance]} {
      set delay [expr {([dict get $point arrival] - [lindex $previous 1]) * 1e9}]
      set inst [$iterm getInst]
      set net [$iterm getNet]
      if {$delay > $stage_limit && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
          && [$net getName] ni $driven} {
        lappend driven [$net getName]
        lassign [$iterm getAvgXY] found x y
        set name "eco_fix_buffer_[incr buffers]"
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name $name -net_name ${name}_net
        puts [format "eco fix: %s after %s (%.3f ns)" $name $pin_name $delay]
      }
    }
    set previous [list [dict get $point instance] [dict get $point arrival]]
  }
}
puts "eco fix: $buffers buffers"

# a database with no path under the margin passes on unchanged
if {!$buffers} {
  write_db $out_db
  set channel [open $report_dir/7_eco_fix_timing.txt w]
  puts $channel [join $report \n]
  puts $channel "eco fix: no path under $margin ns takes a stage over $stage_limit ns, database passed on"
  close $channel
  puts "eco fix: [expr {[clock seconds] - $start}] s"
  exit
}

# legalize the new buffers only, then route what they touched
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_lane_groups $block
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach name $driven {
  foreach net [list [$block findNet $name]] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental -congestion_report_file $report_dir/7_eco_fix_congestion.rpt
global_connect
set drc_report $report_dir/7_eco_fix_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
foreach antenna_round {1 2 3} {
  if {![check_antennas -report_file $report_dir/7_eco_fix_antennas.txt]} {
    break
  }
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  join_lane_groups $block
  check_placement -verbose
  global_connect
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
}
set violations 0
if {[file exists $drc_report]} {
  set channel [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
}
set antennas [check_antennas -report_file $report_dir/7_eco_fix_antennas.txt]
if {$violations || $antennas} {
  write_db $build_dir/7_eco_fix_failed.odb
  error "eco fix: $violations router violations and $antennas antenna violations remain"
}
write_db $out_db

# extraction in a process of its own, as in the ECO stage, since it drops the router's patches here
set out_prefix [file rootname $out_db]
exec env IN_DB=$out_db EXTRACT_PREFIX=$out_prefix openroad -exit -no_init -no_splash flow/extract.tcl >@ stdout 2>@ stderr
foreach corner {slow fast} {
  read_spef -corner $corner ${out_prefix}_$corner.spef
}
lappend report {*}[summary after]
set channel [open $report_dir/7_eco_fix_timing.txt w]
puts $channel [join $report \n]
close $channel
tee -quiet -file $report_dir/7_eco_fix_timing.txt -append {report_checks -path_delay max -scenes slow \
  -group_path_count 3 -fields {slew capacitance fanout} -digits 3}
puts "eco fix: [expr {[clock seconds] - $start}] s"
