source flow/setup.tcl

if {$in_db eq ""} {
  set in_db $build_dir/4_place_repair.odb
}
read_db $in_db

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spares: $in_db already holds spare cells ([$inst getName])"
  }
}

# north regions
# The setup repair before this stage removes them. Any left would make legalization push the
# spare groups of the north out of them.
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

# spare mix
set spare_masters {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1
  sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_1 sg13g2_sdfrbpq_1}
set spare_flop sg13g2_sdfrbpq_1
set tie_name sg13g2_tielo
set tie_fanout 8
foreach name [concat $spare_masters $tie_name] {
  if {[$db findMaster $name] eq "NULL"} {
    error "spares: the library has no $name"
  }
}
set tie_master [$db findMaster $tie_name]

proc cell_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}
proc input_pins {master} {
  return [lmap mterm [$master getMTerms] {
    expr {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND} ? [$mterm getName] : [continue]}
  }]
}

set group_inputs 0
set group_area 0.0
foreach name $spare_masters {
  set master [$db findMaster $name]
  incr group_inputs [llength [lsearch -all -inline -not -exact [input_pins $master] CLK]]
  set group_area [expr {$group_area + [cell_area $master]}]
}
set ties_per_group [expr {($group_inputs + $tie_fanout - 1) / $tie_fanout}]
set group_area [expr {$group_area + $ties_per_group * [cell_area $tie_master]}]

