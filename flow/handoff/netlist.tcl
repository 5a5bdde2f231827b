source flow/handoff/setup.tcl
read_db $handoff_db

# Filler cells have no signal pin and are left out of both netlists, as sign-off leaves them out.
set fillers {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]] {
  set signals [lmap term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set term
  }]
  if {![llength $signals]} {
    lappend fillers [$master getName]
  }
}
# by name, because the masters above come in the order of their pointers
set fillers [lsort $fillers]
puts "netlist: [llength $fillers] masters without a signal pin left out: $fillers"

write_verilog -remove_cells $fillers $handoff_dir/$design_name.v
write_verilog -include_pwr_gnd -remove_cells $fillers $handoff_dir/$design_name.pg.v
