source flow/setup.tcl
# Eight threads, fixed, so that a run repeats exactly.
set_thread_count 8

if {$in_db eq ""} {
  set in_db build/ilama_evb/final.odb
}
if {$out_db eq ""} {
  set out_db $build_dir/7_eco.odb
}
set start_spef [env_or START_SPEF build/ilama_evb/7_eco]
set start_chains [env_or START_CHAINS build/ilama_evb/reports/scan_chains.txt]
set patch_dir [env_or PATCH_DIR $build_dir/patch]
read_db $in_db
source $rc_script

# Release 1.0's extraction of the start is read ahead of the constraints, because these take
# the port budgets from the clock arrivals.
foreach corner {slow fast} {
  read_spef -corner $corner ${start_spef}_$corner.spef
}
set ::clock_tree_built 1
read_constraints $sdc_func

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set start [clock seconds]
set_routing_resources $block
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
source flow/lane_groups.tcl
set congestion_report $report_dir/7_eco_congestion.rpt

# Files that appear in the working folder: release 1.0's ECO stage left one there with a
# control character in its name, so each routing call is followed by a look for new files.
set known_files [glob -nocomplain -directory [pwd] -tails *]
proc stray_files {step} {
  set found {}
  foreach name [glob -nocomplain -directory [pwd] -tails *] {
    if {$name ni $::known_files} {
      lappend found $name
      lappend ::known_files $name
    }
  }
  if {[llength $found]} {
    set shown [lmap name $found {string map {\n \\n \r \\r \t \\t} $name}]
    lappend ::stray "$step wrote [join $shown {, }] in [pwd]"
    puts "eco: $step wrote [join $shown {, }] in [pwd]"
  }
}
set stray {}

proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set net [[[find_inst $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: $name/$pin is on no net"
  }
  return $net
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc violations {stage} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s %s: setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $stage $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
  tee -quiet -variable limits {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  lappend lines "$stage: [regexp -all {\(VIOLATED\)} $limits] pins over a slew, capacitance or fanout limit"
  puts [join $lines \n]
  return $lines
}

# Extraction runs in a process of its own on the written database, because extraction in
# this session drops the router's patches from the database in memory.
proc extract_written {db prefix} {
  set env_list [list IN_DB=$db EXTRACT_PREFIX=$prefix]
  exec env {*}$env_list openroad -exit -no_init -no_splash flow/extract.tcl >@ stdout 2>@ stderr
  foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

proc open_nets {spef list_file} {
  set status [catch {exec python3 flow/spef_opens.py $spef --out $list_file 2>@ stderr} message options]
  if {$status} {
    set code [lindex [dict get $options -errorcode] end]
    if {[lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" || $code != 1} {
      error "eco: the open-net check could not read $spef: $message"
    }
  }
  set channel [open $list_file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $names {}]
}

proc read_lines {path} {
  set channel [open $path]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  return [lsearch -all -inline -not -exact $lines {}]
}

# Shift-mode checks and the core clock skew, each from a process of its own on the written
# database: the removal check of release 1.0's ECO stage, the worst shift hold slack, and
# the project's clock check, whose report is kept per round.
proc shift_removals {db prefix list_file} {
  set env_list [list IN_DB=$db EXTRACT_PREFIX=$prefix SHIFT_REMOVAL_OUT=$list_file]
  exec env {*}$env_list openroad -exit -no_init -no_splash flow/shift_removal.tcl >@ stdout 2>@ stderr
  return [read_lines $list_file]
}

proc shift_hold {db prefix list_file} {
  set env_list [list IN_DB=$db EXTRACT_PREFIX=$prefix SHIFT_HOLD_OUT=$list_file]
  exec env {*}$env_list openroad -exit -no_init -no_splash eco/busy_release/shift_hold.tcl >@ stdout 2>@ stderr
  set slacks {}
  foreach line [read_lines $list_file] {
    lassign $line corner slack endpoint
    dict set slacks $corner [list $slack $endpoint]
  }
  return $slacks
}

proc core_skew {db folder} {
  file mkdir $folder
  set env_list [list IN_DB=$db REPORT_DIR=$folder]
  # the check stops with an error when a tree misses its limit, and its report still stands
  catch {exec env {*}$env_list openroad -exit -no_init -no_splash scripts/check_clocks.tcl >@ stdout 2>@ stderr}
  set skew {}
  foreach line [read_lines $folder/check_clocks.txt] {
    if {[regexp {^core_clk\s+slow\s+\d+\s+\S+\s+\S+\s+\S+\s+(\S+)\s+(\S+)} $line -> insertion value]} {
      set skew $value
    }
  }
  if {$skew eq ""} {
    error "eco: no core_clk line at slow in $folder/check_clocks.txt"
  }
  file delete -force $folder/check_clocks
  return $skew
}

proc delay_removal_pins {block round removals} {
  set slacks {}
  set pins {}
  foreach line $removals {
    lassign $line name corner slack
    set net [get_full_name [get_nets -of_objects [get_pins $name]]]
    if {![dict exists $slacks $net] || $slack < [dict get $slacks $net]} {
      dict set slacks $net $slack
    }
    if {![dict exists $pins $net] || [lsearch -exact [dict get $pins $net] $name] < 0} {
      dict lappend pins $net $name
    }
  }
  set count 0
  dict for {net names} $pins {
    set slack [dict get $slacks $net]
    set cell [expr {$slack < -0.1 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
    incr count
    set box [[$block findInst [file dirname [lindex $names 0]]] getBBox]
    set location [list [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}]]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $names] -location $location \
      -buffer_name busy_release_removal_delay_${round}_$count -net_name busy_release_removal_net_${round}_$count
    puts "eco: $cell before [join $names {, }] (shift removal slack $slack ns)"
  }
}

proc negative {removals} {
  set found {}
  foreach line $removals {
    if {[lindex $line 2] < 0} {
      lappend found $line
    }
  }
  return $found
}

proc timing_needed {summary} {
  foreach corner {slow fast} {
    if {[worst_slack -max -scene $corner] < 0 || [worst_slack -min -scene $corner] < 0} {
      return 1
    }
  }
  return [expr {![string match "*: 0 pins*" [lindex $summary end]]}]
}

proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc instance_masters {block} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalization of the cells that are new since $masters, with every other cell LOCKED through
# it and PLACED again after it. A start cell that repair resized keeps its place and
# orientation, and goes back to its old size where the new one overlaps a neighbour or leaves
# the core: in run B the legalizer moved 22 resized start cells by up to 19 um. A resized cell
# of an earlier round of the ECO may move: run E kept 30 such cells at size 1 in round 2.
proc legalize_changed {block masters} {
  set core [$block getCoreArea]
  set changed {}
  set moving {}
  set reverted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      lappend changed $inst
      continue
    }
    set old_master [dict get $masters $name]
    if {$old_master eq [[$inst getMaster] getName]} {
      continue
    }
    # a cell of an earlier round is the ECO's own, and may move
    if {![dict exists $::start_masters $name]} {
      lappend changed $inst
      dict set moving $name 1
      continue
    }
    set box [$inst getBBox]
    set clear [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]}]
    foreach other [$block getInsts] {
      if {!$clear} {
        break
      }
      set other_box [$other getBBox]
      if {$other ne $inst && [dict exists $masters [$other getName]]
          && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
          && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
        set clear 0
      }
    }
    if {$clear} {
      lappend changed $inst
    } else {
      puts "eco: $name kept at $old_master, because [[$inst getMaster] getName] has no room in its place"
      $inst swapMaster [$::db findMaster $old_master]
      incr reverted
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]]
        && ![dict exists $moving [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_lane_groups $block
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [list $changed $reverted]
}

proc touched_nets {block pins_before changed} {
  set touched {}
  set pins_after [net_pins $block]
  dict for {name names} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $names} {
      dict set touched $name 1
    }
  }
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  return [dict keys $touched]
}

