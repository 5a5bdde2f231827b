source flow/setup.tcl

if {$in_db eq "" || $out_db eq ""} {
  error "spare_demo: IN_DB and OUT_DB must both be set"
}
read_db $in_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops of the core domain, for their clock and data nets
# A read-data net would make the spare flop a capture flop far from its macro pin, so data
# nets that touch a macro are passed over.
proc macro_net {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

set core_flops {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst scan_domain]
  if {$property eq "NULL" || [$property getValue] ne "core_clk"} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  if {$clock ne "NULL" && $data ne "NULL" && ![macro_net $data]} {
    lappend core_flops $inst {*}[$inst getLocation]
  }
}
if {![llength $core_flops]} {
  error "spare_demo: no flop of the core domain has its clock and data connected"
}

# the spare group closest to such a flop, unless one is named
set nearest ""
set nearest_distance 0
foreach flop [$block getInsts] {
  if {![regexp {^spare_(\d+)_sdfrbpq$} [$flop getName] -> number]} {
    continue
  }
  if {[info exists ::env(SPARE_GROUP)] && $number ne $::env(SPARE_GROUP)} {
    continue
  }
  lassign [$flop getLocation] flop_x flop_y
  foreach {inst x y} $core_flops {
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $inst
      set nearest_distance $distance
      set group $number
    }
  }
}
if {$nearest eq ""} {
  error "spare_demo: $in_db has no spare flop to use"
}
set flop [$block findInst spare_${group}_sdfrbpq]
set gate [$block findInst spare_${group}_nand2]
if {$gate eq "NULL"} {
  error "spare_demo: spare group $group has no nand2"
}
set clock_net [[$nearest findITerm CLK] getNet]
set data_net [[$nearest findITerm D] getNet]

# metal-only fix: the flop moves to the leaf clock net of the flop beside it and leaves its
# data tie for that flop's data net
foreach {pin net} [list CLK $clock_net D $data_net] {
  set iterm [$flop findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# the flop drives input A of the gate, which is released from do-not-touch for the change only
set output_net [odb::dbNet_create $block spare_${group}_fix]
[$flop findITerm Q] connect $output_net
$gate setDoNotTouch 0
[$gate findITerm A] disconnect
[$gate findITerm A] connect $output_net
$gate setDoNotTouch 1

puts [format "spare_demo: %s clocked from %s, data from %s (beside %s, %.1f um), Q to %s/A" \
  [$flop getName] [$clock_net getName] [$data_net getName] [$nearest getName] \
  [expr {$nearest_distance / double($dbu)}] [$gate getName]]

write_db $out_db
