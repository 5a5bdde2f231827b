source flow/setup.tcl

if {$in_db eq ""} {
  set in_db $build_dir/final.odb
}
read_db $in_db
source $rc_script
set ::clock_tree_built 1
read_sdc $sdc_func

# limits in ns
set delay_limit 4.0
set spread_limit 1.0

# buses: name, launching registers, first synchronizer stage
set buses {}
foreach lane {0 1 2 3} {
  set buffer "g_lane\[$lane\].u_elastic_buffer"
  lappend buses [list "lane$lane write_gray" $buffer.write_gray $buffer.u_sync_write_gray.stage1]
  lappend buses [list "lane$lane read_gray" $buffer.read_gray $buffer.u_sync_read_gray.stage1]
}
lappend buses {"ring request" u_ring_node.request_toggle u_ring_bridge.u_sync_request.stage1}
lappend buses {"ring acknowledge" u_ring_bridge.acknowledge_toggle u_ring_bridge.u_sync_acknowledge.stage1}

# parasitics
set block [ord::get_db_block]
if {[[[$block findBTerm core_clk] getNet] getWire] ne "NULL"} {
  set spef_dir [file join $report_dir check_gray]
  file mkdir $spef_dir
  extract_corners $spef_dir/final
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
report_worst_slack -max

# A bit's delay runs from the clock pin of its launching register to the D pin of its first
# synchronizer flop. The spread compares the bits' arrival at those D pins, clock latency
# included, so a skewed launch tree counts against it.
set lines [list [format "%-18s %-6s %4s %9s %9s  %s" bus corner bits delay spread result]]
set failures {}
foreach bus $buses {
  lassign $bus name launch capture
  set launch_cells [get_cells -quiet [list $launch $launch\[*\]]]
  set capture_cells [get_cells -quiet [list $capture $capture\[*\]]]
  if {![llength $launch_cells] || ![llength $capture_cells]} {
    lappend failures "$name: no registers match $launch or $capture"
    continue
  }
  foreach corner {slow fast} {
    set delays {}
    set arrivals {}
    foreach cell $capture_cells {
      set data_pin [get_pins [get_full_name $cell]/D]
      set ends [find_timing_paths -from $launch_cells -to $data_pin -path_delay max -scenes $corner]
      if {![llength $ends]} {
        lappend failures "$name at $corner: [get_full_name $cell] is not reached from $launch"
        continue
      }
      set points [get_property [lindex $ends 0] points]
      set arrival [get_property [lindex $points end] arrival]
      set start [[get_property [lindex $points 0] pin] instance]
      set clock_pin [lindex [get_pins -of_objects $start -filter "is_register_clock == 1"] 0]
      set vertex [lindex [$clock_pin vertices] 0]
      set launch_arrival 0.0
      dict for {key time} [::clock_arrival::edges $vertex [::clock_arrival::active_edge $vertex] max] {
        if {[lindex $key 1] eq $corner} {
          set launch_arrival [sta::time_sta_ui $time]
        }
      }
      lappend delays [expr {$arrival - $launch_arrival}]
      lappend arrivals $arrival
    }
    if {![llength $delays]} {
      continue
    }
    set delay [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set result pass
    if {$delay > $delay_limit} {
      set result fail
      lappend failures [format "%s at %s: a bit takes %.3f ns, over %g ns" $name $corner $delay $delay_limit]
    }
    if {$spread > $spread_limit} {
      set result fail
      lappend failures [format "%s at %s: arrival spread %.3f ns, over %g ns" $name $corner $spread $spread_limit]
    }
    if {[llength $delays] != [llength $capture_cells]} {
      set result fail
    }
    lappend lines [format "%-18s %-6s %4d %9.3f %9.3f  %s" $name $corner [llength $delays] $delay $spread $result]
  }
}

set report [open $report_dir/check_gray.txt w]
foreach line [concat [list "$in_db, parasitics $parasitics" ""] $lines] {
  puts $line
  puts $report $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

if {[llength $failures]} {
  error "check_gray:\n[join $failures \n]"
}
puts "check_gray: pass"
