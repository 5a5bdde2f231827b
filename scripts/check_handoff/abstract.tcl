source flow/handoff/setup.tcl
set lef $::env(HANDOFF_LEF)
set failures {}

# the abstract beside the kit's technology LEF, read without a warning
read_lef $kit_dir/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
tee -variable messages [list read_lef $lef]
foreach line [split $messages \n] {
  if {[regexp {^\[(WARNING|ERROR)} $line]} {
    lappend failures "reading $lef: $line"
  }
}
set masters [concat {*}[lmap lib [[ord::get_db] getLibs] { $lib getMasters }]]
if {[llength $masters] != 1 || [[lindex $masters 0] getName] ne $design_name} {
  error "abstract: $lef holds [lmap master $masters { $master getName }], not $design_name alone"
}
set master [lindex $masters 0]

# the routed database beside it
set database [odb::dbDatabase_create]
odb::read_db $database $handoff_db
set block [[$database getChip] getBlock]
set die [$block getDieArea]
if {[$master getType] ne "BLOCK" || [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
  lappend failures "the macro is [$master getType], [$master getWidth] by [$master getHeight], where the die is [$die dx] by [$die dy]"
}

# every pin, its kind and each shape
proc shapes {boxes} {
  lsort [lmap box $boxes { list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
}
set compared 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    lappend failures "pin $name of the database is not in the LEF"
    continue
  }
  if {[$mterm getIoType] ne [$bterm getIoType] || [$mterm getSigType] ne [$bterm getSigType]} {
    lappend failures "pin $name: [$mterm getIoType] [$mterm getSigType] in the LEF,\
      [$bterm getIoType] [$bterm getSigType] in the database"
  }
  set expected [shapes [concat {*}[lmap bpin [$bterm getBPins] { $bpin getBoxes }]]]
  set written [shapes [concat {*}[lmap mpin [$mterm getMPins] { $mpin getGeometry }]]]
  if {$written ne $expected} {
    lappend failures "pin $name: shapes [lrange $written 0 1] in the LEF, [lrange $expected 0 1] in the database"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers [lsort -unique [lmap shape $written { lindex $shape 0 }]]
    if {$layers ne "TopMetal1"} {
      lappend failures "supply pin $name has shapes on $layers, not on TopMetal1 alone"
    }
  }
  incr compared
}
if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
  lappend failures "the LEF has [llength [$master getMTerms]] pins, the database [llength [$block getBTerms]]"
}

puts "abstract: $compared pins compared with the database"
foreach failure [lrange $failures 0 39] {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "[llength $failures] failures"
  exit 1
}