# standard cells
set standard_area 0.0
set cells {}
array set before {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set before([$inst getId]) [$inst getLocation]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  lappend cells [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set standard_area [expr {$standard_area + [cell_area $master]}]
}
set target_groups [expr {max(1, round(0.01 * $standard_area / $group_area))}]
puts [format "spares: %.0f um2 of standard cells, %.1f um2 a group, %d groups make 1%%" \
  $standard_area $group_area $target_groups]

# macro row
set halo_side 10.0
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_y0 [um [[$block getCoreArea] yMax]]
set macro_y1 [um [[$block getCoreArea] yMin]]
foreach inst $macros {
  if {![regexp {g_lane\\?\[(\d)\\?\]\..*\.u_(low|high)\.} [$inst getName] -> lane half]} {
    error "spares: macro [$inst getName] has no lane"
  }
  set box [$inst getBBox]
  set edge($lane,$half) [list [um [$box xMin]] [um [$box xMax]]]
  lappend lane_macros($lane) $inst
  set macro_y0 [expr {min($macro_y0, [um [$box yMin]])}]
  set macro_y1 [expr {max($macro_y1, [um [$box yMax]])}]
}
set lanes [lsort [array names lane_macros]]
if {$lanes ne {0 1 2 3}} {
  error "spares: macro pairs found for lanes $lanes"
}
foreach lane $lanes {
  lassign $edge($lane,low) low_x0 low_x1
  lassign $edge($lane,high) high_x0 high_x1
  set pair_x0($lane) [expr {min($low_x0, $high_x0)}]
  set pair_x1($lane) [expr {max($low_x1, $high_x1)}]
  set channel_x0($lane) [expr {min($low_x1, $high_x1) + $halo_side}]
  set channel_x1($lane) [expr {max($low_x0, $high_x0) - $halo_side}]
}

# lane strips
foreach region [$block getRegions] {
  if {![regexp {^lane(\d)$} [$region getName] -> lane]} {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set strip($lane) [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
if {[lsort [array names strip]] ne $lanes} {
  error "spares: lane strips found for lanes [lsort [array names strip]]"
}

proc area_of {x y} {
  global lanes strip pair_x0 pair_x1 macro_y1
  foreach lane $lanes {
    lassign $strip($lane) x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return "lane strip $lane"
    }
  }
  if {$y >= $macro_y1} {
    return north
  }
  foreach lane $lanes {
    if {$x >= $pair_x0($lane) && $x <= $pair_x1($lane)} {
      return "pair channel $lane"
    }
  }
  if {$x > $pair_x1(1) && $x < $pair_x0(2)} {
    return centre
  }
  return other
}

# rows, as free site spans
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {round(([um [$box yMin]] - $core_y0) / $row_height)}]
  lappend row_spans($index) [list [um [$box xMin]] [um [$box xMax]]]
}

# A point needs rows under it and beside it, and keeps clear of the edge of a lane strip, so
# that its group lands on one side of the fence.
set group_reach 10.0
proc row_index {y} {
  return [expr {int(floor(($y - $::core_y0) / $::row_height))}]
}
proc point_fits {x y} {
  global row_spans group_reach row_height lanes strip
  set index [row_index $y]
  foreach row [list [expr {$index - 1}] $index [expr {$index + 1}]] {
    set fits 0
    if {[info exists row_spans($row)]} {
      foreach span $row_spans($row) {
        lassign $span x0 x1
        if {$x - $group_reach >= $x0 && $x + $group_reach <= $x1} {
          set fits 1
        }
      }
    }
    if {!$fits} {
      return 0
    }
  }
  set y0 [expr {$y - 2 * $row_height}]
  set y1 [expr {$y + 2 * $row_height}]
  foreach lane $lanes {
    lassign $strip($lane) sx0 sy0 sx1 sy1
    set overlaps [expr {$x + $group_reach > $sx0 && $x - $group_reach < $sx1 && $y1 > $sy0 && $y0 < $sy1}]
    set inside [expr {$x - $group_reach >= $sx0 && $x + $group_reach <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1}]
    if {$overlaps && !$inside} {
      return 0
    }
  }
  return 1
}
proc row_centre {y} {
  return [expr {$::core_y0 + ([row_index $y] + 0.5) * $::row_height}]
}

# pair channel points
# Each channel gets a group at its address rows, where the pin buffers of both macros sit,
# and one beside each run of read-data capture flops.
set fixed_points {}
foreach lane $lanes {
  set address_y {}
  set capture_y {}
  foreach macro $lane_macros($lane) {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[string match *ADDR* $pin] && ![string match *BIST* $pin]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match macro_input_buffer_* [[$driver getInst] getName]]} {
          lappend address_y [um [lindex [[$driver getInst] getLocation] 1]]
        }
      }
      if {[string match B_DOUT* $pin]} {
        foreach load [$net getITerms] {
          set flop [$load getInst]
          if {[$load isInputSignal] && [[$flop getMaster] isSequential] && [$flop isFixed]} {
            lappend capture_y [um [lindex [$flop getLocation] 1]]
          }
        }
      }
    }
  }
  if {![llength $address_y] || ![llength $capture_y]} {
    error "spares: pair channel $lane has no address buffers or no capture flops"
  }
  set x [expr {($channel_x0($lane) + $channel_x1($lane)) / 2.0}]
  set address_y [lsort -real $address_y]
  lappend fixed_points [list $x [row_centre [lindex $address_y [expr {[llength $address_y] / 2}]]]]

  # runs of capture flops are split where the macro pins leave a gap
  set run {}
  foreach y [concat [lsort -real $capture_y] 1e9] {
    if {[llength $run] && $y - [lindex $run end] > 50.0} {
      lappend fixed_points [list $x [row_centre [expr {([lindex $run 0] + [lindex $run end]) / 2.0}]]]
      set run {}
    }
    lappend run $y
  }
}
foreach point $fixed_points {
  if {![point_fits {*}$point]} {
    error [format "spares: no room for a group at (%.1f, %.1f) in a pair channel" {*}$point]
  }
}