# True when inst, resized in place, overlaps no other cell of $masters and stays in the core.
proc has_room {block inst masters} {
  set core [$block getCoreArea]
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    return 0
  }
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {$other ne $inst && [dict exists $masters [$other getName]]
        && [$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]
        && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
      return 0
    }
  }
  return 1
}

# Start cells that repair resized where the new size has no room go back to their old size,
# and where such a cell drives a net longer than 40 um, a buffer in a free site beside it
# drives the net instead. In runs C to F repair upsized such drivers, which then went back to
# size 1: _50326_ (an a21oi_1 with 50 to 67 fF of wire on the ring read path) in every round.
proc buffer_without_room {block round masters} {
  set drivers {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || ![dict exists $::start_masters $name]} {
      continue
    }
    set old_master [dict get $masters $name]
    if {$old_master eq [[$inst getMaster] getName] || [has_room $block $inst $masters]} {
      continue
    }
    puts "eco: $name kept at $old_master, because [[$inst getMaster] getName] has no room in its place"
    $inst swapMaster [$::db findMaster $old_master]
    lappend drivers $inst
  }
  set count 0
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 2} {
        continue
      }
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        lassign [location [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
      set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}]
      if {$length <= 40} {
        continue
      }
      incr count
      lassign [location $inst] x y
      insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] \
        -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
        -buffer_name busy_release_drive_${round}_$count -net_name busy_release_drive_net_${round}_$count
      puts [format "eco: sg13g2_buf_4 drives %s for %s (%s, %.0f um)" [$net getName] [$inst getName] \
        [[$inst getMaster] getName] $length]
    }
  }
  return [list [llength $drivers] $count]
}

