# Removal and recovery checks of the shift mode on a written database, for the ECO stage.
# The ECO times the func constraints, in which the reset pin's paths into the reset
# synchronizers are crossings without a hold or removal check. In shift, test_mode bypasses
# the synchronizers and rst_n is timed against the test clock like any data input, so its
# removal checks can only be seen with the shift constraints, which cannot be loaded beside the
# func ones in one session. IN_DB names the database, EXTRACT_PREFIX its SPEF files'
# common part, and SHIFT_REMOVAL_OUT the file that gets one line per endpoint whose removal
# slack at either corner is under SHIFT_REMOVAL_MARGIN ns: the pin, the corner and the slack.
source flow/setup.tcl
read_db $in_db
set ::clock_tree_built 1
read_constraints $sdc_shift
sta::set_recovery_removal_checks_enabled 1
set prefix [env_or EXTRACT_PREFIX [file rootname $in_db]]
foreach corner {slow fast} {
  read_spef -corner $corner ${prefix}_$corner.spef
}
set margin [env_or SHIFT_REMOVAL_MARGIN 0.05]
set lines {}
set checked 0
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $margin] {
    set pin [$path pin]
    set end [get_full_name $pin]
    incr checked
    # only the asynchronous pins; scan-path hold is repaired in the ECO under scan_en = 1
    if {[sta::pin_property $pin is_register_clock] || ![regexp {/RESET_B$|/SET_B$} $end]} {
      continue
    }
    lappend lines [format "%s %s %.4f" $end $corner [$path slack]]
  }
}
set channel [open $::env(SHIFT_REMOVAL_OUT) w]
puts $channel [join $lines \n]
close $channel
puts "shift_removal: $checked endpoints under [format %.3f $margin] ns, [llength $lines] removal or recovery pins"
