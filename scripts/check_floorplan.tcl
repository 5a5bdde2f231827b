source flow/setup.tcl

if {$in_db eq ""} {
  set in_db $build_dir/4_place.odb
}
read_db $in_db

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }

set target_utilization [env_or FLOORPLAN_UTILIZATION 52.0]
set utilization_tolerance 2.0
set target_aspect 1.6
set aspect_tolerance 0.01
set halo_side 10.0
set halo_end 2.0
set pair_channel [env_or FLOORPLAN_PAIR_CHANNEL 100.0]
set channel_tolerance [env_or FLOORPLAN_CHANNEL_TOLERANCE 1.0]
set centre_channel_minimum [env_or FLOORPLAN_CENTRE_CHANNEL 200.0]
set die_area_limit [env_or FLOORPLAN_DIE_AREA_MAX ""]
set limits_file [env_or FLOORPLAN_LIMITS signoff/${design_name}.limits.toml]
set lane_fill_limit 75.0
set capture_distance 30.0
set input_buffer_distance 60.0
set top_layer TopMetal1

set results {}
proc result {name ok detail} {
  lappend ::results [list $name [expr {$ok ? "pass" : "FAIL"}] $detail]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
set outline_ok [expr {abs($aspect - $target_aspect) <= $aspect_tolerance && $die_width > $die_height}]
set detail [format "die %.2f x %.2f um, %.3f:1, south edge long" $die_width $die_height $aspect]
if {$die_area_limit ne ""} {
  set die_area [expr {$die_width * $die_height}]
  set outline_ok [expr {$outline_ok && $die_area <= $die_area_limit}]
  append detail [format ", %.0f um2 (at most %.0f)" $die_area $die_area_limit]
}
result aspect $outline_ok $detail

# starting utilization, from the netlist's cell area after scan that the floorplan recorded
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_name} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set property [odb::dbDoubleProperty_find $block netlist_cell_area_um2]
if {$property eq "NULL"} {
  result utilization 0 "the floorplan recorded no netlist cell area"
} else {
  set cell_area [$property getValue]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  result utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "(%.0f + %.0f) / %.0f um2 = %.1f%%" $cell_area $macro_area $core_area $utilization]
}

# macro row
set lane_macros {}
foreach inst $macros {
  if {![regexp {g_lane\\?\[(\d)\\?\]\..*\.u_(low|high)\.} [$inst getName] -> lane half]} {
    result macros 0 "[$inst getName] has no lane"
    continue
  }
  set box [$inst getBBox]
  set pin_x0 [$box xMax]
  set pin_x1 [$box xMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [llength [[$iterm getMTerm] getMPins]]} {
      set pin [$iterm getBBox]
      set pin_x0 [expr {min($pin_x0, [$pin xMin])}]
      set pin_x1 [expr {max($pin_x1, [$pin xMax])}]
    }
  }
  set side [expr {$pin_x0 == [$box xMin] ? "west" : ($pin_x1 == [$box xMax] ? "east" : "none")}]
  dict set lane_macros $lane $half [list [um [$box xMin]] [um [$box xMax]] [$inst getOrient] $side [um [$box yMin]]]
}
set row_ok [expr {[llength $macros] == 8}]
set previous_x -1
set details {}
foreach lane {0 1 2 3} {
  if {![dict exists $lane_macros $lane low] || ![dict exists $lane_macros $lane high]} {
    set row_ok 0
    lappend details "lane $lane incomplete"
    continue
  }
  lassign [dict get $lane_macros $lane low] low_x0 low_x1 low_orient low_side
  lassign [dict get $lane_macros $lane high] high_x0 high_x1 high_orient high_side
  set west_side [expr {$low_x0 < $high_x0 ? $low_side : $high_side}]
  set east_side [expr {$low_x0 < $high_x0 ? $high_side : $low_side}]
  set channel [expr {max($low_x0, $high_x0) - min($low_x1, $high_x1)}]
  if {$low_orient ni {R90 R270} || $high_orient ni {R90 R270}} {
    set row_ok 0
    lappend details "lane $lane not upright ($low_orient, $high_orient)"
  }
  if {$west_side ne "east" || $east_side ne "west"} {
    set row_ok 0
    lappend details "lane $lane pin edges face $west_side and $east_side"
  }
  if {abs($channel - $pair_channel) > $channel_tolerance} {
    set row_ok 0
    lappend details [format "lane %d channel %.2f um" $lane $channel]
  }
  if {min($low_x0, $high_x0) < $previous_x} {
    set row_ok 0
    lappend details "lane $lane out of order"
  }
  set previous_x [expr {max($low_x1, $high_x1)}]
  set pair_x0($lane) [expr {min($low_x0, $high_x0)}]
  set pair_x1($lane) [expr {max($low_x1, $high_x1)}]
  lappend details [format "lane %d %s/%s channel %.2f" $lane $low_orient $high_orient $channel]
}
if {[info exists pair_x1(1)] && [info exists pair_x0(2)]} {
  set centre_channel [expr {$pair_x0(2) - $pair_x1(1)}]
  if {$centre_channel < $centre_channel_minimum} {
    set row_ok 0
  }
  lappend details [format "centre channel %.2f (at least %.0f)" $centre_channel $centre_channel_minimum]
}
result macro_row $row_ok [join $details ", "]

