# Antenna diodes placed beside the gate itself. repair_antennas legalizes its diode near the
# wire's end, which may lie on another piece of the net than the gate that breaks the rule: in
# run Q1 the last violation (hold20416/A on g_lane[3].element_write_data[52], Metal2 ratio 291
# against 200) kept it after three rounds with three diodes 42 to 53 um below the gate.

# The pins marked VIOLATED in a check_antennas report, as "instance/pin" names.
proc antenna_violating_pins {report} {
  set channel [open $report]
  set pins {}
  set pin ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> name]} {
      set pin $name
    } elseif {[string match {*(VIOLATED)*} $line]} {
      if {$pin eq ""} {
        close $channel
        error "antenna_diodes: VIOLATED before any Pin line in $report"
      }
      lappend pins $pin
    }
  }
  close $channel
  return [lsort -unique $pins]
}

# One diode for each pin, set on the gate's own instance and legalized beside it; the other
# cells are locked during legalization so that only the diodes move. Returns the number placed
# and fails if a diode lands more than max_um from its gate.
proc place_gate_diodes {block pins round {max_um 10.0}} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "antenna_diodes: no sg13g2_antennanp in the libraries"
  }
  set placed {}
  global_route -start_incremental
  set k 0
  foreach pin $pins {
    set cut [string last / $pin]
    set inst_name [string range $pin 0 [expr {$cut - 1}]]
    set term_name [string range $pin [expr {$cut + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "antenna_diodes: no instance $inst_name"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "antenna_diodes: no connected pin $pin"
    }
    set diode [odb::dbInst_create $block $master gate_diode_${round}_$k]
    incr k
    lassign [$inst getLocation] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      $group addInst $diode
    }
    lappend placed [list $diode $inst $pin]
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match gate_diode_${round}_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  foreach entry $placed {
    lassign $entry diode inst pin
    lassign [$diode getLocation] dx dy
    lassign [$inst getLocation] ix iy
    set distance [expr {hypot($dx - $ix, $dy - $iy) / 1000.0}]
    puts [format "antenna diode: %s beside %s, %.2f um from its gate" [$diode getName] $pin $distance]
    if {$distance > $max_um} {
      error "antenna_diodes: [$diode getName] landed $distance um from $pin"
    }
  }
  return [llength $placed]
}
