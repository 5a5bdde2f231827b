# Last fixes of the busy release ECO on its routed database, as a stage of its own after
# eco/busy_release/eco.tcl (make eco-fix):
# - a start cell whose output is over the slew limit drives its net through a buffer placed
#   in a free site beside it (run G: _58330_, an xnor2_1 on a 230 um wire, 1.04 ns against
#   the 1.0 ns limit, once the patch's wires ran beside it);
# - the core clock nets whose sinks arrive more than 0.595 ns before the latest sink get a
#   dummy load beside their driver, as the clock tree builder's own clkload cells are, so that
#   the core clock skew stays within 0.6 ns (run G: 0.601 ns against 0.592 ns in the start).
#   The latest sinks (lane 1's writer, under clknet_7_25__leaf_core_clk_regs) came 11 ps
#   later, as that branch's wire gained 6 fF beside the patch's new wires; routing the four
#   patch nets beside it again at three times the spacing left its capacitance as it was,
#   since other nets took the free tracks. The earliest sinks are SRAM clock pins, with over
#   1 ns of setup slack on their read paths and 0.07 ns or more of hold slack at their inputs.
source flow/setup.tcl
set_thread_count 8

if {$in_db eq ""} {
  set in_db $build_dir/7_eco.odb
}
if {$out_db eq ""} {
  set out_db $build_dir/7_eco_fix.odb
}
set spef_prefix [env_or FIX_SPEF $build_dir/7_eco]
read_db $in_db
source $rc_script
foreach corner {slow fast} {
  read_spef -corner $corner ${spef_prefix}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_resources $block
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source flow/lane_groups.tcl
set congestion_report $report_dir/7_eco_fix_congestion.rpt
set drc_report $report_dir/7_eco_fix_drc.rpt

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $lines {}]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set touched {}

# The incremental global route follows the edits made after it starts: with the edits ahead
# of it, the first version of this stage left the new nets unrouted.
global_route -start_incremental -congestion_report_file $congestion_report

# slew: start drivers over the limit
tee -quiet -variable limits {report_check_types -max_slew -violators}
set count 0
foreach line [split $limits \n] {
  if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  set net [get_full_name [get_nets -of_objects $pin]]
  lassign [location $inst] x y
  incr count
  insert_buffer -buffer_cell sg13g2_buf_4 -net $net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name busy_release_fix_slew_$count -net_name busy_release_fix_slew_net_$count
  puts "eco fix: sg13g2_buf_4 drives $net for $pin_name, over the slew limit"
}

# skew: dummy loads on the earliest core clock nets. An sg13g2_buf_16 driver, as every core
# clock net has, slows by about 0.31 ps per fF at the slow corner (its Liberty table), so an
# inv_8 (21 fF) adds about 6 ps and an inv_16 (41 fF) about 12 ps.
set skew_target 0.595
set arrivals {}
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
    if {$clock eq "core_clk" && $corner eq "slow" && [dict exists $early $key]} {
      lappend arrivals [list [sta::time_sta_ui [expr {($time + [dict get $early $key]) / 2.0}]] $pin]
    }
  }
}
set latest [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 0}]]
set earliest [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]]
puts [format "eco fix: core clock sinks from %.4f to %.4f ns at slow, skew %.4f ns" $earliest $latest \
  [expr {$latest - $earliest}]]
set floor [expr {$latest - $skew_target}]
set early_nets {}
foreach arrival $arrivals {
  lassign $arrival time pin
  if {$time >= $floor} {
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $early_nets $net] || $time < [dict get $early_nets $net]} {
    dict set early_nets $net $time
  }
}
set loads 0
dict for {name time} $early_nets {
  set need [expr {($floor - $time) * 1000.0}]
  if {$need > 12.0} {
    error [format "eco fix: %s arrives %.1f ps too early for one load" $name $need]
  }
  set master_name [expr {$need <= 5.0 ? "sg13g2_inv_8" : "sg13g2_inv_16"}]
  set net [$block findNet $name]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} {
    error "eco fix: clock net $name has no driver"
  }
  set master [$db findMaster $master_name]
  set load [odb::dbInst_create $block $master busy_release_clock_load_[incr loads]]
  [$load findITerm A] connect $net
  lassign [location $driver] x y
  $load setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $load setPlacementStatus PLACED
  puts [format "eco fix: %s busy_release_clock_load_%d on %s beside %s, %.1f ps below the floor" \
    $master_name $loads $name [$driver getName] $need]
}

