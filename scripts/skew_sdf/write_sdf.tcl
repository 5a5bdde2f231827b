set corner $::env(SKEW_CORNER)
set out_dir $::env(SKEW_OUT_DIR)
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist

# cell views of the corner
# The SRAM has a fast view at -55 C only, which goes with the cells' -40 C view,
# as in the flow's own timing.
switch $corner {
  slow {
    set cell_view sg13g2_stdcell_slow_1p08V_125C
    set sram_view ${sram_name}_slow_1p08V_125C
  }
  fast {
    set cell_view sg13g2_stdcell_fast_1p32V_m40C
    set sram_view ${sram_name}_fast_1p32V_m55C
  }
  default {
    error "unknown corner $corner"
  }
}

# OpenSTA leaves the reset-to-output arcs out unless asked, and writes them as 0.
set sta_preset_clear_arcs_enabled 1

# One corner is loaded in this session, because write_sdf with several corners loaded
# gives every cell the delays of one of them.
read_liberty $platform_dir/lib/$cell_view.lib
read_liberty $sram_dir/lib/$sram_view.lib
read_db $::env(SKEW_ODB)

# Clocks are propagated, as on every routed database of the flow, so that the flops see the
# slew of their clock tree and not an ideal edge.
set ::clock_tree_built 1
read_sdc $::env(SKEW_SDC)
set_propagated_clock [all_clocks]

# parasitics
set spef $::env(SKEW_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
sta::redirect_file_begin $out_dir/unannotated.txt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end

# plain instance names
# Icarus splits an SDF instance path at every dot, escaped or not, so each instance of the
# flattened hierarchy is renamed in both the netlist and the SDF. The map gives the original
# names.
set block [ord::get_db_block]
set names [open $out_dir/instance_names.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {[^A-Za-z0-9_]} $name]} {
    continue
  }
  set name [string map {\\ {}} $name]
  set plain [regsub -all {[^A-Za-z0-9_]} $name _]
  if {![$inst rename $plain]} {
    error "cannot rename $name to $plain"
  }
  puts $names "$plain $name"
}
close $names

# netlist without the physical cells, and its delays
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach term [$master getMTerms] {
    incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -remove_cells $physical $out_dir/final.v
write_sdf -divider . -digits 4 -no_timestamp $out_dir/$corner.sdf
puts "SDF WRITTEN"