# timing repair, as in release 1.0's ECO stage, with buffers where start cells cannot grow
proc repair_round {block round removals} {
  set masters [instance_masters $block]
  set pins_before [net_pins $block]

  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -repair_tns 100 -skip_buffer_removal
  lassign [buffer_without_room $block $round $masters] kept buffered
  puts "eco round $round: $kept start cells kept at their size, $buffered of them buffered"
  if {$buffered} {
    repair_timing -setup -repair_tns 100 -skip_buffer_removal
  }
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin 0.05
  set_case_analysis 0 [get_ports scan_en]
  delay_removal_pins $block $round $removals

  lassign [legalize_changed $block $masters] changed reverted
  puts "eco round $round: [llength $changed] cells added or resized, $reverted resized back for lack of room"
  return [touched_nets $block $pins_before $changed]
}

proc marker_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

# Taps: an occupancy or request address net whose driver is a size-1 cell, or whose slack in
# the start is under 1.0 ns, reaches the patch through a buffer placed at its driver, so that
# the patch's wires load no path of release 1.0. In run D the comparators read such nets
# directly: an inv_1 of lane 3 then drove 155 fF and the element index behind it missed by
# 0.152 ns. The request address flops start 1.0's read path, which had 0.089 ns left.
# An occupancy tap drives the wire to the comparator, up to 300 um (lane 3), so it is a buf_4;
# a request address tap stands 100 um or less from its decode. Run F used buf_2 for both, and
# the tap of lane 2's bit 7 took 0.32 ns.
set tap_masters {occupancy sg13g2_buf_4 request_addr sg13g2_buf_2}
set tap_anchors {}
proc tap_needed {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # the database's names already carry the escapes that STA reads
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_max]
      return [list [expr {[regexp {_1$} $master] || $slack < 1.0}] $inst $master $slack]
    }
  }
  error "eco: net [$net getName] has no driver"
}

# A load of an occupancy net belongs to 1.0's busy comparator when every register that its
# output reaches through logic is u_busy_monitor.busy; the occupancy adders also reach other
# registers. 1.0 placed its comparators apart from the adders (lanes 0 and 1 at x 810 to
# 870 um, lanes 2 and 3 at 1,800 to 1,870 um, the top bits near 1,120 and 1,550 um), so the
# patch's comparators are pulled to the same places, and the taps carry the bits there.
proc busy_comparator_load {inst} {
  set seen {}
  set queue [list $inst]
  set steps 0
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[incr steps] > 400} {
      return 0
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set name [$next getName]
        if {[dict exists $seen $name]} {
          continue
        }
        dict set seen $name 1
        if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
          if {$name ne "u_busy_monitor.busy"} {
            return 0
          }
          continue
        }
        lappend queue $next
      }
    }
  }
  return 1
}

# Folds: the patch's busy_force and read_force join 1.0's logic at early inputs of the gates
# that give 1.0's next states, so that no gate is added on 1.0's late paths. Each entry is
# a pin of the start, what is put in front of it, and the start master that the entry was
# written for. 'and_not' is an sg13g2_nor2b_1 (pin AND NOT force), 'or' an sg13g2_or2_1 (pin
# OR force). Each entry drives the gate's output, or the single load that it feeds, to the
# value that makes the register's next state 1 whenever the force is 1, and leaves it as it
# is otherwise; every net between a gated pin and the register's D pin has one load. The
# pins are those with the most slack in release 1.0 (final database, slow corner, slack in
# ns): where a gate's late input stands alone in its term, the term's driver is forced.
#   read_data[0]  a22oi _50268_: A1 (7.296); B2 from and4 _50267_, forced 0 at C (1.032)
#   read_data[1]  a22oi _50288_: A1 (7.316), B1 (1.292)
#   read_data[2]  a22oi _50304_: A1 (7.296); B1 from nor4 _50298_, forced 0 at A (5.590)
#   read_data[3]  a22oi _50320_: A1 (7.315); B1 from nor4 _50314_, forced 0 at A (5.802)
#   read_data[4]  nor2b _50336_: A from nor2 _50334_, forced 0 at A (7.305); B_N from nand4
#                 _50335_, forced 1 at A (5.977)
#   read_data[5]  mux2 _50351_: A0 (7.323); A1 from nand3 _50350_, forced 1 at B (1.013)
#   read_data[6]  inv _50366_ of o21ai _50365_, forced 0: A1 (7.190); B1 from nand3 _50364_,
#                 forced 1 at A (0.568)
#   read_data[7]  a22oi _50380_: A1 (7.299); B2 from nor4 _50379_, forced 0 at B (1.803)
#   read_data[8]  a22oi _50394_: A1 (7.262); B2 from nor4 _50393_, forced 0 at A (1.040)
#   busy          or4 _59137_: B (1.192)
set folds {
  read_force_0 _50268_ A1 and_not sg13g2_a22oi_1
  read_force_0 _50267_ C  and_not sg13g2_and4_1
  read_force_1 _50288_ A1 and_not sg13g2_a22oi_1
  read_force_1 _50288_ B1 and_not sg13g2_a22oi_1
  read_force_2 _50304_ A1 and_not sg13g2_a22oi_1
  read_force_2 _50298_ A  or      sg13g2_nor4_1
  read_force_3 _50320_ A1 and_not sg13g2_a22oi_1
  read_force_3 _50314_ A  or      sg13g2_nor4_1
  read_force_4 _50334_ A  or      sg13g2_nor2_1
  read_force_4 _50335_ A  and_not sg13g2_nand4_1
  read_force_5 _50351_ A0 or      sg13g2_mux2_1
  read_force_5 _50350_ B  and_not sg13g2_nand3_1
  read_force_6 _50365_ A1 or      sg13g2_o21ai_1
  read_force_6 _50364_ A  and_not sg13g2_nand3_1
  read_force_7 _50380_ A1 and_not sg13g2_a22oi_1
  read_force_7 _50379_ B  or      sg13g2_nor4_1
  read_force_8 _50394_ A1 and_not sg13g2_a22oi_1
  read_force_8 _50393_ A  or      sg13g2_nor4_1
  busy_force   _59137_ B  or      sg13g2_or4_1
}

