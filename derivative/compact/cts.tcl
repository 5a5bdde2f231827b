# The compact derivative's tree stage: release 1.0's (flow/cts.tcl), with a branch of its own for
# a macro's clock buffer where no branch near the macro has room.
source flow/setup.tcl

if {$in_db eq ""} {
  set in_db $build_dir/4_place.odb
}
read_db $in_db
source $rc_script
read_constraints $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

proc port_net {name} {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

source flow/lane_groups.tcl

# north regions
# The north regions shape global placement only. Kept through the clock tree, legalization
# moved clock and repair buffers into and out of them by up to 2,652 um and lost 10 to 14 ns
# of setup (runs C2 and C3), so they are removed here and their cells stay where placement
# put them. The lane strips stay, since they hold each lane's clock tree together.
foreach region [$block getRegions] {
  if {[string match north* [$region getName]]} {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

repair_clock_inverters

# sram clock pins
# The tree builder gives macros a tree of their own, which is balanced only coarsely against
# the registers. The clock pins are taken off before the tree is built. Each SRAM then gets a
# leaf buffer beside its pins, driven from two levels above the nearest register leaf, so
# that it is clocked about one stage ahead of the flops around it. That stage goes to the
# read path, whose 6.6 ns from clock to B_DOUT binds. Hung straight on a branch, the pins
# saw 0.5 ns of slew against their limit of 0.38 ns.
set clock_nets [lmap name {core_clk lane0_clk lane1_clk lane2_clk lane3_clk ring_clk} {
  [port_net $name] getName
}]
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getName] in $clock_nets} {
      dict lappend macro_clock_pins [list $inst [$net getName]] $iterm
      $iterm disconnect
    }
  }
}
if {![dict size $macro_clock_pins]} {
  error "cts: no macro clock pin is on a clock port net"
}

# clock trees
# The roots are found from the constraints, so that the nets behind the clock gates get
# trees of their own. IHP's Liberty allows a fanout of 8 on every net, clock nets included,
# so leaf clusters hold at most 8 sinks and long branches get a buffer every 300 um.
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -root_buf sg13g2_buf_16 -sink_clustering_enable -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -distance_between_buffers 300 -apply_ndr none \
  -repair_clock_nets

# The derivative's denser outline fills more branch nets to the fanout of 8: with release 1.4's
# netlist no branch within 300 um of lane 0's high macro had room, nor within 600 um (run K7).
# Where none has room, the nearest leaf's branch buffer is doubled one level up: a copy of it
# on the net above, placed at the macro's pins, drives the macro's buffer, so the macro stays
# one stage ahead of the flops around it.
set branch_fanout 8
set branch_reach 300.0
dict for {key pins} $macro_clock_pins {
  lassign $key macro root
  set pin_x 0
  set pin_y 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set pin_x [expr {$pin_x + $x / [llength $pins]}]
    set pin_y [expr {$pin_y + $y / [llength $pins]}]
  }
  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match "clkbuf_leaf_*_${root}*" [$inst getName]]} {
      lassign [$inst getLocation] x y
      lappend leaves [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $inst]
    }
  }
  set source ""
  set nearest ""
  foreach entry [lsort -real -index 0 $leaves] {
    lassign $entry distance leaf
    set driver [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$distance > $branch_reach * $dbu || $driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    if {[llength [[$input getNet] getITerms]] < $branch_fanout + 1} {
      set source [$input getNet]
      break
    }
    if {$nearest eq ""} {
      set nearest [list $leaf $distance [$driver getInst] [$input getNet]]
    }
  }
  if {$source eq "" && $nearest ne ""} {
    lassign $nearest leaf distance branch branch_net
    set above [[$branch_net getFirstOutput] getInst]
    set above_input [$above findITerm A]
    if {$above_input ne "NULL" && [$above_input getNet] ne "NULL"
        && [llength [[$above_input getNet] getITerms]] < $branch_fanout + 1} {
      set index [llength [$block getInsts]]
      set copy [odb::dbInst_create $block [$branch getMaster] "clkbuf_macro_branch_${index}_$root"]
      set copy_net [odb::dbNet_create $block "clknet_macro_branch_${index}_$root"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect [$above_input getNet]
      [$copy findITerm X] connect $copy_net
      $copy setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
      $copy setPlacementStatus PLACED
      puts [format "cts: %s has no branch with room; %s copies %s on %s" [$macro getName] \
        [$copy getName] [$branch getName] [[$above_input getNet] getName]]
      set source $copy_net
    }
  }
  if {$source eq ""} {
    error "cts: no branch of $root within $branch_reach um of [$macro getName] has room"
  }
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_macro_${index}_$root"]
  set net [odb::dbNet_create $block "clknet_macro_${index}_$root"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation [expr {round($pin_x)}] [expr {round($pin_y)}]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s from %s, %.0f um from its leaf" [$macro getName] [$buffer getName] \
    [$source getName] [expr {$distance / double($dbu)}]]
}

# port buffers
# buffer_ports leaves out the scan inputs, which stitching connects, and repair_design does
# not buffer a long wire that a port drives. Each such input gets a buffer at its pin. The
# inputs held by case analysis are left to repair_design below, which builds their trees
# once they are freed; behind a buffer from here they stayed constant for it.
set test_ports {scan_en test_mode}
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getName] in $clock_nets
      || [$bterm getName] in $test_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] in \
      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -location [list $x $y] \
    -buffer_name input_buffer -net_name input_net
  puts "cts: buffer at [$bterm getName]"
}

