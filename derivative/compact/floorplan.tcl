source flow/setup.tcl

read_verilog $synth_netlist
link_design $design_name

# scan flops, so that the core is sized with them
if {[file exists flow/scan_replace.tcl]} {
  source flow/scan_replace.tcl
} else {
  puts "floorplan: flow/scan_replace.tcl not found, the core is sized without scan"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# outline
set macros {}
set macro_area 0.0
set measured_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $sram_name} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set measured_cell_area [expr {$measured_cell_area + $area}]
  }
}
if {[llength $macros] != 8} {
  error "floorplan: expected 8 $sram_name instances, found [llength $macros]"
}

# the outline is frozen with the RTL by giving the cell area from the freeze netlist
set cell_area [env_or CELL_AREA_UM2 $measured_cell_area]
odb::dbDoubleProperty_create $block netlist_cell_area_um2 $measured_cell_area
set target_utilization 0.64
set die_area_goal 3700000.0
set die_aspect 1.6
set core_margin 30.24
set site_width 0.48
set row_height 3.78

set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set b [expr {-2.0 * $core_margin * ($die_aspect + 1.0)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $die_aspect * $c)) / (2.0 * $die_aspect)}]
set core_height [expr {round(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_width [expr {round(($die_aspect * $die_height - 2 * $core_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
# whole rows and sites may round the die above the goal, so it loses a row until it fits
while {$die_width * $die_height > $die_area_goal} {
  set core_height [expr {$core_height - $row_height}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set core_width [expr {floor(($die_aspect * $die_height - 2 * $core_margin) / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin}]
}

puts [format "floorplan: cells %.0f um2 (measured %.0f), macros %.0f um2" $cell_area $measured_cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28

# macro row
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set sram [[lindex $macros 0] getMaster]
set macro_width [um [$sram getHeight]]
set macro_height [um [$sram getWidth]]
# Each pair channel holds three pin buffers a side at the address rows, each with 9.60 um of
# growth room, between the two 10 um keep-outs (92 um), with room on top for hold and clock
# buffers. The centre channel takes what is left of the width.
set pair_channel [env_or PAIR_CHANNEL_UM 96.0]
# The macros' n-wells reach their outline, so the backs of two pairs stand apart by more than
# the 1.8 um of p-well that rule NW.b1 wants between n-wells on different nets.
set back_gap 3.0
# At 120 um the lane strips were 69% full at the floorplan and the router's first pass left
# its densest markers in them (run R4), so they are made 20 um taller.
set strip_height 140.0

proc snap_up {value origin grid} {
  return [expr {$origin + ceil(($value - $origin) / $grid - 1e-9) * $grid}]
}
proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-9) * $grid}]
}

set macro_y [snap_up [expr {$core_y0 + $strip_height}] $core_y0 $row_height]
set low_x(0) $core_x0
set high_x(0) [snap_up [expr {$low_x(0) + $macro_width + $pair_channel}] $core_x0 $site_width]
set low_x(1) [snap_up [expr {$high_x(0) + $macro_width + $back_gap}] $core_x0 $site_width]
set high_x(1) [snap_up [expr {$low_x(1) + $macro_width + $pair_channel}] $core_x0 $site_width]
set high_x(3) [snap_down [expr {$core_x1 - $macro_width}] $core_x0 $site_width]
set low_x(3) [snap_down [expr {$high_x(3) - $pair_channel - $macro_width}] $core_x0 $site_width]
set high_x(2) [snap_down [expr {$low_x(3) - $back_gap - $macro_width}] $core_x0 $site_width]
set low_x(2) [snap_down [expr {$high_x(2) - $pair_channel - $macro_width}] $core_x0 $site_width]
set centre_channel [expr {$low_x(2) - $high_x(1) - $macro_width}]
if {$centre_channel < 200.0} {
  error [format "floorplan: centre channel of %.1f um is too narrow for the output stage" $centre_channel]
}

# u_low stands west of its pair channel with pins facing east (R90), u_high east of it facing west (R270)
foreach inst $macros {
  if {![regexp {g_lane\\?\[(\d)\\?\]\..*\.u_(low|high)\.} [$inst getName] -> lane half]} {
    error "floorplan: macro [$inst getName] has no lane"
  }
  set x [set ${half}_x($lane)]
  $inst setOrient [expr {$half eq "low" ? "R90" : "R270"}]
  $inst setLocation [dbu $x] [dbu $macro_y]
  $inst setPlacementStatus FIRM
  set pair_x0($lane) $low_x($lane)
  set pair_x1($lane) [expr {$high_x($lane) + $macro_width}]
}
puts [format "floorplan: macro row y %.2f to %.2f, pair channel %.2f um, backs %.2f um, centre channel %.2f um" \
  $macro_y [expr {$macro_y + $macro_height}] [expr {$high_x(0) - $low_x(0) - $macro_width}] \
  [expr {$low_x(1) - $high_x(0) - $macro_width}] $centre_channel]

# keep-outs
# the pin sides need room for the router, the ends only a gap for the rule deck
set halo_side 10.0
set halo_end 2.0
cut_rows -halo_width_x $halo_side -halo_width_y $halo_end

# read-data capture flops
# B_DOUT is valid 6.6 ns after the clock at the slow corner, so each capture flop is fixed on
# the first site beside its own pin, where the wire from the pin is shortest
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
proc fix_cell {inst x y} {
  $inst setOrient [dict get $::row_orient [dbu $y]]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# cells beside a macro pin fill its row outwards from the keep-out
# Repair may widen a fixed cell to the largest size of its kind, which grows to the east. Each
# cell keeps that much room on its east side, so that it neither leaves its row nor runs into
# its neighbour.
proc growth {master} {
  if {![regexp {^(.*_)\d+$} [$master getName] -> family]} {
    return 0.0
  }
  set widest [$master getWidth]
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {[regexp "^${family}\\d+\$" [$other getName]]} {
        set widest [expr {max($widest, [$other getWidth])}]
      }
    }
  }
  return [um [expr {$widest - [$master getWidth]}]]
}

proc beside_pin {macro iterm inst} {
  global used_x core_x0 core_y0 row_height site_width halo_side
  set box [$macro getBBox]
  set y [snap_down [um [lindex [$iterm getAvgXY] 2]] $core_y0 $row_height]
  set key "[$macro getName] $y"
  set offset [expr {[info exists used_x($key)] ? $used_x($key) : 0.0}]
  set width [um [[$inst getMaster] getWidth]]
  set room [growth [$inst getMaster]]
  if {[$macro getOrient] eq "R90"} {
    set x [snap_up [expr {[um [$box xMax]] + $halo_side + $offset}] $core_x0 $site_width]
    set used_x($key) [expr {$x + $width + $room - [um [$box xMax]] - $halo_side}]
  } else {
    set x [snap_down [expr {[um [$box xMin]] - $halo_side - $offset - $width - $room}] $core_x0 $site_width]
    set used_x($key) [expr {[um [$box xMin]] - $halo_side - $x}]
  }
  fix_cell $inst $x $y
}

set captured 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    if {![string match B_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set flop [$load getInst]
      if {![$load isInputSignal] || [[$flop getMaster] isBlock] || ![[$flop getMaster] isSequential]} {
        continue
      }
      beside_pin $macro $iterm $flop
      incr captured
    }
  }
}
puts "floorplan: $captured capture flops fixed beside their macro pins"

# macro input buffers
# Every macro input that logic drives gets its own buffer on the first free site beside the
# pin, so that the wire from the channel into the pin stays short and within the macro's
# 0.595 ns slew limit. Clock pins are left to the clock tree and constant pins to tie cells.
set pin_buffer [[ord::get_db] findMaster sg13g2_buf_2]
set buffered 0
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set name "macro_input_buffer_$buffered"
    set buffer [odb::dbInst_create $block $pin_buffer $name]
    set pin_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
    beside_pin $macro $iterm $buffer
    incr buffered
  }
}
puts "floorplan: $buffered macro input buffers fixed beside their pins"

# pins
set pin_length 1.0
proc place_row {names x_centre y pitch} {
  set x [snap_down [expr {$x_centre - ([llength $names] - 1) * $pitch / 2.0}] 0 0.48]
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size [list 0.3 $::pin_length] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
proc bus {name first last} {
  set names {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

# lane clocks sit in the middle of their group to keep each lane tree inside its strip
set lane_pitch 9.6
foreach lane {0 1 2 3} {
  set names [concat [bus lane${lane}_data 0 7] lane${lane}_valid lane${lane}_clk [bus lane${lane}_data 8 15]]
  place_row $names [expr {($pair_x0($lane) + $pair_x1($lane)) / 2.0}] [expr {$pin_length / 2}] $lane_pitch
}
set centre_x0 [expr {$high_x(1) + $macro_width}]
set event_names [concat [bus evt_data 0 31] evt_valid evt_sof evt_ready evt_eof [bus evt_data 32 63]]
set event_pitch [snap_down [expr {($centre_channel - 40.0) / [llength $event_names]}] 0 0.48]
place_row $event_names [expr {$centre_x0 + $centre_channel / 2.0}] [expr {$pin_length / 2}] $event_pitch

set north_pitch 19.2
set die_x_centre [expr {$die_width / 2.0}]
set north_y [expr {$die_height - $pin_length / 2}]
place_row core_clk $die_x_centre $north_y 0
set west_names [list rst_n busy ring_out ring_in ring_clk]
place_row $west_names [expr {$die_x_centre - (2 + [llength $west_names] / 2.0) * $north_pitch}] $north_y $north_pitch
set east_names [list test_mode scan_en]
for {set chain 0} {$chain < 13} {incr chain} {
  lappend east_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_row $east_names [expr {$die_x_centre + (2 + [llength $east_names] / 2.0) * $north_pitch}] $north_y $north_pitch

# event output registers
# each register is fixed in the south strip above its own pin, staggered over as many rows as
# the pin pitch needs, so that the output wires stay short and the register stays out of the channel
set output_registers 0
foreach name $event_names {
  set bterm [$block findBTerm $name]
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set register [[[$bterm getNet] getFirstOutput] getInst]
  if {![[$register getMaster] isSequential]} {
    error "floorplan: $name is not driven by a register"
  }
  set width [um [[$register getMaster] getWidth]]
  set stagger [expr {int(ceil(($width + $site_width) / $event_pitch))}]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set index [lsearch -exact $event_names $name]
  fix_cell $register [snap_down [expr {$pin_x - $width / 2.0}] $core_x0 $site_width] \
    [expr {$core_y0 + ($index % $stagger) * $row_height}]
  incr output_registers
}
puts "floorplan: $output_registers event output registers fixed above their pins"

# tie cells, one a load, before the lane groups so that they join them
set tie_separation 5
foreach port {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout -separation $tie_separation [lindex [get_lib_pins */$port] 0]
}

# lane domains and lane logic
# A lane's clock domain lives in a strip under its macro pair. Its core-clocked units (word
# FIFO, decoder, fragment writer, slot table and event buffer control) live in a region above
# the same pair, so that the lane's own paths stay short and the shared logic keeps the centre.
proc unit_domain {name} {
  if {[regexp {^g_lane\\?\[(\d)\\?\]\.u_(word_fifo|decoder|writer|slot_table|event_buffer)\.} $name -> lane]} {
    return north$lane
  }
  return core
}

proc domain_of_seed {inst} {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "FIRM"} {
    return core
  }
  if {[regexp {^g_lane\\?\[(\d)\\?\]\.u_elastic_buffer\.} $name -> lane]} {
    return lane$lane
  }
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property ne "NULL"} {
    if {[regexp {^lane(\d)_clk$} [$property getValue] -> lane]} {
      return lane$lane
    }
    return [unit_domain $name]
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
      set net [$iterm getNet]
      if {$net ne "NULL" && [regexp {^lane(\d)_clk$} [$net getName] -> lane]} {
        return lane$lane
      }
    }
  }
  return [unit_domain $name]
}

# a cell joins a domain when it is fed only from that domain or feeds only that domain
proc cone_domains {inst direction} {
  global seed_domain cone_memo
  set key "[$inst getId]$direction"
  if {[info exists cone_memo($key)]} {
    return $cone_memo($key)
  }
  set cone_memo($key) {}
  set domains {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {($direction eq "in") != [$iterm isInputSignal]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {($direction eq "in") != ([$bterm getIoType] eq "INPUT")} {
        continue
      }
      if {[regexp {^lane(\d)_} [$bterm getName] -> lane]} {
        lappend domains lane$lane
      } else {
        lappend domains core
      }
    }
    if {$direction eq "in"} {
      set peers [$net getFirstOutput]
    } else {
      set peers [$net getITerms]
    }
    foreach other $peers {
      if {$other eq "NULL"} {
        continue
      }
      set peer [$other getInst]
      if {$peer eq $inst || ($direction eq "out" && ![$other isInputSignal])} {
        continue
      }
      if {[info exists seed_domain([$peer getId])]} {
        lappend domains $seed_domain([$peer getId])
      } else {
        lappend domains {*}[cone_domains $peer $direction]
      }
    }
  }
  set cone_memo($key) [lsort -unique $domains]
  return $cone_memo($key)
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$inst getPlacementStatus] eq "FIRM"} {
    set seed_domain([$inst getId]) [domain_of_seed $inst]
  }
}
set domain_area [dict create]
set members [dict create]
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[info exists seed_domain($id)]} {
    set domain $seed_domain($id)
  } else {
    set fanin [cone_domains $inst in]
    set fanout [cone_domains $inst out]
    set domain core
    foreach cone [list $fanin $fanout] {
      if {[llength $cone] == 1 && $cone ne "core"} {
        set domain $cone
      }
    }
  }
  if {$domain ne "core"} {
    set master [$inst getMaster]
    dict lappend members $domain $inst
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[dict exists $domain_area $domain]} {
      set area [expr {$area + [dict get $domain_area $domain]}]
    }
    dict set domain_area $domain $area
  }
}

