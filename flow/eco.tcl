source flow/setup.tcl
# Eight threads, fixed, so that a run repeats exactly.
set_thread_count 8

if {$in_db eq ""} {
  set in_db $build_dir/6_route.odb
}
read_db $in_db
if {$out_db eq ""} {
  set out_db $build_dir/7_eco.odb
}
source $rc_script
set ::clock_tree_built 1
read_constraints $sdc_func

set block [ord::get_db_block]
set start [clock seconds]
set_routing_resources $block
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source flow/lane_groups.tcl

proc violations {stage} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  lappend lines "$stage: [regexp -all {\(VIOLATED\)} $limits] pins over a slew, capacitance or fanout limit"
  puts [join $lines \n]
  return $lines
}

# Extraction runs in a process of its own on the written database, because extraction in
# this session drops the router's patches from the database in memory.
proc extract_written {db prefix} {
  set env_list [list IN_DB=$db EXTRACT_PREFIX=$prefix]
  exec env {*}$env_list openroad -exit -no_init -no_splash flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# The nets whose pins the extracted wires do not join. The incremental detailed route of run
# F2 took segments off 24 clock nets that it had not been asked to route and reported no
# marker, so every round's extraction is read for opens.
proc open_nets {spef} {
  set list_file [file rootname $spef].opens
  set status [catch {exec python3 flow/spef_opens.py $spef --out $list_file 2>@ stderr} message options]
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 1} {
      error "eco: the open-net check could not read $spef: $message"
    }
  }
  set channel [open $list_file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $names {}]
}

# The reset pins whose removal or recovery slack in the shift mode is under the margin, from a
# process of its own (flow/shift_removal.tcl), as {pin corner slack} lists. Run E3 met every
# func check and missed removal in shift by 0.7 ps at u_reset_core.stage1 and stage2.
proc shift_removals {db prefix} {
  set list_file ${prefix}.shift_removal
  set env_list [list IN_DB=$db EXTRACT_PREFIX=$prefix SHIFT_REMOVAL_OUT=$list_file]
  exec env {*}$env_list openroad -exit -no_init -no_splash flow/shift_removal.tcl >@ stdout 2>@ stderr
  set channel [open $list_file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $lines {}]
}