# entry buffer
# core_clk comes in at the north centre, far from the root of its tree. A buffer at the pin
# drives the trunk, so the long wire does not hang on the driver outside the block.
set pin_box [[$block findBTerm core_clk] getBBox]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set entry_y [expr {[$pin_box yMin] / double($dbu) - 40.0}]
insert_buffer -buffer_cell sg13g2_buf_16 -net [[port_net core_clk] getName] \
  -location [list $entry_x $entry_y] -buffer_name core_clk_entry -net_name core_clk_trunk

# tree fanout
# A small tree can come out with a root that drives more than 8 leaves. Its loads are split
# by location under buffers of their own, which keeps every sink at the same depth.
foreach net [sta::find_all_clk_nets] {
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $x $y $pin]
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / double($dbu)}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / double($dbu)}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -location [list $x $y] \
      -load_pins [lmap load $group {lindex $load 2}] \
      -buffer_name "[$net getName]_split" -net_name "[$net getName]_split"
  }
  puts "cts: [$net getName] split under [expr {([llength $loads] + 7) / 8}] buffers"
}

set_propagated_clock [all_clocks]
join_lane_groups $block
detailed_placement
estimate_parasitics -placement
report_cts -out_file $report_dir/5_cts_tree.txt

# trunk rule
# Every net of the core tree whose loads are all buffers gets double width and spacing on
# Metal4 and above. On the lower layers, where the pins are reached, the rule left spacing
# markers that the router itself did not see.
proc trunk_nets {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {![llength $loads]} {
    return {}
  }
  foreach inst $loads {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      return {}
    }
  }
  set found [list $net]
  foreach inst $loads {
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend found {*}[trunk_nets $output]
    }
  }
  return $found
}
create_ndr -name clock_trunk -width {Metal1:Metal3 *1 Metal4:TopMetal1 *2} \
  -spacing {Metal1:Metal3 *1 Metal4:TopMetal1 *2}
foreach net [trunk_nets [port_net core_clk]] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# constraints against the built tree
set ::clock_tree_built 1
read_constraints $sdc_func

# repair
# repair_design leaves nets held by case analysis alone, so scan_en and test_mode are freed
# while it buffers them, then held at their functional value again. Wires over 400 um are
# buffered too: a crossing from a lane strip to its word FIFO above the macro row hung
# 900 um of wire on an o21ai_1, which setup repair did not take apart.
unset_case_analysis [get_ports $test_ports]
repair_design -max_wire_length 400 -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports $test_ports]

join_lane_groups $block
detailed_placement

# Legalization after a repair moves cells in the full lane strips by up to 150 um, which
# cost 0.5 ns on one crossing. A second round repairs what the first placement moved.
set hold_margin 0.08
foreach round {1 2} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin

  # With scan_en held at 1 every flop captures its scan input. Each chain stays within one
  # domain, so the functional clocks time its hops as the test clock does in shift.
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $hold_margin
  set_case_analysis 0 [get_ports scan_en]

  join_lane_groups $block
  detailed_placement
}
check_placement -verbose
global_connect

if {$out_db eq ""} {
  set out_db $build_dir/5_cts.odb
}
write_db $out_db
puts "cts: [expr {[clock seconds] - $start}] s"

# reports
estimate_parasitics -placement
set timing_report $report_dir/5_cts_timing.txt
set report [open $timing_report w]
foreach corner {slow fast} {
  set line [format "%s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  puts $line
  puts $report $line
}
close $report
foreach corner {slow fast} {
  tee -quiet -file $timing_report -append [list report_clock_latency -scenes $corner -digits 3]
}
tee -quiet -file $timing_report -append {report_checks -path_delay max -scenes slow \
  -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
tee -quiet -file $timing_report -append {report_checks -path_delay min -scenes fast \
  -group_path_count 5 -fields {slew capacitance fanout} -digits 3}
tee -quiet -file $timing_report -append {report_check_types -max_slew -max_capacitance \
  -max_fanout -violators}
tee -file $timing_report -append {report_design_area}
