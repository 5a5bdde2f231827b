# The compact derivative's stage after the last stage: buffers of the last failing paths that
# legalization put far off their path are set back on it, the slow gates of those paths get the
# next drive strength, and their nets are routed again. It
# follows the last stage (grade/fast/repair/eco_fix.tcl) in its routing and extraction.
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

# Buffers off their path
# In run K7 the ECO stage's buffers on the ring request crossing into u_ring_bridge.read_data
# were legalized far from the cells that they join, as the north band is full: wire19552 sat
# 600 um south of both its driver and its load, and wire19434 and wire19433 likewise, so the
# wire ran down a channel and back, and the 4.0 ns bound missed by 0.222 ns. Each buffer on a
# path under the margin that lies more than far_um outside the box of its driver and loads is
# set at the midpoint of its driver and the centre of its loads and legalized there, and its
# nets are routed again.
set margin 0.02
set far_um 100.0
set buffers 0
set edits 0
set driven {}
set moved {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental -congestion_report_file $report_dir/7_eco_move_congestion_start.rpt
package require json
set json_file $report_dir/7_eco_move_paths.json
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin \
  -format json > $json_file
set channel [open $json_file]
set text [read $channel]
set checks [dict get [json::json2dict [string range $text [string first "\{" $text] end]] checks]
close $channel
# A run of buffers in a row on a path is taken as one: its box is that of the driver ahead of
# the run and the loads of its last buffer, and its buffers, when one lies off that box, are
# spread evenly from the driver toward the centre of those loads.
proc buffer_of {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return ""
  }
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL" || [$output getSigType] eq "CLOCK" || [llength [$output getBTerms]]} {
    return ""
  }
  return $inst
}
proc move_run {block run} {
  global far_um dbu moved driven edits
  set first [lindex $run 0]
  set input [[$first findITerm A] getNet]
  if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
    return
  }
  lassign [[$input getFirstOutput] getAvgXY] found driver_x driver_y
  set output [[[lindex $run end] findITerm X] getNet]
  set xs [list $driver_x]
  set ys [list $driver_y]
  set load_x 0.0
  set load_y 0.0
  set loads 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
      incr loads
    }
  }
  if {!$loads} {
    return
  }
  set far [expr {$far_um * $dbu}]
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set off 0
  foreach inst $run {
    lassign [$inst getLocation] x y
    if {$x < [lindex $xs 0] - $far || $x > [lindex $xs end] + $far
        || $y < [lindex $ys 0] - $far || $y > [lindex $ys end] + $far} {
      set off 1
    }
  }
  if {!$off} {
    return
  }
  set end_x [expr {$load_x / $loads}]
  set end_y [expr {$load_y / $loads}]
  set count [llength $run]
  set k 0
  foreach inst $run {
    incr k
    lassign [$inst getLocation] x y
    set target_x [expr {round($driver_x + ($end_x - $driver_x) * $k / ($count + 1.0))}]
    set target_y [expr {round($driver_y + ($end_y - $driver_y) * $k / ($count + 1.0))}]
    $inst setLocation $target_x $target_y
    $inst setPlacementStatus PLACED
    lappend moved [$inst getName]
    lappend driven [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
    incr edits
    puts [format "eco move: %s from (%.1f, %.1f) to (%.1f, %.1f) um, %d of a run of %d" [$inst getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$target_x / double($dbu)}] \
      [expr {$target_y / double($dbu)}] $k $count]
  }
}
foreach check $checks {
  set run {}
  foreach point [concat [dict get $check source_path] [list {instance {} pin {}}]] {
    set name [dict get $point instance]
    set inst [expr {$name eq "" ? "" : [buffer_of $block $name]}]
    if {$inst ne "" && [lindex $run end] eq $inst} {
      continue
    }
    if {$inst ne "" && [$inst getName] ni $moved} {
      lappend run $inst
      continue
    }
    if {[llength $run]} {
      move_run $block $run
      set run {}
    }
  }
}

# Slow stages of the same paths
# With the buffers back on their path, run K7's ring request crossing still missed by 5 ps on
# weak gates driving the read-mux selects (an and2_1 taking 0.427 ns, buf_2 fanout buffers
# 0.35 ns each). Each combinational cell on a path under the margin whose stage takes more
# than the limit below gets the next drive strength of its own cell, and is legalized in place.
set size_limit 0.30
set resized 0
foreach check $checks {
  set previous {}
  foreach point [dict get $check source_path] {
    set name [dict get $point instance]
    if {[llength $previous] && [lindex $previous 0] eq $name} {
      set delay [expr {([dict get $point arrival] - [lindex $previous 1]) * 1e9}]
      set inst [$block findInst $name]
      if {$inst ne "NULL" && $delay > $size_limit && $name ni $moved
          && ![[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock]
          && [regexp {^(sg13g2_.*_)([0-9]+)$} [[$inst getMaster] getName] -> family size]} {
        set larger ""
        foreach next {2 4 8 16} {
          if {$next > $size && [[ord::get_db] findMaster $family$next] ne "NULL"} {
            set larger $family$next
            break
          }
        }
        set output ""
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output [$iterm getNet]
          }
        }
        if {$larger ne "" && $output ne "" && [$output getSigType] ne "CLOCK"} {
          set before [[$inst getMaster] getName]
          replace_cell $name $larger
          lappend moved $name
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
              lappend driven [$iterm getNet]
            }
          }
          incr edits
          incr resized
          puts [format "eco move: %s from %s to %s (%.3f ns)" $name $before $larger $delay]
        }
      }
    }
    set previous [list $name [dict get $point arrival]]
  }
}
puts "eco move: $resized cells resized"