# cover the rest
# Cells are counted in bins, and a bin is covered when the far corner of its cells lies within
# the planning radius of a point. Greedy cover picks the point that covers most cells until
# none is left. The radius keeps 10 um of the 150 um reach for the spread of a group about its
# point, and shrinks while the cover takes clearly fewer groups than 1% of the area.
set bin 10.0
set grid 30.0
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
array set bin_cells {}
array set bin_box {}
foreach {x y} $cells {
  set key [expr {int($x / $bin)}],[expr {int($y / $bin)}]
  incr bin_cells($key)
  if {[info exists bin_box($key)]} {
    lassign $bin_box($key) x0 y0 x1 y1
    set bin_box($key) [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
  } else {
    set bin_box($key) [list $x $y $x $y]
  }
}
set candidates {}
for {set x [expr {$core_x0 + $grid / 2}]} {$x < $core_x1} {set x [expr {$x + $grid}]} {
  for {set y [expr {$core_y0 + $grid / 2}]} {$y < $core_y1} {set y [expr {$y + $grid}]} {
    set y [row_centre $y]
    if {[point_fits $x $y]} {
      lappend candidates [list $x $y]
    }
  }
}
foreach lane $lanes {
  set x [expr {($channel_x0($lane) + $channel_x1($lane)) / 2.0}]
  for {set y $macro_y0} {$y < $macro_y1} {set y [expr {$y + $grid}]} {
    if {[point_fits $x [row_centre $y]]} {
      lappend candidates [list $x [row_centre $y]]
    }
  }
}

proc covered_bins {x y radius} {
  global bin bin_box
  set found {}
  for {set i [expr {int(($x - $radius) / $bin)}]} {$i <= int(($x + $radius) / $bin)} {incr i} {
    for {set j [expr {int(($y - $radius) / $bin)}]} {$j <= int(($y + $radius) / $bin)} {incr j} {
      if {![info exists bin_box($i,$j)]} {
        continue
      }
      lassign $bin_box($i,$j) x0 y0 x1 y1
      if {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1))) <= $radius} {
        lappend found $i,$j
      }
    }
  }
  return $found
}

proc cover {radius} {
  global candidates fixed_points bin_cells
  array set open [array get bin_cells]
  set points $fixed_points
  foreach point $points {
    foreach key [covered_bins {*}$point $radius] {
      unset -nocomplain open($key)
    }
  }
  set reach {}
  set queue {}
  foreach point $candidates {
    set keys [covered_bins {*}$point $radius]
    set gain 0
    foreach key $keys {
      if {[info exists open($key)]} {
        incr gain $open($key)
      }
    }
    lappend reach $keys
    lappend queue [list $gain [expr {[llength $reach] - 1}]]
  }

  # every lane strip, the centre and the north hold at least one group
  set seeded {}
  foreach point $points {
    lappend seeded [area_of {*}$point]
  }
  foreach area {{lane strip 0} {lane strip 1} {lane strip 2} {lane strip 3} centre north} {
    if {$area in $seeded} {
      continue
    }
    set best -1
    foreach entry $queue {
      lassign $entry gain index
      if {[area_of {*}[lindex $candidates $index]] eq $area && ($best < 0 || $gain > $best_gain)} {
        set best $index
        set best_gain $gain
      }
    }
    if {$best < 0} {
      error "spares: no room for a group in the $area"
    }
    lappend points [lindex $candidates $best]
    lappend seeded $area
    foreach key [lindex $reach $best] {
      unset -nocomplain open($key)
    }
  }

  set kept [llength $points]

  # lazy greedy: a stale gain only ever overstates the real one
  while {[array size open]} {
    set queue [lsort -integer -decreasing -index 0 $queue]
    set best -1
    set best_gain 0
    set position 0
    foreach entry $queue {
      lassign $entry stale index
      if {$stale <= $best_gain} {
        break
      }
      set gain 0
      foreach key [lindex $reach $index] {
        if {[info exists open($key)]} {
          incr gain $open($key)
        }
      }
      lset queue $position 0 $gain
      if {$gain > $best_gain} {
        set best $index
        set best_gain $gain
      }
      incr position
    }
    if {$best < 0} {
      set stranded [lindex [array names open] 0]
      error "spares: cells in bin $stranded are out of reach of every free point"
    }
    lappend points [lindex $candidates $best]
    foreach key [lindex $reach $best] {
      unset -nocomplain open($key)
    }
  }

  # drop greedy points whose cells the others cover as well, latest first
  array set depth {}
  set point_bins {}
  foreach point $points {
    set keys [covered_bins {*}$point $radius]
    lappend point_bins $keys
    foreach key $keys {
      incr depth($key)
    }
  }
  for {set index [expr {[llength $points] - 1}]} {$index >= $kept} {incr index -1} {
    set needed 0
    foreach key [lindex $point_bins $index] {
      if {$depth($key) < 2} {
        set needed 1
        break
      }
    }
    if {!$needed} {
      foreach key [lindex $point_bins $index] {
        incr depth($key) -1
      }
      set points [lreplace $points $index $index]
    }
  }
  return $points
}

