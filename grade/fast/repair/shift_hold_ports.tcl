# The output ports whose shift-mode hold slack at the fast corner lies under a margin, on a
# routed database with its extraction. The last stage (grade/fast/repair/eco_fix.tcl) runs this
# in a process of its own, since its own session holds the functional constraints, and puts a
# delay cell ahead of each listed port's buffer. Only the fast corner is loaded, as sign-off
# times one corner a session: with both loaded, the clocks' mean arrivals mix the corners.
#   IN_DB, SDC_SHIFT, EXTRACT_PREFIX (the SPEF files' prefix), SHIFT_PORTS_FILE (the list
#   written), SHIFT_HOLD_MARGIN (ns)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count 4
foreach lef [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
    $sram_dir/lef/$sram_name.lef] {
  read_lef $lef
}
define_corners fast
read_liberty -corner fast $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib
read_db $::env(IN_DB)
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_SHIFT)
read_spef -corner fast $::env(EXTRACT_PREFIX)_fast.spef
set margin $::env(SHIFT_HOLD_MARGIN)
set lines {}
foreach port [get_ports -quiet * -filter "direction == output"] {
  set name [get_full_name $port]
  set paths [find_timing_paths -path_delay min -to $port -group_path_count 1]
  if {![llength $paths]} {
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  if {$slack < $margin} {
    lappend lines [format "%s %.4f" $name $slack]
  }
}
set channel [open $::env(SHIFT_PORTS_FILE) w]
puts $channel [join $lines \n]
close $channel
puts "shift hold ports: [llength $lines] under $margin ns at the fast corner"
foreach line $lines {
  puts "shift hold port: $line"
}