proc fold_pin {block index port net inst_name pin op master_name} {
  set inst [find_inst $inst_name]
  set master [[$inst getMaster] getName]
  if {$master ne $master_name} {
    error "eco: fold $inst_name/$pin was written for $master_name, the start has $master"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old eq "NULL"} {
    error "eco: fold $inst_name/$pin is on no net"
  }
  set gate_master [$::db findMaster [expr {$op eq "or" ? "sg13g2_or2_1" : "sg13g2_nor2b_1"}]]
  set gate [odb::dbInst_create $block $gate_master busy_release_fold_$index]
  set joined [odb::dbNet_create $block busy_release_fold_net_$index]
  $iterm disconnect
  $iterm connect $joined
  if {$op eq "or"} {
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect $net
    [$gate findITerm X] connect $joined
  } else {
    [$gate findITerm B_N] connect $old
    [$gate findITerm A] connect $net
    [$gate findITerm Y] connect $joined
  }
  lassign [location $inst] x y
  $gate setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
  $gate setPlacementStatus PLACED
  puts "eco: [$gate_master getName] busy_release_fold_$index before $inst_name/$pin ($master), from $port"
  return $gate
}

# The patch: its flops, named as synthesis names them, and the mapped gates of
# eco/busy_release/patch.sv, joined to the nets that find_cut.py found.
proc build_patch {block} {
  set cut {}
  set taps {}
  foreach line [read_lines $::patch_dir/cut.txt] {
    if {[string match #* $line]} {
      continue
    }
    lassign $line port kind name polarity
    if {$kind eq "net"} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "eco: the cut names net $name, which is not in the database"
      }
    } else {
      set net [pin_net [file dirname $name] [file tail $name]]
    }
    if {[regexp {^(occupancy|request_addr)_} $port]} {
      lassign [tap_needed $net] needed driver master slack
      if {$needed} {
        set tap_master [$::db findMaster [dict get $::tap_masters [regsub {_\d+(_\d+)?$} $port {}]]]
        set tap [odb::dbInst_create $block $tap_master busy_release_tap_$port]
        set tapped [odb::dbNet_create $block busy_release_tap_net_$port]
        [$tap findITerm A] connect $net
        [$tap findITerm X] connect $tapped
        lassign [location $driver] x y
        $tap setLocation [expr {$x - [$tap_master getWidth] / 2}] [expr {$y - [$tap_master getHeight] / 2}]
        $tap setPlacementStatus PLACED
        set points {}
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[$iterm isInputSignal] && $load ne $tap && [busy_comparator_load $load]} {
            lappend points [location $load]
          }
        }
        if {[llength $points]} {
          dict set ::tap_anchors [$tapped getName] $points
        }
        puts [format "eco: %s taps %s beside its driver %s (%s, slack %.3f ns), %d loads of 1.0's comparator" \
          [$tap getName] [$net getName] [$driver getName] $master $slack [llength $points]]
        lappend taps $tap
        set net $tapped
      }
    }
    dict set cut $port $net
  }
  source $::patch_dir/patch_cells.tcl

  # flops: the clock, reset and scan enable of a neighbour in the same reset domain, until
  # the clock and scan enable are taken from the nearest flop once placed
  set flop_master [$::db findMaster sg13g2_sdfrbpq_1]
  set flops {}
  set ports $cut
  foreach {name neighbour q_port d_port} [concat \
      [concat {*}[lmap lane {0 1 2 3} {list u_busy_monitor.over\[$lane\] u_busy_monitor.busy over_$lane over_next_$lane}]] \
      [concat {*}[lmap bit {0 1 2 3 4 5 6 7 8} {list u_config_regs.busy_release\[$bit\] u_config_regs.busy_limit\[$bit\] busy_release_q_$bit busy_release_d_$bit}]]] {
    set inst [odb::dbInst_create $block $flop_master [escaped $name]]
    set other [find_inst $neighbour]
    foreach pin {CLK RESET_B SCE} {
      [$inst findITerm $pin] connect [[$other findITerm $pin] getNet]
    }
    set q_net [odb::dbNet_create $block busy_release_eco_$q_port]
    set d_net [odb::dbNet_create $block busy_release_eco_$d_port]
    [$inst findITerm Q] connect $q_net
    [$inst findITerm D] connect $d_net
    # each flop shifts its own output until it is stitched into a chain
    [$inst findITerm SCD] connect $q_net
    odb::dbStringProperty_create $inst scan_domain core_clk
    dict set ports $q_port $q_net
    dict set ports $d_port $d_net
    lappend flops $inst
  }

  # the forces, joined to 1.0's logic at the fold pins
  foreach port [concat busy_force [lmap bit {0 1 2 3 4 5 6 7 8} {list read_force_$bit}]] {
    dict set ports $port [odb::dbNet_create $block busy_release_eco_$port]
  }

  foreach port $patch_ports {
    if {![dict exists $ports $port]} {
      error "eco: patch port $port has no net"
    }
  }
  set gates {}
  set internal {}
  set index 0
  foreach cell $patch_cells {
    lassign $cell master_name pins
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master busy_release_eco_[incr index]]
    foreach {pin port} $pins {
      if {[dict exists $ports $port]} {
        set net [dict get $ports $port]
      } else {
        if {![dict exists $internal $port]} {
          dict set internal $port [odb::dbNet_create $block busy_release_eco_$port]
        }
        set net [dict get $internal $port]
      }
      [$inst findITerm $pin] connect $net
    }
    lappend gates $inst
  }

  set fold_gates {}
  set index 0
  foreach {port inst_name pin op master} $::folds {
    lappend fold_gates [fold_pin $block [incr index] $port [dict get $ports $port] $inst_name $pin $op $master]
  }
  set early {}
  dict for {port net} $ports {
    if {[regexp {^(busy_limit_|busy_release_q_|lane_enable_|request_|access_valid|over_\d+$)} $port]} {
      dict set early [$net getName] 1
    }
  }
  return [list $flops $gates $taps $fold_gates $early]
}