# A delay cell before each group of such pins on one net: the reset paths into the
# synchronizers are crossings in func, bounded by a 4.0 ns maximum delay, so the added delay
# costs no func check.
proc delay_removal_pins {block removals} {
  set slacks {}
  set pins {}
  foreach line $removals {
    lassign $line name corner slack
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {![dict exists $slacks $net] || $slack < [dict get $slacks $net]} {
      dict set slacks $net $slack
    }
    if {![dict exists $pins $net] || [lsearch -exact [dict get $pins $net] $name] < 0} {
      dict lappend pins $net $name
    }
  }
  set count 0
  set dbu [$block getDbUnitsPerMicron]
  dict for {net names} $pins {
    set slack [dict get $slacks $net]
    set cell [expr {$slack < -0.1 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    incr count
    # placed at the first load, and legalized with the other new cells
    set box [[$block findInst [file dirname [lindex $names 0]]] getBBox]
    set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -location $location \
      -buffer_name shift_removal_delay_$count -net_name shift_removal_net_$count
    puts "eco: $cell before [join $names {, }] (shift removal slack $slack ns)"
  }
}

proc negative {removals} {
  set found {}
  foreach line $removals {
    if {[lindex $line 2] < 0} {
      lappend found $line
    }
  }
  return $found
}

proc timing_needed {summary} {
  foreach corner {slow fast} {
    if {[worst_slack -max -scene $corner] < 0 || [worst_slack -min -scene $corner] < 0} {
      return 1
    }
  }
  return [expr {![string match "*: 0 pins*" [lindex $summary end]]}]
}

# the pins of every net, to find the nets that an edit touched
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# One round of timing repair: resizing and buffering, legalization of the new and resized
# cells only, and the names of the nets that the edits touched.
proc repair_round {block round removals} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins $block]

  # repair_design leaves nets held by case analysis alone, so the test ports are freed while
  # it buffers them, as in the clock-tree stage: run E3 left 14 scan-enable pins at 2.23 ns
  # against the 1.0 ns limit of the flow.
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 [get_ports scan_en]
  delay_removal_pins $block $removals

  # Cells that exist now are locked through legalization, so only new and resized cells move.
  # A cell that a widened fixed cell now overlaps stays free, because a capture flop widened
  # in place ran into a locked buffer beside it in run E2.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  set crowded {}
  foreach inst $changed {
    if {![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
          && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        dict set crowded [$other getName] 1
      }
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && ![dict exists $crowded $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_lane_groups $block
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "eco round $round: [llength $changed] cells added or resized, [dict size $crowded] beside them free to move"
  foreach name [dict keys $crowded] {
    lappend changed [$block findInst $name]
  }

  # A net is routed again when its pins changed or a cell on it was added or resized.
  set touched {}
  set pins_after [net_pins $block]
  dict for {name names} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
      dict set touched $name 1
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [dict keys $touched]
}

proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# The route stage's parasitics stand for the routed database.
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $in_db]_$corner.spef
}
set last [violations before]
set summary $last
set opens [open_nets [file rootname $in_db]_slow.spef]
lappend summary "before: [llength $opens] open nets"
puts [lindex $summary end]
set removals [shift_removals $in_db [file rootname $in_db]]
lappend summary "before: [llength $removals] shift removal pins under 0.05 ns"
puts [lindex $summary end]
set needed [expr {[timing_needed $last] || [llength $opens] || [llength [negative $removals]]}]

# Any detailed route reopens every marker that routing left, so a database with markers is
# passed on without repair, and the markers stand in the routing report.
set markers [marker_count $report_dir/6_route_drc.rpt]
if {$needed && ![env_or ECO_REPAIR 1]} {
  lappend summary "eco: no repair, because ECO_REPAIR is 0"
  puts [lindex $summary end]
  set needed 0
}
if {$needed && $markers} {
  lappend summary "eco: no repair, because routing left $markers markers"
  puts [lindex $summary end]
  set needed 0
}

# Rounds of repair and routing. A round repairs timing when the last parasitics show a miss,
# and routes again the nets that its edits touched and the nets that the last extraction
# found open; it ends with an extraction of the written database. Round 2 and later see
# the wires that round 1 routed, which moved a hold path by 0.09 ns in run E2.
set max_rounds [env_or ECO_ROUNDS 3]
set repaired 0
set drc_report $report_dir/7_eco_drc.rpt
set round 0
while {$needed} {
  incr round
  if {$round > $max_rounds} {
    write_db $build_dir/7_eco_failed.odb
    error "eco: $max_rounds rounds left [llength $opens] open nets, [llength $removals] shift removal pins or a timing miss"
  }
  set repaired 1
  # Named, because without a name the first call of a session writes its congestion report
  # into the working folder under a control-character name.
  global_route -start_incremental -congestion_report_file $report_dir/7_eco_congestion_start.rpt
  set touched {}
  if {[timing_needed $last] || [llength $removals]} {
    set touched [repair_round $block $round $removals]
  }
  foreach name $opens {
    if {[lsearch -exact $touched $name] < 0} {
      lappend touched $name
    }
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round $round: [llength $touched] nets routed again, [llength $opens] of them open before"
  global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
  check_placement -verbose
  global_connect

  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
    # Fall back to a full route when the router cannot take up the old wires, as it did once on
    # its own wires to the off-grid SRAM and port pins (DRT-1010).
    puts "eco: incremental detailed route stopped: $message"
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -congestion_iterations 100 -congestion_report_file $report_dir/7_eco_congestion.rpt
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  foreach antenna_round {1 2 3} {
    if {![check_antennas -report_file $report_dir/7_eco_antennas.txt]} {
      break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    join_lane_groups $block
    check_placement -verbose
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }

  set violations [marker_count $drc_report]
  set antennas [check_antennas -report_file $report_dir/7_eco_antennas.txt]
  if {$violations || $antennas} {
    write_db $build_dir/7_eco_failed.odb
    error "eco: $violations router violations and $antennas antenna violations remain"
  }

  write_db $out_db
  extract_written $out_db $build_dir/7_eco
  set last [violations "round $round"]
  lappend summary {*}$last
  set opens [open_nets $build_dir/7_eco_slow.spef]
  lappend summary "round $round: [llength $opens] open nets"
  puts [lindex $summary end]
  set removals [shift_removals $out_db $build_dir/7_eco]
  lappend summary "round $round: [llength $removals] shift removal pins under 0.05 ns"
  puts [lindex $summary end]
  set needed [expr {[timing_needed $last] || [llength $opens] || [llength [negative $removals]]}]
  if {$needed && [llength $opens] == 0 && [llength [negative $removals]] == 0 && $round >= 2} {
    # a slack or limit miss that a round with extracted wires did not repair is left to
    # sign-off, whose report then shows it
    lappend summary "eco: slack or limit miss left after round $round"
    puts [lindex $summary end]
    set needed 0
  }
}

# an unrepaired database passes on unchanged
if {!$repaired} {
  file copy -force $in_db $out_db
  file mtime $out_db [clock seconds]
}
puts "eco: [expr {[clock seconds] - $start}] s"

# reports
set report [open $report_dir/7_eco_timing.txt w]
puts $report [join $summary \n]
close $report
tee -quiet -file $report_dir/7_eco_timing.txt -append {report_checks -path_delay max -scenes slow \
  -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
tee -quiet -file $report_dir/7_eco_timing.txt -append {report_checks -path_delay min -scenes fast \
  -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
tee -file $report_dir/7_eco_timing.txt -append {report_check_types -max_slew -max_capacitance \
  -max_fanout -violators}