set radius 140.0
while 1 {
  set points [cover $radius]
  puts [format "spares: %d groups at a planning radius of %.0f um" [llength $points] $radius]
  if {[llength $points] >= 0.85 * $target_groups || $radius <= 95.0} {
    break
  }
  set radius [expr {$radius - 10.0}]
}

# free sites
# Each spare cell goes into a gap between the placed cells, so that legalization has little
# to move and the timing of the placed logic holds.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set site_x0 [$core xMin]
array set occupied {}
foreach row [$block getRows] {
  set row_orient([row_index [expr {[um [[$row getBBox] yMin]] + $row_height / 2}]]) [$row getOrient]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set row [row_index [expr {[um [$box yMin]] + 0.01}]]} {$row <= [row_index [expr {[um [$box yMax]] - 0.01}]]} {incr row} {
    lappend occupied($row) [list [$box xMin] [$box xMax]]
  }
}
foreach row [array names occupied] {
  set occupied($row) [lsort -integer -index 0 $occupied($row)]
}

proc free_spot {x y width fence reach} {
  global occupied row_spans row_height core_y0 site_width site_x0
  set window [dbu $reach]
  set rows [expr {int($reach / $row_height / 2)}]
  set centre_row [row_index [um $y]]
  set best ""
  set best_cost 0
  for {set step -$rows} {$step <= $rows} {incr step} {
    set row [expr {$centre_row + $step}]
    if {![info exists row_spans($row)]} {
      continue
    }
    set bottom [expr {$core_y0 + $row * $row_height}]
    set top [expr {$bottom + $row_height}]
    set row_cost [expr {abs([dbu [expr {$bottom + $row_height / 2}]] - $y)}]
    set cells [expr {[info exists occupied($row)] ? $occupied($row) : {}}]
    foreach span $row_spans($row) {
      lassign $span span_x0 span_x1
      set gap_x0 [dbu $span_x0]
      foreach cell [concat $cells [list [list [dbu $span_x1] [dbu $span_x1]]]] {
        lassign $cell cell_x0 cell_x1
        if {$cell_x1 <= $gap_x0} {
          continue
        }
        set gap_x1 [expr {min($cell_x0, [dbu $span_x1])}]
        if {$gap_x1 - $gap_x0 >= $width && $gap_x1 > $x - $window && $gap_x0 < $x + $window} {
          set left [expr {min(max($x - $width / 2, $gap_x0), $gap_x1 - $width)}]
          set left [expr {$site_x0 + (($left - $site_x0 + $site_width - 1) / $site_width) * $site_width}]
          if {$left + $width <= $gap_x1 && [fence_holds [um $left] [um [expr {$left + $width}]] $bottom $top $fence]} {
            set cost [expr {abs($left + $width / 2 - $x) + $row_cost}]
            if {$best eq "" || $cost < $best_cost} {
              set best [list $left $row]
              set best_cost $cost
            }
          }
        }
        set gap_x0 [expr {max($gap_x0, $cell_x1)}]
        if {$gap_x0 >= [dbu $span_x1]} {
          break
        }
      }
    }
  }
  return $best
}

# inside its own lane strip, or clear of every strip
proc fence_holds {x0 x1 y0 y1 fence} {
  global lanes strip
  if {$fence ne ""} {
    lassign $fence fx0 fy0 fx1 fy1
    return [expr {$x0 >= $fx0 && $x1 <= $fx1 && $y0 >= $fy0 - 0.01 && $y1 <= $fy1 + 0.01}]
  }
  foreach lane $lanes {
    lassign $strip($lane) sx0 sy0 sx1 sy1
    if {$x0 < $sx1 && $x1 > $sx0 && $y0 < $sy1 - 0.01 && $y1 > $sy0 + 0.01} {
      return 0
    }
  }
  return 1
}

# groups
proc short_name {master} {
  regsub {^sg13g2_} [$master getName] {} name
  regsub {_1$} $name {} name
  return $name
}

