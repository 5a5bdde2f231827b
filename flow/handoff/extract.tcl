source flow/handoff/setup.tcl
read_db $handoff_db

# One extraction with the kit's rules and cut resistances, as sign-off runs it. The slow and
# fast views differ from the typical one only in their capacitance unit, which is how
# sign-off spreads these nominal rules over the corners.
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

set raw $work_dir/extracted.spef
write_spef $raw
set channel [open $raw]
set text [read $channel]
close $channel

foreach corner $corners {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $cap_scale($corner) PF" scaled]} {
    error "extract: $raw has no capacitance unit of 1 PF"
  }
  set channel [open $handoff_dir/${design_name}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
}
file delete $raw