# Initial places: each new cell at the mean of the nets it joins, a net standing at the mean
# of its start cells' pins (at its driver when it has more than eight) and of the new cells
# on it, repeated until the places settle. A tapped occupancy net stands at its loads in 1.0's
# busy comparator, not at its tap. Clock, reset and scan nets do not pull, and the
# nets in early, which arrive 3 ns or more ahead of the occupancy, pull a tenth as much, so
# that the comparators stand at the late occupancy bits and their registers travel (run D
# placed them halfway between the lanes and the configuration registers).
proc initial_places {block cells early} {
  set new {}
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set anchors {}
  set members {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL} || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
        continue
      }
      set name [$net getName]
      dict lappend members $name [$inst getName]
      if {[dict exists $anchors $name]} {
        continue
      }
      if {[dict exists $::tap_anchors $name]} {
        dict set anchors $name [dict get $::tap_anchors $name]
        continue
      }
      set points {}
      set driver {}
      foreach other [$net getITerms] {
        if {[dict exists $new [[$other getInst] getName]]} {
          continue
        }
        lappend points [location [$other getInst]]
        if {[$other isOutputSignal]} {
          set driver [location [$other getInst]]
        }
      }
      if {[llength $points] > 8 && $driver ne ""} {
        set points [list $driver]
      }
      dict set anchors $name $points
    }
  }
  set places {}
  set all_points [concat {*}[dict values $anchors]]
  set centre [list [expr {[tcl::mathop::+ {*}[lmap p $all_points {lindex $p 0}]] / [llength $all_points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $all_points {lindex $p 1}]] / [llength $all_points]}]]
  foreach inst $cells {
    dict set places [$inst getName] $centre
  }
  for {set pass 0} {$pass < 40} {incr pass} {
    set next {}
    foreach inst $cells {
      set name [$inst getName]
      set sums {0.0 0.0}
      set count 0.0
      dict for {net names} $members {
        if {$name ni $names} {
          continue
        }
        set points [dict get $anchors $net]
        foreach other $names {
          if {$other ne $name} {
            lappend points [dict get $places $other]
          }
        }
        if {![llength $points]} {
          continue
        }
        set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / double([llength $points])}]
        set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / double([llength $points])}]
        set weight [expr {[dict exists $early $net] ? 0.1 : 1.0}]
        set sums [list [expr {[lindex $sums 0] + $weight * $x}] [expr {[lindex $sums 1] + $weight * $y}]]
        set count [expr {$count + $weight}]
      }
      dict set next $name [expr {$count > 0 ? [list [expr {[lindex $sums 0] / $count}] [expr {[lindex $sums 1] / $count}]] : [dict get $places $name]}]
    }
    set places $next
  }
  foreach inst $cells {
    lassign [dict get $places [$inst getName]] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $height / 2)}]
    $inst setPlacementStatus PLACED
  }
}

