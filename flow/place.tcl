source flow/setup.tcl

if {$in_db eq ""} {
  set in_db $build_dir/3_pdn.odb
}
read_db $in_db
source $rc_script
read_constraints $sdc_func

set block [ord::get_db_block]
set start [clock seconds]

set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# global placement
# The target density follows the fullest region with three points of room. The regions are
# sized to the same fill, so the placer's filler cells, which gather in the middle of a region,
# take little room and the logic spreads over the whole of it. With 14 points of room in the
# north regions in run P3, the fillers pushed the logic of each to its four corners.
set fullest 0.0
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  set area 0.0
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      set master [$inst getMaster]
      set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
  }
  set fullest [expr {max($fullest, $area / ([$box getDX] * double([$box getDY])))}]
}
set place_density [expr {ceil(($fullest + 0.03) * 100) / 100.0}]
puts [format "place: fullest region %.1f%%, target density %.2f" [expr {100 * $fullest}] $place_density]
# Timing-driven placement left the east regions' logic in their four corners around an empty
# middle even at three points of room (run P4, 10 ns of setup lost in lane 2), where plain
# placement fills every region evenly (run P5). Setup is repaired from the clock-tree stage on.
global_placement -density $place_density

# scan chains, stitched by location
if {[file exists flow/scan_stitch.tcl]} {
  source flow/scan_stitch.tcl
} else {
  puts "place: flow/scan_stitch.tcl not found, scan chains are left unstitched"
}

# tie cells
# The floorplan gives every constant input a tie cell of its own. Loads of one group within
# one 30 um square share a tie cell, up to the library's fanout limit of 8.
proc share_ties {block} {
  set bin [expr {30 * [$block getDbUnitsPerMicron]}]
  set fanout 8
  set before 0
  set after 0
  foreach master_name {sg13g2_tiehi sg13g2_tielo} {
    set master [[ord::get_db] findMaster $master_name]
    set port [expr {$master_name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set loads [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getMaster] ne $master} {
        continue
      }
      incr before
      set net [[$inst findITerm $port] getNet]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm getInst] eq $inst} {
            continue
          }
          lassign [$iterm getAvgXY] ok x y
          set group [[$iterm getInst] getGroup]
          set key [list [expr {$group eq "NULL" ? "" : [$group getName]}] [expr {$x / $bin}] [expr {$y / $bin}]]
          dict lappend loads $key [list $x $y $iterm]
        }
        odb::dbNet_destroy $net
      }
      odb::dbInst_destroy $inst
    }
    dict for {key members} $loads {
      set members [lsort -integer -index 0 $members]
      for {set first 0} {$first < [llength $members]} {incr first $fanout} {
        set chunk [lrange $members $first [expr {$first + $fanout - 1}]]
        set name "tie_${master_name}_$after"
        set tie [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block ${name}_net]
        [$tie findITerm $port] connect $net
        set sum_x 0
        set sum_y 0
        foreach member $chunk {
          lassign $member x y iterm
          $iterm connect $net
          incr sum_x $x
          incr sum_y $y
        }
        $tie setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
        $tie setPlacementStatus PLACED
        if {[lindex $key 0] ne ""} {
          [$block findGroup [lindex $key 0]] addInst $tie
        }
        incr after
      }
    }
  }
  puts "place: $before tie cells shared as $after"
}
share_ties $block

# repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# buffers that serve one lane join its group and stay in its strip
source flow/lane_groups.tcl
join_lane_groups $block
global_connect

# detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose

# stage checks
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set problems {}
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend problems "unplaced instance [$inst getName]"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] on no net"
    }
  }
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend problems "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    lappend problems "macro $name is off the site and row grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend problems "macro $name overlaps [$other getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "supply $net fails check_power_grid: $message"
  }
}
if {[llength $problems]} {
  error "place:\n[join [lsort -unique $problems] \n]"
}

if {$out_db eq ""} {
  set out_db $build_dir/4_place.odb
}
write_db $out_db
puts "place: [expr {[clock seconds] - $start}] s"

# timing at the slow corner
estimate_parasitics -placement
set timing_report $report_dir/4_place_timing.txt
tee -file $timing_report {report_worst_slack -max -digits 3}
tee -file $timing_report -append {report_tns -max -digits 3}
tee -file $timing_report -append {report_worst_slack -min -digits 3}
tee -file $timing_report -append {report_checks -path_delay max -scenes slow -group_path_count 10 \
  -sort_by_slack -format end -digits 3}
tee -file $timing_report -append {report_checks -path_delay max -scenes slow -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3}
tee -file $timing_report -append {report_design_area}
