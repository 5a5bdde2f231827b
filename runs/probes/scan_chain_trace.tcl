# Chain table traced from a database: from each scan_in port through buffers and delay cells to
# the scan input (SCD) of the next flop, and on from its Q, to scan_out. Written in the format of
# flow/scan_stitch.tcl, for a build folder whose table was overwritten.
#   IN_DB=DATABASE CHAINS_OUT=FILE openroad -exit -no_init -no_splash runs/probes/scan_chain_trace.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# scan inputs and scan_out ports reached from a net through buffers alone
proc scan_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {[is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_loads $output]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

set domains {core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk \
  lane0_clk lane1_clk lane2_clk lane3_clk ring_clk}
set out [open $::env(CHAINS_OUT) w]
puts $out "# chain domain instance, in shift order from scan_in to scan_out, names as in the netlist"
for {set chain 0} {$chain < 13} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $chain: [llength $loads] scan loads after $count flops"
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        error "scan chain $chain ends at [$object getName]"
      }
      break
    }
    puts $out "$chain [lindex $domains $chain] [string map {\\ {}} [$object getName]]"
    incr count
    set net [[$object findITerm Q] getNet]
  }
  puts "scan chain $chain: $count flops"
}
close $out