# The north regions start above the macro keep-out and fill their pair's width, all four to
# the height of the largest, as full as the lane strips. Filled to 60% in the first trial, they
# left the placer about one point of room in them once it counted pin density, and the logic
# of north1 was pushed to the region's four corners around an empty middle (-11.3 ns placed).
# The builder, configuration and ring are placed in the centre column (run K3: the band above
# the regions was nearly empty), so the band along the north edge keeps only ten rows for the
# buffers of the 34 north-edge ports. Release 1.4's netlist needs 577 um of north regions at
# 58%, which a band of 90 um no longer leaves room for in the outline of the goal.
set north_fill [env_or NORTH_FILL 0.58]
set builder_band [expr {10 * $row_height}]
set north_y0 [snap_up [expr {$macro_y + $macro_height + $halo_end}] $core_y0 $row_height]
set north_height 0.0
foreach lane {0 1 2 3} {
  set width [expr {$pair_x1($lane) - $pair_x0($lane)}]
  set north_height [expr {max($north_height, [dict get $domain_area north$lane] / ($north_fill * $width))}]
}
set north_y1 [snap_up [expr {$north_y0 + $north_height}] $core_y0 $row_height]
if {$north_y1 > [um [$core yMax]] - $builder_band} {
  error [format "floorplan: north regions would end at %.1f um, in the builder band" $north_y1]
}
puts [format "floorplan: north regions %.2f to %.2f um, builder band %.2f um" \
  $north_y0 $north_y1 [expr {[um [$core yMax]] - $north_y1}]]
foreach lane {0 1 2 3} {
  set box(lane$lane) [list $pair_x0($lane) $core_y0 $pair_x1($lane) [snap_down [expr {$macro_y - $halo_end}] $core_y0 $row_height]]
  set box(north$lane) [list $pair_x0($lane) $north_y0 $pair_x1($lane) $north_y1]
}
foreach domain [lsort [dict keys $members]] {
  set region [odb::dbRegion_create $block $domain]
  $region setRegionType EXCLUSIVE
  lassign $box($domain) x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  set group [odb::dbGroup_create $region $domain]
  foreach inst [dict get $members $domain] {
    $group addInst $inst
  }
  puts [format "floorplan: region %s %.0f um2, %d cells, %.1f%% full" $domain \
    [expr {($x1 - $x0) * ($y1 - $y0)}] [llength [dict get $members $domain]] \
    [expr {100.0 * [dict get $domain_area $domain] / (($x1 - $x0) * ($y1 - $y0))}]]
}

if {$out_db eq ""} {
  set out_db $build_dir/2_floorplan.odb
}
write_db $out_db