# keep-outs: no row and no cell within the halo of a macro
set intrusions 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - round($halo_side * $dbu) + 1}]
  set y0 [expr {[$box yMin] - round($halo_end * $dbu) + 1}]
  set x1 [expr {[$box xMax] + round($halo_side * $dbu) - 1}]
  set y1 [expr {[$box yMax] + round($halo_end * $dbu) - 1}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && $x0 < [$rbox xMax] && [$rbox yMin] < $y1 && $y0 < [$rbox yMax]} {
      incr intrusions
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set ibox [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$ibox xMin] < [$box xMax] && [$box xMin] < [$ibox xMax] && [$ibox yMin] < [$box yMax] && [$box yMin] < [$ibox yMax]} {
      incr intrusions
    }
  }
}
result keepouts [expr {$intrusions == 0 && [llength $macros]}] \
  [format "%.0f um at pin sides and %.0f um at ends of %d macros, %d rows or cells inside" \
    $halo_side $halo_end [llength $macros] $intrusions]

# pins: sides and the south order
proc pin_centre {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $layer]
}
set south_groups {}
foreach lane {0 1} {
  lappend south_groups lane$lane "^lane${lane}_"
}
lappend south_groups event {^evt_}
foreach lane {2 3} {
  lappend south_groups lane$lane "^lane${lane}_"
}
set north_pattern {^(core_clk|busy|ring_clk|ring_in|ring_out|rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\])$}
set metal2 [$tech findLayer Metal2]
set track_grid [$block findTrackGrid $metal2]
set track_x0 [lindex [$track_grid getGridPatternX 0] 0]
set track_pitch [lindex [$track_grid getGridPatternX 0] 2]
set pin_problems {}
set group_span {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set centre [pin_centre $name]
  if {$centre eq ""} {
    lappend pin_problems "$name unplaced"
    continue
  }
  lassign $centre x y layer
  set side [expr {$y < [um [$core yMin]] ? "south" : ($y > [um [$core yMax]] ? "north" : "side")}]
  set group ""
  foreach {candidate pattern} $south_groups {
    if {[regexp $pattern $name]} {
      set group $candidate
    }
  }
  set expected [expr {$group ne "" ? "south" : ([regexp $north_pattern $name] ? "north" : "unknown")}]
  if {$side ne $expected} {
    lappend pin_problems "$name on $side, expected $expected"
  }
  if {$layer ne "Metal2"} {
    lappend pin_problems "$name on $layer"
  }
  if {(round($x * $dbu) - $track_x0) % $track_pitch} {
    lappend pin_problems "$name off the Metal2 tracks"
  }
  if {$group ne ""} {
    if {[dict exists $group_span $group]} {
      lassign [dict get $group_span $group] x0 x1
      dict set group_span $group [list [expr {min($x0, $x)}] [expr {max($x1, $x)}]]
    } else {
      dict set group_span $group [list $x $x]
    }
  }
}
set previous_x -1
foreach {group pattern} $south_groups {
  if {![dict exists $group_span $group]} {
    lappend pin_problems "group $group has no pins"
    continue
  }
  lassign [dict get $group_span $group] x0 x1
  if {$x0 <= $previous_x} {
    lappend pin_problems "group $group out of the south order"
  }
  set previous_x $x1
  if {[regexp {lane(\d)} $group -> lane] && [info exists pair_x0($lane)]} {
    set under_x0 $pair_x0($lane)
    set under_x1 $pair_x1($lane)
  } elseif {$group eq "event" && [info exists pair_x1(1)] && [info exists pair_x0(2)]} {
    set under_x0 $pair_x1(1)
    set under_x1 $pair_x0(2)
  } else {
    continue
  }
  if {$x0 < $under_x0 || $x1 > $under_x1} {
    lappend pin_problems [format "group %s (%.1f to %.1f um) not under its part of the row" $group $x0 $x1]
  }
}
lassign [pin_centre core_clk] clock_x
if {$clock_x ne "" && abs($clock_x - $die_width / 2.0) > 0.01 * $die_width} {
  lappend pin_problems [format "core_clk at %.1f um, not at the north centre" $clock_x]
}
result pins [expr {[llength $pin_problems] == 0}] \
  [expr {[llength $pin_problems] ? [join [lrange $pin_problems 0 9] ", "] : "south: lane 0, lane 1, event, lane 2, lane 3"}]