proc add_group {x y} {
  global block db spare_masters tie_master tie_fanout strip occupied row_orient row_height core_y0
  global spares crowded group_of_spare points centres spare_flop
  set number [llength $points]
  set area [area_of $x $y]
  set clock_port core_clk
  regexp {^lane strip (\d)$} $area -> lane
  if {[info exists lane]} {
    set clock_port lane${lane}_clk
  }

  # The flop's clock goes to the clock of its area, since a register with a tied clock stops
  # every later stage: check_setup reports it unclocked, and no case analysis or disabled arc
  # on the pin clears that. The tree is built after this stage, so it becomes an ordinary sink.
  set members {}
  set loads {}
  foreach name $spare_masters {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master "spare_${number}_[short_name $master]"]
    lappend members $inst
    foreach pin [input_pins $master] {
      if {$name eq $spare_flop && $pin eq "CLK"} {
        [$inst findITerm CLK] connect [[$block findBTerm $clock_port] getNet]
      } else {
        lappend loads [$inst findITerm $pin]
      }
    }
  }

  # inputs tied low, up to the library's fanout limit on each tie
  for {set first 0} {$first < [llength $loads]} {incr first $tie_fanout} {
    set index [expr {$first / $tie_fanout}]
    set tie [odb::dbInst_create $block $tie_master "spare_${number}_tielo_$index"]
    set net [odb::dbNet_create $block "spare_${number}_tie_$index"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $loads $first [expr {$first + $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend members $tie
  }

  set fence ""
  if {[info exists lane]} {
    set fence $strip($lane)
    set group [$block findGroup lane$lane]
    foreach inst $members {
      $group addInst $inst
    }
  }

  # widest first, each into the free sites nearest the point
  # Each cell aims where it brings the mean of the group back onto the point, within 20 um of
  # it, so that a group split by crowded rows does not drift off its point.
  set members [lsort -command {apply {{a b} {
    expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
  }}} $members]
  set placed 0
  set placed_x 0
  set placed_y 0
  set pull [dbu 20.0]
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    set aim_x [expr {min(max(($placed + 1) * [dbu $x] - $placed_x, [dbu $x] - $pull), [dbu $x] + $pull)}]
    set aim_y [expr {min(max(($placed + 1) * [dbu $y] - $placed_y, [dbu $y] - $pull), [dbu $y] + $pull)}]
    set spot [free_spot $aim_x $aim_y $width $fence 80.0]
    if {$spot eq ""} {
      set spot [free_spot $aim_x $aim_y $width $fence 160.0]
    }
    if {$spot eq ""} {
      incr crowded
      $inst setLocation [dbu $x] [dbu [expr {[row_centre $y] - $row_height / 2}]]
      set spot [list [dbu $x] [row_index $y]]
    } else {
      lassign $spot left row
      $inst setOrient $row_orient($row)
      $inst setLocation $left [dbu [expr {$core_y0 + $row * $row_height}]]
      lappend occupied($row) [list $left [expr {$left + $width}]]
      set occupied($row) [lsort -integer -index 0 $occupied($row)]
    }
    $inst setPlacementStatus PLACED
    lassign $spot left row
    incr placed
    incr placed_x [expr {$left + $width / 2}]
    incr placed_y [dbu [expr {$core_y0 + ($row + 0.5) * $row_height}]]
  }
  foreach inst $members {
    dict set group_of_spare [$inst getName] $number
  }
  lappend spares {*}$members
  lappend points [list $x $y]
  lappend centres [list [um [expr {$placed_x / $placed}]] [um [expr {$placed_y / $placed}]]]
}

set spares {}
set crowded 0
set group_of_spare {}
set planned $points
set points {}
set centres {}
foreach point $planned {
  add_group {*}$point
}

# top up
# A group pushed off its point by crowded rows can leave cells out of reach. Each bin still
# beyond the planning radius from every group centre gets a group of its own.
proc bin_reach {key x y} {
  lassign $::bin_box($key) x0 y0 x1 y1
  return [expr {hypot(max(abs($x - $x0), abs($x - $x1)), max(abs($y - $y0), abs($y - $y1)))}]
}
set added 0
foreach key [array names bin_box] {
  set reached 0
  foreach centre $centres {
    if {[bin_reach $key {*}$centre] <= $radius} {
      set reached 1
      break
    }
  }
  if {$reached} {
    continue
  }
  lassign $bin_box($key) x0 y0 x1 y1
  set best ""
  foreach point $candidates {
    set distance [bin_reach $key {*}$point]
    if {$distance <= $radius && ($best eq "" || $distance < $best_distance)} {
      set best $point
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error [format "spares: no free point within %.0f um of the cells at (%.1f, %.1f)" $radius $x0 $y0]
  }
  add_group {*}$best
  incr added
}
if {$added} {
  puts "spares: $added groups added for cells that the groups left out of reach"
}

# legalize
if {$crowded} {
  puts "spares: $crowded spare cells found no free sites near their point"
}
set assigned {}
foreach inst $spares {
  lappend assigned [$inst getLocation]
}
detailed_placement
set moved 0.0
set moved_name none
foreach inst [$block getInsts] {
  if {![info exists before([$inst getId])]} {
    continue
  }
  lassign $before([$inst getId]) x0 y0
  lassign [$inst getLocation] x1 y1
  set distance [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$distance > $moved} {
    set moved $distance
    set moved_name [$inst getName]
  }
}
puts [format "spares: largest displacement of an existing cell %.2f um (%s)" $moved $moved_name]
set spare_moved 0.0
foreach inst $spares location $assigned {
  lassign $location x0 y0
  lassign [$inst getLocation] x1 y1
  set spare_moved [expr {max($spare_moved, [um [expr {abs($x1 - $x0) + abs($y1 - $y0)}]])}]
}
puts [format "spares: largest legalization move of a spare cell %.2f um" $spare_moved]
check_placement -verbose
global_connect
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spares: supply pin [$inst getName]/[[$iterm getMTerm] getName] on no net"
    }
  }
}