# Scan: each new flop joins a core chain (0 to 7) where the detour is shortest, never between
# a synchronizer's first and second stage, and the updated chain table is written.
proc stitch_flops {block flops chain_file out_file} {
  set chains {}
  set domains {}
  foreach line [read_lines $chain_file] {
    if {[string match #* $line]} {
      continue
    }
    lassign $line chain domain name
    dict lappend chains $chain $name
    dict set domains $chain $domain
  }
  set places {}
  set direct {}
  foreach flop $flops {
    set name [string map {\\ {}} [$flop getName]]
    set best {}
    dict for {chain names} $chains {
      if {$chain > 7 || [dict get $domains $chain] ne "core_clk"} {
        continue
      }
      foreach first [lrange $names 0 end-1] second [lrange $names 1 end] {
        if {[regexp {\.stage1(\[\d+\])?$} $first]} {
          continue
        }
        # a link through a delay cell of release 1.0's shift hold repair is left whole
        if {![dict exists $direct "$first $second"]} {
          dict set direct "$first $second" [expr {[[[find_inst $second] findITerm SCD] getNet]
            eq [[[find_inst $first] findITerm Q] getNet]}]
        }
        if {![dict get $direct "$first $second"]} {
          continue
        }
        foreach member [list $first $second] {
          if {![dict exists $places $member]} {
            dict set places $member [location [find_inst $member]]
          }
        }
        set here [location $flop]
        set cost [expr {[distance [dict get $places $first] $here] + [distance $here [dict get $places $second]]
                        - [distance [dict get $places $first] [dict get $places $second]]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $chain $first $second]
        }
      }
    }
    lassign $best cost chain first second
    set follower [[find_inst $second] findITerm SCD]
    set link [$follower getNet]
    if {$link ne [[[find_inst $first] findITerm Q] getNet]} {
      error "eco: $second does not shift from $first as the chain table says"
    }
    [$flop findITerm SCD] disconnect
    [$flop findITerm SCD] connect $link
    $follower disconnect
    $follower connect [[$flop findITerm Q] getNet]
    set names [dict get $chains $chain]
    set position [lsearch -exact $names $second]
    dict set chains $chain [linsert $names $position $name]
    puts [format "eco: %s joins chain %d between %s and %s, %.1f um longer" $name $chain $first $second \
      [expr {$cost / double($::dbu)}]]
  }
  set channel [open $out_file w]
  puts $channel "# chain domain instance, in shift order from scan_in to scan_out, names as in the netlist"
  foreach chain [lsort -integer [dict keys $chains]] {
    foreach name [dict get $chains $chain] {
      puts $channel "$chain [dict get $domains $chain] $name"
    }
  }
  close $channel
}

# The latest arrival at slow of each core clock net's sinks, from the start's timing.
proc leaf_arrivals {} {
  set latest {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    dict for {key time} [::clock_arrival::edges $vertex $edge max] {
      lassign $key clock corner
      if {$clock ne "core_clk" || $corner ne "slow"} {
        continue
      }
      set net [get_full_name [get_nets -of_objects $pin]]
      if {![dict exists $latest $net] || $time > [dict get $latest $net]} {
        dict set latest $net $time
      }
    }
  }
  return $latest
}

# The clock and scan enable of each new flop come from a start flop of the core tree within
# 40 um, the one on the leaf whose sinks arrive earliest, so that the added load delays no
# sink that sets the skew, and only from a leaf with fewer loads than the fanout limit of 8.
# Run A took the nearest flop's leaf and spent 5 ps of the skew (0.592 to 0.597 ns); run B
# took the earliest leaf and put 12 loads on one leaf buffer.
proc nearest_leaves {block flops latest} {
  set fanout_limit 8
  set sinks {}
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst scan_domain]
    if {$property ne "NULL" && [$property getValue] eq "core_clk" && [$inst findITerm CLK] ne "NULL"
        && [lsearch -exact $flops $inst] < 0} {
      lappend sinks [list [location $inst] $inst]
    }
  }
  set reach [expr {40 * $::dbu}]
  foreach flop $flops {
    set here [location $flop]
    set nearest {}
    set best {}
    foreach sink $sinks {
      set net [[[lindex $sink 1] findITerm CLK] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      set gap [distance $here [lindex $sink 0]]
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap [lindex $sink 1]]
      }
      if {$gap > $reach || ![dict exists $latest [$net getName]]} {
        continue
      }
      set arrival [dict get $latest [$net getName]]
      if {$best eq "" || $arrival < [lindex $best 0]} {
        set best [list $arrival [lindex $sink 1]]
      }
    }
    set other [lindex [expr {$best eq "" ? $nearest : $best}] 1]
    foreach pin {CLK SCE} {
      [$flop findITerm $pin] disconnect
      [$flop findITerm $pin] connect [[$other findITerm $pin] getNet]
    }
    puts [format "eco: %s clocked from %s beside %s" [$flop getName] \
      [[[$other findITerm CLK] getNet] getName] [$other getName]]
  }
}