# Lane clock delay
# In shift the test clock drives every tree, and sign-off holds the registers on port paths
# within 3% of its 40 ns period (1.2 ns) of their mean arrival. The derivative's core tree is
# later than release 1.4's (mean 1.974 ns against 1.487 ns at the slow corner), and run K7 read
# lane 3's elastic buffer storage at 0.553 ns, 1.421 ns early, with 1,516 of 5,781 port registers
# over. Each lane tree gets a chain of buf_2 cells between its port and its root, about 0.11 ns
# each at the slow corner: five move the lane registers by about 0.55 ns and, with the mean
# moving by a quarter of that, leave about 1.0 ns. Each lane keeps its own tree and its spread,
# and its scan chains hold only its own flops.
set lane_delay_cells 5
foreach lane {0 1 2 3} {
  set bterm [$block findBTerm lane${lane}_clk]
  set port_net [$bterm getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  if {![llength $loads]} {
    error "eco move: lane${lane}_clk drives no cell"
  }
  set first [lindex [$port_net getITerms] 0]
  lassign [$first getAvgXY] found x y
  for {set k 1} {$k <= $lane_delay_cells} {incr k} {
    set name "lane${lane}_clk_delay_$k"
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$port_net getName] -load_pins $loads \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net
    # insert_buffer appends a number to the name, so the new cell is found as the driver
    set cell [[[$first getNet] getFirstOutput] getInst]
    [$first getNet] setSigType CLOCK
    set first [$cell findITerm A]
    set loads [list "[$cell getName]/A"]
    incr edits
  }
  puts "eco move: $lane_delay_cells buffers ahead of the root of lane${lane}_clk"
}
set driven [lsort -unique [lmap net $driven {$net getName}]]
puts "eco move: $edits buffers moved"

# a database with no edit passes on unchanged
if {!$buffers && !$edits} {
  write_db $out_db
  set channel [open $report_dir/7_eco_move_timing.txt w]
  puts $channel [join $report \n]
  puts $channel "eco move: no buffer on a path under $margin ns lies off its path, database passed on"
  close $channel
  puts "eco move: [expr {[clock seconds] - $start}] s"
  exit
}

# legalize the new buffers only, then route what they touched
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]
      && [$inst getName] ni $moved} {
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
global_route -end_incremental -congestion_report_file $report_dir/7_eco_move_congestion.rpt
global_connect

# The nets whose pins the extracted wires do not join. In run H8 and again in H9 the
# incremental detailed route took segments off core clock nets that no edit had touched
# (5 and 7 nets) and reported no marker, so each route is extracted and its open nets are
# routed again, as in the ECO stage.
proc open_nets {spef} {
  set list_file [file rootname $spef].opens
  set status [catch {exec python3 flow/spef_opens.py $spef --out $list_file 2>@ stderr} message options]
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 1} {
      error "eco move: the open-net check could not read $spef: $message"
    }
  }
  set channel [open $list_file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $names {}]
}

set drc_report $report_dir/7_eco_move_drc.rpt
set out_prefix [file rootname $out_db]
set opens {}
for {set round 0} {$round <= 3} {incr round} {
  if {$round} {
    puts "eco move: round $round routes [llength $opens] open nets again: [join $opens { }]"
    global_route -start_incremental -congestion_report_file $report_dir/7_eco_move_congestion_start.rpt
    foreach name $opens {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $report_dir/7_eco_move_congestion.rpt
    global_connect
  }
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  foreach antenna_round {1 2 3} {
    if {![check_antennas -report_file $report_dir/7_eco_move_antennas.txt]} {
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
  set antennas [check_antennas -report_file $report_dir/7_eco_move_antennas.txt]
  if {$violations || $antennas} {
    write_db $build_dir/7_eco_move_failed.odb
    error "eco move: $violations router violations and $antennas antenna violations remain"
  }
  write_db $out_db

  # extraction in a process of its own, as in the ECO stage, since it drops the router's patches here
  exec env IN_DB=$out_db EXTRACT_PREFIX=$out_prefix openroad -exit -no_init -no_splash flow/extract.tcl >@ stdout 2>@ stderr
  set opens [open_nets ${out_prefix}_slow.spef]
  lappend report "route $round: [llength $opens] open nets"
  if {![llength $opens]} {
    break
  }
}
if {[llength $opens]} {
  file rename -force $out_db $build_dir/7_eco_move_failed.odb
  error "eco move: [llength $opens] nets stay open after 3 rounds: [join $opens { }]"
}
foreach corner {slow fast} {
  read_spef -corner $corner ${out_prefix}_$corner.spef
}
lappend report {*}[summary after]
set channel [open $report_dir/7_eco_move_timing.txt w]
puts $channel [join $report \n]
close $channel
tee -quiet -file $report_dir/7_eco_move_timing.txt -append {report_checks -path_delay max -scenes slow \
  -group_path_count 3 -fields {slew capacitance fanout} -digits 3}
puts "eco move: [expr {[clock seconds] - $start}] s"