# read-data capture flops beside their pins
set capture_count 0
set capture_far {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] -> pin_x pin_y
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || [[$flop getMaster] isBlock]} {
        continue
      }
      set fbox [$flop getBBox]
      set flop_x [expr {([$fbox xMin] + [$fbox xMax]) / 2}]
      set flop_y [expr {([$fbox yMin] + [$fbox yMax]) / 2}]
      set distance [um [expr {abs($flop_x - $pin_x) + abs($flop_y - $pin_y)}]]
      incr capture_count
      if {![[$flop getMaster] isSequential] || $distance > $capture_distance} {
        lappend capture_far [format "%s at %.0f um" [$flop getName] $distance]
      }
    }
  }
}
set detail [format "%d flops within %.0f um of their B_DOUT pins" $capture_count $capture_distance]
if {[llength $capture_far]} {
  set detail [join [lrange $capture_far 0 4] ", "]
}
result capture_flops [expr {$capture_count == 256 && [llength $capture_far] == 0}] $detail

# macro input drivers beside their pins
set driven_count 0
set driven_far {}
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend driven_far "[$inst getName]/[[$iterm getMTerm] getName] undriven"
      continue
    }
    if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set dbox [[$driver getInst] getBBox]
    set distance [um [expr {abs(([$dbox xMin] + [$dbox xMax]) / 2 - $pin_x) + abs(([$dbox yMin] + [$dbox yMax]) / 2 - $pin_y)}]]
    incr driven_count
    if {$distance > $input_buffer_distance} {
      lappend driven_far [format "%s/%s at %.0f um" [$inst getName] [[$iterm getMTerm] getName] $distance]
    }
  }
}
set detail [format "%d macro inputs driven from within %.0f um" $driven_count $input_buffer_distance]
if {[llength $driven_far]} {
  set detail "[llength $driven_far] far: [join [lrange $driven_far 0 4] {, }]"
}
result macro_inputs [expr {$driven_count > 0 && [llength $driven_far] == 0}] $detail

