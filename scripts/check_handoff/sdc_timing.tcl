source flow/handoff/setup.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $handoff_dir/${design_name}_${mode}_$corner.sdc
set result $work_dir/sdc_${mode}_$corner.tsv

# final netlist and parasitics, one corner
foreach liberty $liberty_files($corner) {
  read_liberty $liberty
}
read_verilog $handoff_dir/$design_name.v
link_design $design_name

# A warning while the SDC is read means that it stands on something it does not name.
sta::redirect_string_begin
read_sdc $sdc
set messages [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
read_spef $handoff_dir/${design_name}_$corner.spef

# checks that sign-off times beside setup and hold
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

set channel [open $result w]
foreach warning $warnings {
  puts $channel "warning\t$warning"
}
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    puts $channel [join [list slack $side [$end check_role] [ns [$end slack]] \
      [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]] \t]
  }
  puts $channel "worst\t$side\t[ns [sta::worst_slack_cmd $side]]"
}
puts $channel end
close $channel
