source flow/setup.tcl

read_db $in_db
set block [ord::get_db_block]

# trunk rule off
# The tree stage gives the core tree's trunks double width and spacing on Metal4 and above. In
# this outline the trunks cross the macro row, where the flow leaves two Metal5 tracks a gcell
# over the SRAMs. With the rule, global routing needed 134 extra iterations and its first repair
# round stopped in OpenROAD (run K4, GRT-0183), every overflowing gcell over the SRAMs being on
# one of 14 trunk and branch nets. Without it the route needed 21 and the first round repaired
# to -0.032 ns (probe K5). The rule itself stays defined in the block.
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
if {!$cleared} {
  error "trunk rule: no net of $in_db carries a rule"
}
puts "trunk rule: cleared on $cleared nets"

write_db $out_db