# lane strips and the output registers
set lane_details {}
set lane_ok 1
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set area 0.0
  set outside 0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
      set ibox [$inst getBBox]
      if {[$ibox xMin] < [$box xMin] || [$ibox xMax] > [$box xMax] || [$ibox yMin] < [$box yMin] || [$ibox yMax] > [$box yMax]} {
        incr outside
      }
    }
  }
  set fill [expr {100.0 * $area / ([um [$box getDX]] * [um [$box getDY]])}]
  if {$fill > $lane_fill_limit || $outside} {
    set lane_ok 0
  }
  lappend lane_details [format "%s %.0f%%" [$region getName] $fill]
}
# The four north regions shape global placement only, and flow/cts.tcl removes them, so a
# database with the clock tree (which carries the tree's clock_trunk rule) holds the four lane
# strips alone: release 1.1's ECO database is checked so. Release 1.3 removes them before its
# setup repair, so its placed database with spare cells holds the lane strips alone too.
set tree_built [expr {[$block findNonDefaultRule clock_trunk] ne "NULL"}]
set has_spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set has_spares 1
    break
  }
}
set region_names [lsort [lmap region [$block getRegions] {$region getName}]]
if {$tree_built} {
  set expected_regions 4
  set region_state "clock tree built, lane strips only"
} elseif {$has_spares && [lsearch -glob $region_names north*] < 0} {
  set expected_regions 4
  set region_state "spare cells placed, north regions removed, lane strips only"
} else {
  set expected_regions 8
  set region_state "placed"
}
if {$expected_regions == 4 && $region_names ne {lane0 lane1 lane2 lane3}} {
  set lane_ok 0
}
result lane_regions [expr {$lane_ok && [llength $lane_details] == $expected_regions}] \
  "[join $lane_details {, }] ($region_state)"

set macro_y0 [um [$core yMax]]
foreach inst $macros {
  set macro_y0 [expr {min($macro_y0, [um [[$inst getBBox] yMin]])}]
}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {![regexp {^evt_(data|valid|sof|eof)} [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set inst "NULL"
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      break
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    lappend misplaced "[$bterm getName] has no output register"
    continue
  }
  lassign [$inst getLocation] x y
  if {[um $y] > $macro_y0 || [um $x] < $pair_x1(1) || [um $x] > $pair_x0(2)} {
    lappend misplaced "[$bterm getName] register at [format {(%.0f, %.0f)} [um $x] [um $y]]"
  }
}
result output_registers [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 4] ", "] : "under the centre channel, south of the macro row"}]

