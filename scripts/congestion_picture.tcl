source flow/setup.tcl
# IN_DB=build/ilama_evb_fast/6_grt.odb PICTURE=congestion.png \
#   xvfb-run -a openroad -no_init -gui -exit scripts/congestion_picture.tcl

set picture [env_or PICTURE ""]
set picture_width [env_or PICTURE_WIDTH 1200]
if {$in_db eq "" || $picture eq ""} {
  error "congestion picture: IN_DB and PICTURE must be set"
}
if {![gui::enabled]} {
  error "congestion picture: openroad must be started with -gui"
}

# the heat map reads the GCell usage that global_route stored in the database, so no reroute here
read_db $in_db
set block [ord::get_db_block]

# congestion data
# The heat map is dumped once before drawing, because a database without global routes
# would otherwise give a picture of the bare layout with no warning beyond the log.
close [file tempfile tile_file [file rootname $picture]_tiles]
if {[catch {gui::dump_heatmap Routing $tile_file} message]} {
  file delete $tile_file
  error "congestion picture: $in_db has no global-route congestion ($message)"
}
set channel [open $tile_file]
gets $channel
set tile_count 0
set used_count 0
while {[gets $channel line] >= 0} {
  incr tile_count
  if {[lindex [split $line ,] 4] > 0} {
    incr used_count
  }
}
close $channel
file delete $tile_file
if {$used_count == 0} {
  error "congestion picture: all $tile_count congestion tiles of $in_db are empty"
}

# display
# Layer shapes are hidden because the power grid stripes would cover the map.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1

# picture
# The viewer has no window size under a virtual display, so the die area is given
# explicitly. save_image only warns when it cannot write, hence the check afterwards.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area {}
foreach corner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
  lappend area [expr {$corner / double($dbu)}]
}
file delete $picture
save_image -area $area -width $picture_width $picture
if {![file exists $picture] || [file size $picture] == 0} {
  error "congestion picture: $picture was not written"
}
puts "congestion picture: $picture, $used_count of $tile_count tiles in use"
