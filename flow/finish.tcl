source flow/setup.tcl

if {$in_db eq ""} {
  set in_db $build_dir/7_eco.odb
}
read_db $in_db

set block [ord::get_db_block]
set start [clock seconds]

# fill
# Decap cells are left out, because they break M1.b next to routed Metal1.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# The supply rules are set again, because a database read back from DEF has none.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

if {$out_db eq ""} {
  set out_db $build_dir/final.odb
}
set final_def [file rootname $out_db].def
set final_gds [file rootname $out_db].gds
write_db $out_db
write_def $final_def

# layout
# KLayout reads the LEF files named in the .lyt from the DEF's folder, and a via whose
# LEF it cannot find is dropped with a warning only. The .lyt is written beside the DEF
# with paths relative to it, and the vias are counted on both sides afterwards.
set def_dir [file dirname [file normalize $final_def]]
set tech_file $def_dir/klayout.lyt
set template [open $platform_dir/sg13g2.lyt]
set tech [read $template]
close $template
set lef_entries {}
foreach lef $lef_files {
  set parts [file split [file normalize $lef]]
  set base [file split $def_dir]
  set common 0
  while {$common < [llength $base] && [lindex $parts $common] eq [lindex $base $common]} {
    incr common
  }
  set relative [concat [lrepeat [expr {[llength $base] - $common}] ..] [lrange $parts $common end]]
  append lef_entries "<lef-files>[file join {*}$relative]</lef-files>"
}
regsub {<lef-files>.*?</lef-files>} $tech $lef_entries tech
regsub {<map-file>.*?</map-file>} $tech "<map-file>$platform_dir/sg13g2.map</map-file>" tech
set channel [open $tech_file w]
puts -nonewline $channel $tech
close $channel

# The SRAM's layout leaves some bit-cell views empty on purpose.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set gds_files [list \
  $kit_dir/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $sram_dir/gds/$sram_name.gds]
exec klayout -zz -rd design_name=$design_name -rd in_def=$final_def \
  -rd in_files=[join $gds_files] -rd seal_file= -rd layer_map= -rd out_file=$final_gds \
  -rd tech_file=$tech_file -rm $::env(FLOW_HOME)/util/def2stream.py \
  >@ stdout 2>@ stderr

# via count
# Every via that the DEF places must come out as an instance of its via cell in the GDS.
set counts [exec $::env(PYTHON_EXE) -c {
import re
import sys
import klayout.db
placed = 0
routing = False
for line in open(sys.argv[1]):
    if re.match(r"(SPECIAL)?NETS \d+", line):
        routing = True
    elif line.startswith(("END NETS", "END SPECIALNETS")):
        routing = False
    elif routing:
        names = re.findall(r"\)\s+([A-Za-z_][^\s();]*)", line)
        placed += sum(1 for name in names if name not in ("NEW", "RECT", "MASK", "VIRTUAL"))
layout = klayout.db.Layout()
layout.read(sys.argv[2])
top = layout.cell(sys.argv[3])
streamed = sum(1 for inst in top.each_inst() if inst.cell.name.startswith("VIA_"))
print(placed, streamed)
} $final_def $final_gds $design_name]
lassign $counts def_vias gds_vias
puts "finish: $def_vias vias in the DEF, $gds_vias via instances in the GDS"
if {$gds_vias != $def_vias} {
  error "finish: $final_gds has $gds_vias vias where $final_def places $def_vias"
}
puts "finish: [expr {[clock seconds] - $start}] s"
