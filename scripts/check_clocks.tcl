source flow/setup.tcl

if {$in_db eq ""} {
  set in_db $build_dir/final.odb
}
read_db $in_db
source $rc_script
set ::clock_tree_built 1
read_sdc $sdc_func

# limits in ns: insertion delay, skew
set limits {
  core_clk {2.7 0.6}
  lane0_clk {2.7 0.5}
  lane1_clk {2.7 0.5}
  lane2_clk {2.7 0.5}
  lane3_clk {2.7 0.5}
}

# parasitics
set block [ord::get_db_block]
if {[[[$block findBTerm core_clk] getNet] getWire] ne "NULL"} {
  set spef_dir [file join $report_dir check_clocks]
  file mkdir $spef_dir
  extract_corners $spef_dir/final
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# arrival at every register and macro clock pin
# A pin's arrival is taken midway between its early and late arrival, which leaves the
# derates out of the skew. Insertion delay is the latest late arrival.
report_worst_slack -max
report_worst_slack -min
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
    if {![dict exists $early $key]} {
      continue
    }
    set middle [expr {($time + [dict get $early $key]) / 2.0}]
    lappend arrivals($clock,$corner) [list $middle $time [get_full_name $pin]]
  }
}

set lines [list [format "%-10s %-6s %6s %8s %8s %8s %9s %7s  %s" \
  clock corner sinks min mean max insertion skew result]]
set failures {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach corner {slow fast} {
    if {![info exists arrivals($clock,$corner)]} {
      lappend failures "$clock has no sinks at $corner"
      continue
    }
    set middles [lmap arrival $arrivals($clock,$corner) {lindex $arrival 0}]
    set lates [lmap arrival $arrivals($clock,$corner) {lindex $arrival 1}]
    set earliest [sta::time_sta_ui [tcl::mathfunc::min {*}$middles]]
    set latest [sta::time_sta_ui [tcl::mathfunc::max {*}$middles]]
    set mean [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]]
    set insertion [sta::time_sta_ui [tcl::mathfunc::max {*}$lates]]
    set skew [expr {$latest - $earliest}]
    set result "no limit"
    if {[dict exists $limits $clock]} {
      lassign [dict get $limits $clock] insertion_limit skew_limit
      set result pass
      if {$insertion > $insertion_limit} {
        set result fail
        lappend failures [format "%s at %s: insertion %.3f ns over %g ns" $clock $corner $insertion $insertion_limit]
      }
      if {$skew > $skew_limit} {
        set result fail
        lappend failures [format "%s at %s: skew %.3f ns over %g ns" $clock $corner $skew $skew_limit]
      }
    }
    lappend lines [format "%-10s %-6s %6d %8.3f %8.3f %8.3f %9.3f %7.3f  %s" \
      $clock $corner [llength $middles] $earliest $mean $latest $insertion $skew $result]
  }
}
dict for {clock limit} $limits {
  if {$clock ni [lmap clock [all_clocks] {get_name $clock}]} {
    lappend failures "$clock is not a clock of $sdc_func"
  }
}

set report [open $report_dir/check_clocks.txt w]
foreach line [concat [list "$in_db, parasitics $parasitics" ""] $lines] {
  puts $line
  puts $report $line
}
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

if {[llength $failures]} {
  error "check_clocks:\n[join $failures \n]"
}
puts "check_clocks: pass"
