# names shared by every stage
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design_name [env_or DESIGN_NAME ilama_evb]
set build_dir [env_or BUILD_DIR build/$design_name]
set log_dir [env_or LOG_DIR $build_dir/logs]
set report_dir [env_or REPORT_DIR $build_dir/reports]
set synth_netlist [env_or SYNTH_NETLIST $build_dir/synth.v]
set sdc_func [env_or SDC_FUNC sdc/${design_name}_func.sdc]
set sdc_shift [env_or SDC_SHIFT sdc/${design_name}_shift.sdc]
set scan_chain_file [env_or SCAN_CHAIN_FILE $report_dir/scan_chains.txt]
set platform_dir [env_or PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2]
set kit_dir [env_or KIT_DIR $::env(PDK_ROOT)/ihp-sg13g2]
set thread_count 4

set in_db [env_or IN_DB ""]
set out_db [env_or OUT_DB ""]

file mkdir $log_dir $report_dir
set_thread_count $thread_count

# technology and cells
set sram_name RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_dir $kit_dir/libs.ref/sg13g2_sram

set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/lef/$sram_name.lef]

# cell views as signoff reads them
set liberty_files(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $sram_dir/lib/${sram_name}_slow_1p08V_125C.lib]
set liberty_files(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $sram_dir/lib/${sram_name}_fast_1p32V_m55C.lib]

foreach lef $lef_files {
  read_lef $lef
}

define_corners slow fast
foreach corner {slow fast} {
  foreach liberty $liberty_files($corner) {
    read_liberty -corner $corner $liberty
  }
}

# wire parasitics, to be sourced once the design is loaded
set rc_script $platform_dir/setRC.tcl

# routing resources
# TopMetal2 belongs to the chip. Clock nets keep off Metal2, which pin access crowds. With
# every clock net held to Metal4 and above, the global router was still removing overflow
# after 50 extra iterations, where Metal3 and above finished in two minutes. Run R2, with 0.3
# on Metal2 to Metal5, ended the first detailed-routing iteration with 38,176 markers after
# 49 minutes, so less Metal2 and Metal3 in the global routes moves the long wires up and
# leaves those tracks to pin access. Over the macros only Metal5 runs east to west, between
# the via stacks of the macro grid, and its shorts there were the last markers to clear in run
# R4, so the global routes keep a fifth of it there.
proc set_routing_resources {block} {
  set_routing_layers -signal Metal2-TopMetal1 -clock Metal3-TopMetal1
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.5
  set_global_routing_layer_adjustment Metal4-Metal5 0.15
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set_global_routing_region_adjustment [list [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
        [expr {[$box yMax] / double($dbu)}]] -layer Metal5 -adjustment 0.8
    }
  }
}

# Routed parasitics are taken as sign-off takes them: one extraction with the kit's rules and
# its cut resistances, then the capacitance unit scaled by 1.12 for the slow corner and by
# 0.88 for the fast one. Resistance is the same at both.
proc extract_corners {prefix} {
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef ${prefix}_typ.spef
  set channel [open ${prefix}_typ.spef]
  set text [read $channel]
  close $channel
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "extract: no capacitance unit line in ${prefix}_typ.spef"
    }
    set channel [open ${prefix}_$corner.spef w]
    puts -nonewline $channel $scaled
    close $channel
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# Read a mode's constraints and stop on anything that leaves a path untimed or timed
# falsely: a name that matches nothing, an endpoint without a constraint, an unclocked
# register, a loop, or a path between two clocks that no maximum delay bounds. The
# functional clocks are asynchronous, so such a path would be timed on edges that never
# line up in a fixed way.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  set unmatched [regexp -all -line -inline {^.*(?:not found|matches nothing|no valid objects).*$} $messages]
  if {[llength $unmatched]} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }

  tee -variable findings {check_setup -verbose -unconstrained_endpoints -no_clock \
    -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
  if {[string trim $findings] ne ""} {
    error "check_setup after $sdc:\n$findings"
  }

  # no common period between the clocks is expected here
  suppress_message STA 1010
  set crossings {}
  foreach from [all_clocks] {
    foreach to [all_clocks] {
      if {$from eq $to} {
        continue
      }
      foreach delay {max min} {
        set paths [find_timing_paths -from $from -to $to -path_delay $delay \
          -path_group [list [get_name $to] asynchronous] -group_path_count 20 -endpoint_path_count 1]
        foreach path $paths {
          lappend crossings "[get_name $from] to [get_name $to] ($delay):\
            [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
        }
      }
    }
  }
  unsuppress_message STA 1010
  if {[llength $crossings]} {
    error "$sdc leaves clock crossings without a bound:\n[join $crossings \n]"
  }

  # Repair holds every net to 1.0 ns, 40% of the library's 2.507 ns at the slow corner, so
  # that the reset and enable fanouts are built as buffer trees rather than one long net.
  set_max_transition 1.0 [current_design]
}
