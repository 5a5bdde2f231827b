source flow/handoff/setup.tcl
set failures {}

# the final netlist, linked against the cells' LEF
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $handoff_dir/$design_name.v
link_design $design_name
foreach inst [[ord::get_db_block] getInsts] {
  dict incr linked [[$inst getMaster] getName]
}

# the routed database, with the filler cells that both netlists leave out
set database [odb::dbDatabase_create]
odb::read_db $database $handoff_db
set block [[$database getChip] getBlock]
foreach inst [$block getInsts] {
  dict incr placed [$inst getMaster]
}
set channel [open $work_dir/database.tsv w]
dict for {master count} $placed {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  set kind [expr {$signals ? "cell" : "filler"}]
  puts $channel "[$master getName]\t$count\t$kind"
  set name [$master getName]
  set found [expr {[dict exists $linked $name] ? [dict get $linked $name] : 0}]
  if {$kind eq "cell" && $found != $count} {
    lappend failures "$name: $found in the netlist, $count in the database"
  }
  if {$kind eq "filler" && $found} {
    lappend failures "$name: filler cells in the netlist"
  }
}
close $channel
foreach name [dict keys $linked] {
  if {[$database findMaster $name] eq "NULL"} {
    lappend failures "$name is in the netlist and not in the database"
  }
}
set signal_pins [llength [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set bterm
}]]
set ports [llength [[ord::get_db_block] getBTerms]]
if {$ports != $signal_pins} {
  lappend failures "$ports ports in the netlist, $signal_pins signal pins in the database"
}

set total [tcl::mathop::+ {*}[dict values $linked]]
puts "netlist: $total cells and $ports ports linked, [llength [$block getInsts]] instances in the database"
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  exit 1
}