# global_connect skips cells marked do-not-touch, so the gates and ties are marked after it
foreach inst $spares {
  if {[[$inst getMaster] getName] ne $spare_flop} {
    $inst setDoNotTouch 1
  }
}

# summary
set spare_area 0.0
array set sum_x {}
array set sum_y {}
array set count {}
foreach inst $spares {
  set number [dict get $group_of_spare [$inst getName]]
  set box [$inst getBBox]
  set sum_x($number) [expr {[info exists sum_x($number)] ? $sum_x($number) : 0.0}]
  set sum_y($number) [expr {[info exists sum_y($number)] ? $sum_y($number) : 0.0}]
  set sum_x($number) [expr {$sum_x($number) + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
  set sum_y($number) [expr {$sum_y($number) + [um [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  incr count($number)
  set spare_area [expr {$spare_area + [cell_area [$inst getMaster]]}]
}
set centres {}
set per_area {}
set report [open $report_dir/4_spares.txt w]
puts $report "# group centre_x_um centre_y_um point_x_um point_y_um area"
for {set number 0} {$number < [llength $points]} {incr number} {
  set x [expr {$sum_x($number) / $count($number)}]
  set y [expr {$sum_y($number) / $count($number)}]
  lappend centres $x $y
  dict incr per_area [area_of $x $y]
  puts $report [format "%d %.1f %.1f %.1f %.1f %s" $number $x $y {*}[lindex $points $number] [area_of $x $y]]
}
close $report

set farthest 0.0
set farthest_name none
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest 1e9
  foreach {gx gy} $centres {
    set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
  }
  if {$nearest > $farthest} {
    set farthest $nearest
    set farthest_name [$inst getName]
  }
}

foreach area [lsort [dict keys $per_area]] {
  puts [format "spares: %-15s %3d groups" $area [dict get $per_area $area]]
}
puts [format "spares: %d groups, %d cells, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  [llength $points] [llength $spares] $spare_area [expr {100.0 * $spare_area / $standard_area}] $standard_area]
puts [format "spares: largest distance from a cell to its nearest group %.1f um (%s)" $farthest $farthest_name]
if {$farthest > 150.0} {
  error [format "spares: %s is %.1f um from the nearest group" $farthest_name $farthest]
}

if {$out_db eq ""} {
  set out_db $build_dir/4_spares.odb
}
write_db $out_db
puts "spares: [expr {[clock seconds] - $start}] s"