# legalization of the new buffers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
join_lane_groups $block
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] 1
      }
    }
  }
}

# A route of a few nets still leaves the 18 core clock nets with the clock_trunk rule open,
# as round 1 of eco/busy_release/eco.tcl does, so a second pass routes the nets that the
# extraction finds open.
proc route_nets {names started} {
  global block congestion_report drc_report report_dir
  if {!$started} {
    global_route -start_incremental -congestion_report_file $congestion_report
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco fix: [llength $names] nets routed again"
  global_route -end_incremental -congestion_report_file $congestion_report
  check_placement -verbose
  global_connect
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
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
  }
  set antennas [check_antennas -report_file $report_dir/7_eco_fix_antennas.txt]
  if {$markers || $antennas} {
    write_db $::build_dir/7_eco_fix_failed.odb
    error "eco fix: $markers router violations and $antennas antenna violations remain"
  }
}

# Extraction of the written database in a process of its own, and its open nets: those whose
# resistor network falls apart (flow/spef_opens.py), and those with a pin that no wire reaches,
# which the extraction leaves out of the net (eco/busy_release/spef_pins.py). Sign-off found
# four such nets in the first version of this stage, which spef_opens.py had passed.
proc written_opens {db prefix} {
  exec env IN_DB=$db EXTRACT_PREFIX=$prefix openroad -exit -no_init -no_splash flow/extract.tcl >@ stdout 2>@ stderr
  set status [catch {exec python3 flow/spef_opens.py ${prefix}_slow.spef --out ${prefix}_slow.opens 2>@ stderr} message]
  if {![file exists ${prefix}_slow.opens]} {
    error "eco fix: the open-net check could not read ${prefix}_slow.spef: $message"
  }
  set channel [open ${prefix}_pins.txt w]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    if {[llength $pins] >= 2} {
      puts $channel "[$net getName] [join $pins { }]"
    }
  }
  close $channel
  set status [catch {exec python3 eco/busy_release/spef_pins.py ${prefix}_slow.spef --pins ${prefix}_pins.txt \
    --out ${prefix}_slow.unreached >@ stdout 2>@ stderr} message options]
  if {$status && [lindex [dict get $options -errorcode] end] != 1} {
    error "eco fix: the pin check could not run: $message"
  }
  set opens [read_lines ${prefix}_slow.opens]
  foreach line [read_lines ${prefix}_slow.unreached] {
    set name [lindex $line 0]
    if {[lsearch -exact $opens $name] < 0} {
      lappend opens $name
    }
  }
  return $opens
}

set prefix $build_dir/7_eco_fix
route_nets [dict keys $touched] 1
write_db $out_db
set opens [written_opens $out_db $prefix]
puts "eco fix: [llength $opens] open nets after the first pass"
if {[llength $opens]} {
  route_nets $opens 0
  write_db $out_db
  set opens [written_opens $out_db $prefix]
  if {[llength $opens]} {
    error "eco fix: [llength $opens] open nets after the second pass: [lrange $opens 0 9]"
  }
}
puts "eco fix: $count slew buffers, $loads clock loads, written $out_db"

# the core clock skew by the project's clock check
set folder $report_dir/7_eco_fix_clocks
file mkdir $folder
catch {exec env IN_DB=$out_db REPORT_DIR=$folder openroad -exit -no_init -no_splash scripts/check_clocks.tcl >@ stdout 2>@ stderr}
foreach line [read_lines $folder/check_clocks.txt] {
  if {[string match "core_clk *" $line]} {
    puts "eco fix: $line"
  }
}
file delete -force $folder/check_clocks
