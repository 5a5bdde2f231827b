source flow/setup.tcl

read_db $in_db
source $rc_script
set ::clock_tree_built 1
read_constraints $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source flow/lane_groups.tcl

# Core tree balance
# The tree builder left the core clock of the first grade trial 0.55 ns wide at the slow
# corner, with the west lanes' logic about 0.2 ns behind the east lanes' (run H4), where the
# grade aims at 0.5 ns after routing. Each pass delays the highest branches whose sinks all
# arrive early by one buffer at the branch input, so that only early sinks move and the
# latest arrival, and with it the insertion delay, stays where it is.
set window [env_or SKEW_WINDOW 0.40]
set delay_cell sg13g2_buf_2
set passes 3

proc sink_arrivals {} {
  # the path iterators below read arrivals that only a timing update has made
  report_worst_slack -max
  report_worst_slack -min
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set late [::clock_arrival::edges $vertex $edge max]
    set early [::clock_arrival::edges $vertex $edge min]
    dict for {key time} $late {
      lassign $key clock corner
      if {$clock ne "core_clk" || $corner ne "slow" || ![dict exists $early $key]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [sta::time_sta_ui [expr {($time + [dict get $early $key]) / 2.0}]]
    }
  }
  return $arrivals
}

# buffers, inverters and the clock gates, whose latch makes them sequential cells
proc tree_cell {inst} {
  set master [$inst getMaster]
  if {[string match *lgcp* [$master getName]]} {
    return 1
  }
  return [expr {![$master isBlock] && ![$master isSequential]}]
}

# earliest and latest sink below a net of the tree, and the branch inputs on that net
proc branch_span {net} {
  global arrivals span
  set name [$net getName]
  if {[info exists span($name)]} {
    return $span($name)
  }
  set low 1e9
  set high -1e9
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[dict exists $arrivals $pin_name]} {
      set time [dict get $arrivals $pin_name]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
      continue
    }
    if {![tree_cell $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lassign [branch_span [$output getNet]] branch_low branch_high
        set low [expr {min($low, $branch_low)}]
        set high [expr {max($high, $branch_high)}]
      }
    }
  }
  set span($name) [list $low $high]
  return $span($name)
}

# delay every branch whose whole span fits under the latest arrival once delayed
proc delay_branches {net latest limit step} {
  global block delay_cell inserted
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![tree_cell $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      lassign [branch_span [$output getNet]] low high
      if {$low >= $limit} {
        continue
      }
      if {$high + $step <= $latest} {
        lassign [$iterm getAvgXY] found x y
        set name "core_clk_skew_[incr inserted]"
        insert_buffer -buffer_cell $delay_cell -net [$net getName] \
          -load_pins [list "[$inst getName]/[[$iterm getMTerm] getName]"] \
          -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
          -buffer_name $name -net_name ${name}_net
        [$iterm getNet] setSigType CLOCK
      } else {
        delay_branches [$output getNet] $latest $limit $step
      }
    }
  }
}

set inserted 0
set port_delays 0
set root [[$block findBTerm core_clk] getNet]
for {set pass 1} {$pass <= $passes} {incr pass} {
  estimate_parasitics -placement
  set arrivals [sink_arrivals]
  array unset span
  set times [lsort -real [dict values $arrivals]]
  set earliest [lindex $times 0]
  set latest [lindex $times end]
  puts [format "clock skew: pass %d, %d core sinks from %.3f to %.3f ns, spread %.3f ns" \
    $pass [llength $times] $earliest $latest [expr {$latest - $earliest}]]
  if {$latest - $earliest <= $window} {
    break
  }
  # one buffer and its wire, read off the slow corner's table for a small clock load
  set step 0.12
  set before $inserted
  delay_branches $root $latest [expr {$latest - $window}] $step
  puts "clock skew: pass $pass delays [expr {$inserted - $before}] branches"
  if {$inserted == $before} {
    break
  }
  join_lane_groups $block
  detailed_placement
}

estimate_parasitics -placement
set times [lsort -real [dict values [sink_arrivals]]]
puts [format "clock skew: %d buffers, core sinks from %.3f to %.3f ns, spread %.3f ns" $inserted \
  [lindex $times 0] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]

# port hold in shift
# In shift the port budgets count from the test clock's mean arrival, which the core tree sets.
# Release 1.1 left 7 ps of hold at ring_out, driven from the short ring tree, and 28 ps from
# scan_in[5] into a late core flop, at the fast corner. Each gets a delay cell at its buffer,
# which costs nothing against their budgets of 20 ns in shift and 25 ns on the ring clock.
set hold_ports [list ring_out]
for {set chain 0} {$chain < 8} {incr chain} {
  lappend hold_ports "scan_in\[$chain\]"
}
foreach port $hold_ports {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [[lindex [$net getITerms] 0] getInst]
    set net [[$buffer findITerm X] getNet]
  } else {
    set buffer [[$net getFirstOutput] getInst]
  }
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    error "clock skew: $port has no port buffer"
  }
  lassign [$buffer getLocation] x y
  set name "port_hold_delay_[incr port_delays]"
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -net [$net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name $name -net_name ${name}_net
}
puts "clock skew: [llength $hold_ports] port delay cells for shift hold"

# Hold is repaired again on the balanced tree, with the margin of the tree stage.
set hold_margin 0.08
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
join_lane_groups $block
detailed_placement
check_placement -verbose
global_connect

write_db $out_db
puts "clock skew: [expr {[clock seconds] - $start}] s"