proc round_line {round started summary opens removals hold skew added removed rerouted} {
  set columns "%-8s %8s %8s %8s %8s %10s %10s %8s %6s %6s %6s %8s %9s %8s"
  set slow [lsearch -inline $summary "$round slow:*"]
  set fast [lsearch -inline $summary "$round fast:*"]
  regexp {setup wns (\S+) .*hold wns (\S+) } $slow -> setup_slow hold_slow
  regexp {setup wns (\S+) .*hold wns (\S+) } $fast -> setup_fast hold_fast
  if {$round eq "round"} {
    return [format $columns round setup_slow setup_fast hold_slow hold_fast shift_hold_slow shift_hold_fast \
      removal opens skew added removed rerouted seconds]
  }
  return [format $columns $round $setup_slow $setup_fast $hold_slow $hold_fast [lindex [dict get $hold slow] 0] \
    [lindex [dict get $hold fast] 0] [llength $removals] [llength $opens] $skew $added $removed \
    [expr {$rerouted eq "" ? "-" : $rerouted}] [expr {$started eq "" ? "-" : [clock seconds] - $started}]]
}

# start
set summary [violations start]
set opens [open_nets ${start_spef}_slow.spef $build_dir/7_eco_start.opens]
lappend summary "start: [llength $opens] open nets"
set removals [shift_removals $in_db $start_spef $build_dir/7_eco_start.shift_removal]
lappend summary "start: [llength $removals] shift removal pins under 0.05 ns"
set hold [shift_hold $in_db $start_spef $build_dir/7_eco_start.shift_hold]
lappend summary "start: shift hold slow [dict get $hold slow], fast [dict get $hold fast]"
set skew [core_skew $in_db $report_dir/7_eco_start]
lappend summary "start: core clock skew $skew ns at slow"
set rounds [list [round_line round {} {} {} {} {} {} {} {} {}]]
lappend rounds [round_line start {} $summary $opens $removals $hold $skew 0 0 {}]
puts [join [lrange $summary end-3 end] \n]
set start_masters [instance_masters $block]
set leaf_latest [leaf_arrivals]