# routing layers
set limits_text ""
if {[file readable $limits_file]} {
  set limits [open $limits_file]
  set limits_text [read $limits]
  close $limits
}
regexp -line {^top_layer\s*=\s*"([^"]+)"} $limits_text -> limits_top
regexp -line {^top_supply_layer\s*=\s*"([^"]+)"} $limits_text -> limits_supply
set tracked {}
foreach grid [$block getTrackGrids] {
  lappend tracked [[$grid getTechLayer] getName]
}
set above {}
set found 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {$found} {
    lappend above [$layer getName]
  }
  if {[$layer getName] eq $top_layer} {
    set found 1
  }
}
set shapes_above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in $above} {
        incr shapes_above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $above} {
        incr shapes_above
      }
    }
  }
}
set settings {}
foreach script [glob -nocomplain flow/*.tcl] {
  set stream [open $script]
  foreach {line upper} [regexp -all -inline -line {set_routing_layers.*-signal\s+\S+-(\S+)} [read $stream]] {
    lappend settings [list [file tail $script] $upper]
  }
  close $stream
}
set layer_ok [expr {[info exists limits_top] && [info exists limits_supply] && $limits_top eq $top_layer
  && $limits_supply eq $top_layer}]
set layer_ok [expr {$layer_ok && [lindex $tracked end] eq $top_layer && [lsearch -exact $tracked $top_layer] >= 0}]
foreach layer $above {
  if {$layer in $tracked} {
    set layer_ok 0
  }
}
foreach setting $settings {
  if {[lindex $setting 1] ne $top_layer} {
    set layer_ok 0
  }
}
set layer_ok [expr {$layer_ok && $shapes_above == 0}]
result routing_layers $layer_ok [format "limits %s, tracks up to %s, %d shapes above, settings: %s" \
  [expr {[info exists limits_top] ? "$limits_top ([file tail $limits_file])" : "none in $limits_file"}] \
  [lindex $tracked end] $shapes_above \
  [expr {[llength $settings] ? [join $settings ", "] : "tracks only"}]]

# spare cells
# A spare is unused while each of its inputs hangs on a tie-low cell and its output on no net,
# except that the flop's clock is on a clock of the design. The flop is then left off the chains.
proc clocked_from_port {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [regexp {^(core|lane\d|ring)_clk$} [$bterm getName]]} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|slgcp)_} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm [expr {[[$driver getInst] findITerm A] ne "NULL" ? "A" : "CLK"}]]
    set net [$input getNet]
  }
  return 0
}
proc tie_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return signal
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  set name [[[$driver getInst] getMaster] getName]
  return [expr {[string match sg13g2_tie* $name] ? $name : "signal"}]
}
proc unused_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
      if {![clocked_from_port [$iterm getNet]]} {
        return 0
      }
    } elseif {[tie_driver [$iterm getNet]] ne "sg13g2_tielo"} {
      return 0
    }
  }
  return 1
}
proc clock_gate {master} {
  return [expr {[$master findMTerm GCLK] ne "NULL"}]
}

# scan chains
set expected_domain {}
for {set chain 0} {$chain < 8} {incr chain} {
  dict set expected_domain $chain core_clk
}
foreach {chain domain} {8 lane0_clk 9 lane1_clk 10 lane2_clk 11 lane3_clk 12 ring_clk} {
  dict set expected_domain $chain $domain
}
if {![file exists $scan_chain_file]} {
  result scan_chains 0 "$scan_chain_file is missing"
} else {
  set stream [open $scan_chain_file]
  set scan_problems {}
  set chains {}
  set on_chain {}
  set idle_spare_flops 0
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    lassign $line chain domain name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      lappend scan_problems "$name not in the design"
      continue
    }
    set property [odb::dbStringProperty_find $inst scan_domain]
    set actual [expr {$property eq "NULL" ? "none" : [$property getValue]}]
    if {$actual ne $domain || ![dict exists $expected_domain $chain] || [dict get $expected_domain $chain] ne $domain} {
      lappend scan_problems "chain $chain holds $name of $actual"
    }
    dict lappend chains $chain $name
    if {[dict exists $on_chain $name]} {
      lappend scan_problems "$name on two chains"
    }
    dict set on_chain $name $chain
  }
  close $stream
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $on_chain $name]} {
      continue
    }
    set master [$inst getMaster]
    if {[odb::dbStringProperty_find $inst scan_domain] ne "NULL"} {
      lappend scan_problems "[$inst getName] on no chain"
    } elseif {[$master getType] eq "CORE" && [$master isSequential] && ![clock_gate $master]} {
      if {[unused_spare $inst]} {
        incr idle_spare_flops
      } else {
        lappend scan_problems "flop [$inst getName] ([$master getName]) on no chain"
      }
    }
  }
  if {[dict size $chains] != 13} {
    lappend scan_problems "[dict size $chains] chains"
  }
  set lengths [lmap chain [lsort -integer [dict keys $chains]] { llength [dict get $chains $chain] }]
  set detail "13 chains, lengths [join $lengths /]"
  if {$idle_spare_flops} {
    append detail ", $idle_spare_flops unused spare flops off the chains"
  }
  result scan_chains [expr {[llength $scan_problems] == 0}] \
    [expr {[llength $scan_problems] ? [join [lrange $scan_problems 0 4] ", "] : $detail}]
}

# spare groups
if {[env_or FLOORPLAN_SPARES 0]} {
  set spare_kinds {inv sg13g2_inv_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 a21oi sg13g2_a21oi_1
    o21ai sg13g2_o21ai_1 mux2 sg13g2_mux2_1 xor2 sg13g2_xor2_1 buf sg13g2_buf_1 sdfrbpq sg13g2_sdfrbpq_1}
  set spare_limit 150.0
  set share_range {0.5 2.0}
  set tie_fanout 8
  set spare_problems {}
  set groups {}
  set spare_area 0.0
  set standard_area 0.0
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {![regexp {^spare_(\d+)_(.+)$} [$inst getName] -> number kind]} {
      set standard_area [expr {$standard_area + $area}]
      continue
    }
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $number $inst
    set name [$inst getName]
    set flop [expr {[$master getName] eq "sg13g2_sdfrbpq_1"}]
    if {$flop == [$inst isDoNotTouch]} {
      lappend spare_problems "$name [expr {$flop ? {is} : {is not}}] do-not-touch"
    }
    if {[regexp {^tielo_\d+$} $kind]} {
      set net [[$inst findITerm L_LO] getNet]
      set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
      if {[$master getName] ne "sg13g2_tielo" || $loads < 1 || $loads > $tie_fanout} {
        lappend spare_problems "$name ([$master getName]) drives $loads loads"
      }
      continue
    }
    if {![dict exists $spare_kinds $kind] || [dict get $spare_kinds $kind] ne [$master getName]} {
      lappend spare_problems "$name is a [$master getName]"
    }
    if {[unused_spare $inst]} {
      continue
    }
    # a spare taken by a fix may use signal nets, but no input may float or sit on a tie-high
    set inputs_tied 1
    set drives 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set drives [expr {$drives || [$iterm getNet] ne "NULL"}]
        continue
      }
      set driver [tie_driver [$iterm getNet]]
      if {$driver eq "" || $driver eq "sg13g2_tiehi"} {
        lappend spare_problems "$name/[[$iterm getMTerm] getName] [expr {$driver eq {} ? {undriven} : {tied high}}]"
      } elseif {$driver eq "signal"} {
        set inputs_tied 0
      }
    }
    if {$inputs_tied && $drives} {
      lappend spare_problems "$name has its inputs tied low but drives a net"
    } elseif {!$inputs_tied} {
      incr used
    }
  }

  # group centres, the mean of their cells' centres
  set strips {}
  foreach region [$block getRegions] {
    if {[regexp {^lane(\d)$} [$region getName] -> lane]} {
      set box [lindex [$region getBoundaries] 0]
      dict set strips $lane [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set macro_y1 [um [$core yMin]]
  foreach inst $macros {
    set macro_y1 [expr {max($macro_y1, [um [[$inst getBBox] yMax]])}]
  }
  proc spare_area_of {x y} {
    global strips pair_x0 pair_x1 macro_y1
    dict for {lane box} $strips {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        return "lane strip $lane"
      }
    }
    if {$y >= $macro_y1} {
      return north
    }
    foreach lane {0 1 2 3} {
      if {[info exists pair_x0($lane)] && $x >= $pair_x0($lane) && $x <= $pair_x1($lane)} {
        return "pair channel $lane"
      }
    }
    if {[info exists pair_x1(1)] && [info exists pair_x0(2)] && $x > $pair_x1(1) && $x < $pair_x0(2)} {
      return centre
    }
    return other
  }
  set centres {}
  set per_area {}
  dict for {number members} $groups {
    set kinds {}
    set x 0.0
    set y 0.0
    foreach inst $members {
      regexp {^spare_\d+_(.+)$} [$inst getName] -> kind
      lappend kinds $kind
      set box [$inst getBBox]
      set x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2}]] / [llength $members]}]
      set y [expr {$y + [um [expr {([$box yMin] + [$box yMax]) / 2}]] / [llength $members]}]
    }
    foreach kind [dict keys $spare_kinds] {
      if {[llength [lsearch -all -exact $kinds $kind]] != 1} {
        lappend spare_problems "group $number has [llength [lsearch -all -exact $kinds $kind]] $kind"
      }
    }
    if {![llength [lsearch -all -regexp $kinds {^tielo_\d+$}]]} {
      lappend spare_problems "group $number has no tie cell"
    }
    lappend centres $x $y
    set area [spare_area_of $x $y]
    dict lappend per_area $area [list $x $y]
  }

  # every area holds a group, and every pair channel one at its address rows
  set counts {}
  foreach area {north centre {lane strip 0} {lane strip 1} {lane strip 2} {lane strip 3}
      {pair channel 0} {pair channel 1} {pair channel 2} {pair channel 3}} {
    set found [expr {[dict exists $per_area $area] ? [llength [dict get $per_area $area]] : 0}]
    lappend counts "$area $found"
    if {!$found} {
      lappend spare_problems "no group in the $area"
    }
  }
  if {[dict exists $per_area other]} {
    lappend spare_problems "[llength [dict get $per_area other]] groups outside every area"
  }
  foreach lane {0 1 2 3} {
    set rows {}
    foreach inst $macros {
      if {![regexp {g_lane\\?\[(\d)\\?\]\.} [$inst getName] -> macro_lane] || $macro_lane != $lane} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match *ADDR* $pin] || [string match *BIST* $pin] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match macro_input_buffer_* [[$driver getInst] getName]]} {
          set box [[$driver getInst] getBBox]
          lappend rows [um [$box yMin]] [um [$box yMax]]
        }
      }
    }
    set at_address 0
    if {[llength $rows] && [dict exists $per_area "pair channel $lane"]} {
      set low [tcl::mathfunc::min {*}$rows]
      set high [tcl::mathfunc::max {*}$rows]
      foreach centre [dict get $per_area "pair channel $lane"] {
        if {[lindex $centre 1] >= $low && [lindex $centre 1] <= $high} {
          set at_address 1
        }
      }
    }
    if {!$at_address} {
      lappend spare_problems "no group at the address rows of pair channel $lane"
    }
  }

  # share of the area and reach
  set share [expr {$standard_area > 0 ? 100.0 * $spare_area / $standard_area : 0.0}]
  if {$share < [lindex $share_range 0] || $share > [lindex $share_range 1]} {
    lappend spare_problems [format "spare share %.2f%%" $share]
  }
  set farthest 0.0
  set farthest_name none
  if {[llength $centres]} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set nearest 1e9
      foreach {group_x group_y} $centres {
        set nearest [expr {min($nearest, hypot($x - $group_x, $y - $group_y))}]
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
      }
    }
  }
  if {$farthest > $spare_limit} {
    lappend spare_problems [format "%s %.1f um from the nearest group" $farthest_name $farthest]
  }
  set detail [format "%d groups (%s), %d used, %.0f um2 = %.2f%% of the standard cells,\
    farthest cell %.1f um from the centre of its nearest group" [dict size $groups] [join $counts ", "] \
    $used $spare_area $share $farthest]
  result spares [expr {[dict size $groups] && [llength $spare_problems] == 0}] \
    [expr {[llength $spare_problems] ? "[llength $spare_problems] problems: [join [lrange $spare_problems 0 4] {, }]" : $detail}]
}

# verdict
set failed 0
foreach item $results {
  lassign $item name verdict detail
  puts [format "%-18s %-5s %s" $name $verdict $detail]
  if {$verdict ne "pass"} {
    incr failed
  }
}
if {$failed} {
  puts "check_floorplan: $failed of [llength $results] checks failed"
  exit 1
}
puts "check_floorplan: all [llength $results] checks passed"
