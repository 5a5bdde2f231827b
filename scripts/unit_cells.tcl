yosys -import
package require json

set design_name ilama_evb
set out_dir build/units
if {[info exists ::env(OUT_DIR)] && $::env(OUT_DIR) ne ""} {
  set out_dir $::env(OUT_DIR)
}
file mkdir $out_dir
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2
set cell_liberty $kit_dir/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_liberty $kit_dir/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
set rtl_files [exec python3 flow/design_files.py]

# read as in flow/synth.tcl, but keep the hierarchy
# Slang gives every instance its own module (name$path), so each lane's units are counted
# apart and a lane's figures are the sum over its own modules.
read_liberty -lib $cell_liberty
read_liberty -lib $sram_liberty
read_slang --ignore-assertions --keep-hierarchy --top $design_name {*}$rtl_files
hierarchy -check -top $design_name

# generic synthesis
synth -top $design_name -noabc
opt_clean
splitnets

# The flow reads its netlist back from JSON after naming the registers. The round trip is
# kept because it changes the order that abc sees, which moves the logic count by a few
# hundred cells.
set round_json $out_dir/unit_generic.json
write_json $round_json
design -reset
read_json $round_json
opt_clean -purge

# cell mapping, the steps of flow/synth.tcl
dfflibmap -liberty $cell_liberty
opt
abc -D 8510 -liberty $cell_liberty
setundef -zero
hilomap -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
splitnets
opt_clean -purge
insbuf -buf sg13g2_buf_1 A X
check -assert -mapped

set stat_json $out_dir/unit_stat.json
tee -q -o $stat_json stat -json -liberty $cell_liberty -liberty $sram_liberty
tee -o $out_dir/unit_stat.txt stat -liberty $cell_liberty -liberty $sram_liberty

# cell areas from the liberty files
set cell_area {}
foreach liberty [list $cell_liberty $sram_liberty] {
  set stream [open $liberty]
  set cell ""
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.eE+-]+)} $line -> area]} {
      dict set cell_area $cell $area
      set cell ""
    }
  }
  close $stream
}
set scan_delta [expr {[dict get $cell_area sg13g2_sdfrbpq_1] - [dict get $cell_area sg13g2_dfrbpq_1]}]

# units by instance name, in table order
set lane_units {
  u_elastic_buffer "elastic buffer"
  u_aligner        "aligner"
  u_decoder        "decoder"
  u_word_fifo      "word FIFO"
  u_writer         "fragment writer"
  u_slot_table     "slot table"
  u_event_buffer   "event buffer"
}
set core_units {
  u_event_builder  "event builder"
  u_output_stage   "output stage"
  u_config_regs    "config registers"
  u_ring_node      "ring node"
  u_ring_bridge    "ring bridge"
  u_reset          "reset sync"
  u_busy_monitor   "busy monitor"
}
set top_unit "top level"

# A module's path names its unit by the first instance below the top (or below g_lane[k]),
# and a unit's own module is the one with nothing below that instance. The reset
# synchronizers of the lanes are counted with those of the core.
proc unit_of {module} {
  if {$module eq $::design_name} {
    return [list $::top_unit 1]
  }
  set path [lrange [split [lindex [split $module \$] end] .] 1 end]
  if {[string match {g_lane\[*\]} [lindex $path 0]]} {
    set path [lrange $path 1 end]
  }
  set instance [lindex $path 0]
  set own [expr {[llength $path] == 1}]
  if {[string match u_reset* $instance]} {
    return [list "reset sync" $own]
  }
  foreach {name label} [concat $::lane_units $::core_units] {
    if {$instance eq $name} {
      return [list $label $own]
    }
  }
  error "unit_cells: no unit for module $module"
}

set columns {instances flops logic ties macros cells area scan_area}
set totals {}

proc bump {unit column amount} {
  dict set ::totals $unit $column [expr {[dict get $::totals $unit $column] + $amount}]
}

# sums per unit, clock gates and buffers counted as logic
set stream [open $stat_json]
set stat [json::json2dict [read $stream]]
close $stream

dict for {module figures} [dict get $stat modules] {
  set module [string trimleft $module \\]
  lassign [unit_of $module] unit own
  if {![dict exists $totals $unit]} {
    foreach column $columns {
      dict set totals $unit $column 0
    }
  }
  bump $unit instances $own
  dict for {type count} [dict get $figures num_cells_by_type] {
    set type [string trimleft $type \\]
    if {![dict exists $cell_area $type]} {
      continue
    }
    if {$type eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
      set kind macros
    } elseif {[string match sg13g2_tie* $type]} {
      set kind ties
    } elseif {[string match sg13g2_*df* $type]} {
      set kind flops
    } else {
      set kind logic
    }
    bump $unit $kind $count
    bump $unit cells $count
    if {$kind ne "macros"} {
      set area [expr {$count * [dict get $cell_area $type]}]
      bump $unit area $area
      if {$kind eq "flops"} {
        set area [expr {$area + $count * $scan_delta}]
      }
      bump $unit scan_area $area
    }
  }
}

# table
proc row {label figures} {
  set text [format "%-22s" $label]
  foreach column $::columns {
    set value [dict get $figures $column]
    if {[string match *area $column]} {
      append text [format " %12.0f" $value]
    } else {
      append text [format " %9d" $value]
    }
  }
  return $text
}

proc add {sum figures} {
  foreach column $::columns {
    dict set sum $column [expr {[dict get $sum $column] + [dict get $figures $column]}]
  }
  return $sum
}

set empty {}
foreach column $columns {
  dict set empty $column 0
}

set stream [open rtl/ilama_evb_pkg.sv]
regexp {CROSSING_SLOTS\s*=\s*(\d+)} [read $stream] -> slots
close $stream
set rtl_commit [exec git log -1 --format=%h -- rtl]

set lines {}
lappend lines "generated by scripts/unit_cells.tcl, rtl of commit $rtl_commit, CROSSING_SLOTS $slots, hierarchy kept"
lappend lines "area in um2 at the slow corner liberty, standard cells only; scan area has every flop as sg13g2_sdfrbpq_1"
lappend lines [format "%-22s %9s %9s %9s %9s %9s %9s %12s %12s" unit instances flops logic tie macros cells area "scan area"]
set grand $empty
foreach {group units} [list "lane units" $lane_units "core units" $core_units] {
  set sum $empty
  foreach {name label} $units {
    lappend lines [row $label [dict get $totals $label]]
    set sum [add $sum [dict get $totals $label]]
  }
  lappend lines [row "  $group" $sum]
  set grand [add $grand $sum]
}
lappend lines [row $top_unit [dict get $totals $top_unit]]
set grand [add $grand [dict get $totals $top_unit]]
lappend lines [row total $grand]

set table [join $lines \n]
puts $table
set stream [open $out_dir/unit_cells.txt w]
puts $stream $table
close $stream