# Rounds of patch or repair and routing. Round 1 builds the patch and routes its nets and
# every net that the last extraction found open; a later round repairs timing when the last
# parasitics show a miss or a shift removal pin, and routes the nets that its edits touched
# and the open ones. Each round ends with an extraction of the written database.
set fill {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set max_rounds [env_or ECO_ROUNDS 3]
set drc_report $report_dir/7_eco_drc.rpt
set round 0
set repaired_on_opens 0
set needed 1
set last $summary
while {$needed} {
  incr round
  if {$round > $max_rounds} {
    write_db $build_dir/7_eco_failed.odb
    error "eco: $max_rounds rounds left [llength $opens] open nets, [llength $removals] shift removal pins or a timing miss"
  }
  set round_start [clock seconds]
  set repaired_on_opens 0
  set masters_before [instance_masters $block]
  global_route -start_incremental -congestion_report_file $congestion_report
  stray_files "round $round: global_route -start_incremental"

  if {$round == 1} {
    set pins_before [net_pins $block]
    lassign [build_patch $block] flops gates taps fold_gates early
    # taps and folds stand at their start cells; the patch is placed around them
    initial_places $block [concat $flops $gates] $early
    # the fill goes back in the finish stage, on the same sites wherever no cell was added
    remove_fillers
    lassign [legalize_changed $block $masters_before] changed reverted
    nearest_leaves $block $flops $leaf_latest
    stitch_flops $block $flops $start_chains $report_dir/scan_chains.txt
    set touched [touched_nets $block $pins_before $changed]
    # the patched logic against the next states of release 1.1, before anything is routed
    write_verilog $::patch_dir/patched.v
    exec python3 eco/busy_release/fold_check.py $::patch_dir/final_start.v $::patch_dir/patched.v \
      --liberty $kit_dir/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib >@ stdout 2>@ stderr
    puts "eco round 1: [llength $flops] flops, [llength $gates] gates, [llength $taps] taps and [llength $fold_gates] fold gates added"
  } else {
    set touched {}
    if {[timing_needed $last] || [llength $removals]} {
      set touched [repair_round $block $round $removals]
      set repaired_on_opens [llength $opens]
    }
  }
  foreach name $opens {
    if {[lsearch -exact $touched $name] < 0} {
      lappend touched $name
    }
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco round $round: [llength $touched] nets routed again, [llength $opens] of them open before"
  global_route -end_incremental -congestion_report_file $congestion_report
  stray_files "round $round: global_route -end_incremental"
  check_placement -verbose
  global_connect

  # A full route would touch every net of the start, so a failed incremental route stops here.
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
    write_db $build_dir/7_eco_failed.odb
    error "eco: incremental detailed route stopped: $message"
  }
  stray_files "round $round: detailed_route"
  foreach antenna_round {1 2 3} {
    if {![check_antennas -report_file $report_dir/7_eco_antennas.txt]} {
      break
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    stray_files "round $round: repair_antennas"
    join_lane_groups $block
    check_placement -verbose
    global_connect
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    stray_files "round $round: detailed_route after antenna repair"
  }

  set markers [marker_count $drc_report]
  set antennas [check_antennas -report_file $report_dir/7_eco_antennas.txt]
  if {$markers || $antennas} {
    write_db $build_dir/7_eco_failed.odb
    error "eco: $markers router violations and $antennas antenna violations remain"
  }

  set added 0
  set removed 0
  set masters_after [instance_masters $block]
  foreach name [dict keys $masters_after] {
    if {![dict exists $masters_before $name]} {
      incr added
    }
  }
  dict for {name master} $masters_before {
    if {![dict exists $masters_after $name] && $master ni $fill} {
      incr removed
    }
  }

  write_db $out_db
  # kept apart, because make deletes the stage's output when a later step fails
  file copy -force $out_db $build_dir/7_eco_last_round.odb
  extract_written $out_db $build_dir/7_eco
  set last [violations "round $round"]
  lappend summary {*}$last
  set opens [open_nets $build_dir/7_eco_slow.spef $build_dir/7_eco_slow.opens]
  lappend summary "round $round: [llength $opens] open nets"
  set removals [shift_removals $out_db $build_dir/7_eco $build_dir/7_eco.shift_removal]
  lappend summary "round $round: [llength $removals] shift removal pins under 0.05 ns"
  set hold [shift_hold $out_db $build_dir/7_eco $build_dir/7_eco.shift_hold]
  lappend summary "round $round: shift hold slow [dict get $hold slow], fast [dict get $hold fast]"
  set skew [core_skew $out_db $report_dir/7_eco_round_$round]
  lappend summary "round $round: core clock skew $skew ns at slow"
  lappend rounds [round_line "round $round" $round_start $summary $opens $removals $hold $skew $added $removed \
    [llength $touched]]
  puts [join [lrange $summary end-3 end] \n]
  puts [lindex $rounds end]

  set needed [expr {[timing_needed $last] || [llength $opens] || [llength [negative $removals]]}]
  # A repair made on parasitics with open nets gets another round, because in run A the
  # incremental route of round 1 left 19 clock nets open and round 2 repaired on them.
  if {$needed && [llength $opens] == 0 && [llength [negative $removals]] == 0 && $round >= 2
      && !$repaired_on_opens} {
    lappend summary "eco: slack or limit miss left after round $round"
    puts [lindex $summary end]
    set needed 0
  }
}
puts "eco: [expr {[clock seconds] - $start}] s"

# cells against the start, fill aside
set masters_end [instance_masters $block]
set added {}
set removed {}
set resized {}
foreach name [lsort [dict keys $masters_end]] {
  if {![dict exists $start_masters $name]} {
    lappend added $name
  } elseif {[dict get $start_masters $name] ne [dict get $masters_end $name]} {
    lappend resized $name
  }
}
foreach name [lsort [dict keys $start_masters]] {
  if {![dict exists $masters_end $name] && [dict get $start_masters $name] ni $fill} {
    lappend removed $name
  }
}

# reports
set report [open $report_dir/7_eco_timing.txt w]
puts $report [join $summary \n]
close $report
set report [open $report_dir/7_eco_rounds.txt w]
puts $report [join $rounds \n]
puts $report ""
puts $report "cells added [llength $added], removed [llength $removed] (fill aside), resized [llength $resized]"
foreach line $stray {
  puts $report "stray file: $line"
}
close $report
set report [open $report_dir/7_eco_cells.txt w]
foreach name $added {
  puts $report "added [dict get $masters_end $name] $name"
}
foreach name $removed {
  puts $report "removed [dict get $start_masters $name] $name"
}
foreach name $resized {
  puts $report "resized [dict get $start_masters $name] [dict get $masters_end $name] $name"
}
close $report
puts [join $rounds \n]
# Run A stopped here with "ambiguous command name r" inside tee after writing its database,
# and make then deleted the database, so the path reports only note a failure.
if {[catch {
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 >> $report_dir/7_eco_timing.txt
  report_checks -path_delay min -scenes fast -group_path_count 5 -fields {slew capacitance fanout} \
    -digits 3 >> $report_dir/7_eco_timing.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_dir/7_eco_timing.txt
} message]} {
  set report [open $report_dir/7_eco_timing.txt a]
  puts $report "eco: the path reports failed: $message"
  close $report
  puts "eco: the path reports failed: $message"
}
