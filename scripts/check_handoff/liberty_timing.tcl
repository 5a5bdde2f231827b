source flow/handoff/setup.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set library_name ${design_name}_${mode}_$corner
set result $work_dir/liberty_${mode}_${corner}_$view.tsv

# The block is timed once from its netlist and once as the timing model inside a wrapper
# with the same ports. Derates are taken off in both, because the model is written without.
if {$view eq "flat"} {
  foreach liberty $liberty_files($corner) {
    read_liberty $liberty
  }
  read_verilog $handoff_dir/$design_name.v
  link_design $design_name
  read_sdc $work_dir/${mode}_$corner.model.sdc
  read_spef $handoff_dir/${design_name}_$corner.spef
} else {
  read_liberty $handoff_dir/$library_name.lib
  set channel [open $handoff_dir/$design_name.v]
  set netlist [read $channel]
  close $channel
  set ports {}
  set declarations {}
  foreach {line direction range name} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\w+);} $netlist] {
    lappend ports $name
    lappend declarations " $direction $range$name;"
  }
  set wrapper $work_dir/${library_name}_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module ${design_name}_model ([join $ports {, }]);"
  puts $channel [join $declarations \n]
  puts $channel " $design_name block ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
  puts $channel endmodule
  close $channel
  read_verilog $wrapper
  link_design ${design_name}_model
  read_sdc $work_dir/${mode}_$corner.ports.sdc
}
unset_timing_derate
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# worst slack through each port
proc worst {side direction port} {
  set slacks [lmap end [find_timing_paths -$direction $port -path_delay $side \
    -group_path_count 1 -endpoint_path_count 1] { $end slack }]
  if {![llength $slacks]} {
    return none
  }
  return [ns [tcl::mathfunc::min {*}$slacks]]
}

set channel [open $result w]
foreach port [all_inputs] {
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  foreach side {max min} {
    puts $channel [join [list input $side [get_full_name $port] [worst $side from $port]] \t]
  }
}
foreach port [all_outputs] {
  foreach side {max min} {
    puts $channel [join [list output $side [get_full_name $port] [worst $side to $port]] \t]
  }
}
puts $channel end
close $channel
