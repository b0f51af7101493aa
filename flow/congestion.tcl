# Congestion picture

source [file join [file dirname [info script]] setup.tcl]

set def_file [file normalize [flow_env FLOW_PICTURE_DEF [file join $out_dir cts.def]]]
set map_file [file normalize [flow_env FLOW_CONGESTION_MAP [file join $out_dir global_route_congestion.map]]]
set picture [file normalize [flow_env FLOW_PICTURE [file join $out_dir congestion.png]]]
if {![gui::enabled]} {
  error "the picture needs the GUI, run with -gui"
}
if {![file exists $map_file]} {
  error "missing congestion map $map_file"
}

# Read the placed layout under the routes
read_flow_lefs
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Load the gcell grid and its tracks
# The DEF before global routing has no grid, so it is built from the lines that the route stage wrote, one grid
# line a pattern.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  set grid [odb::dbGCellGrid_create $block]
}
set channel [open $map_file]
gets $channel
foreach axis {X Y} {
  gets $channel line
  foreach position [lrange $line 1 end] {
    $grid addGridPattern$axis $position 1 0
  }
}
set overflow 0
set gcells 0
while {[gets $channel line] >= 0} {
  lassign $line name x y capacity usage
  if {![info exists layers($name)]} {
    set layers($name) [$tech findLayer $name]
  }
  $grid setCapacity $layers($name) $x $y $capacity
  $grid setUsage $layers($name) $x $y $usage
  if {$usage > $capacity} {
    incr overflow [expr {$usage - $capacity}]
    incr gcells
  }
}
close $channel
puts "congestion map: [array size layers] layers, $overflow tracks of overflow on $gcells gcells"

# Show the heat map over the cells
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Blockages/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild

# Write the note under the die
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set layer_names [lsort -dictionary [array names layers]]
gui::add_label 2 -6 "Use of the tracks on [lindex $layer_names 0] to [lindex $layer_names end] at the first global route,\
  $overflow tracks of overflow on $gcells gcells" "left center" #e0e0e0 8

# Draw the die and the note at the width asked for
set pixels [flow_env FLOW_PICTURE_WIDTH 1200]
set margin 2.0
set area [list [expr {-$margin}] -10 [expr {$width + $margin}] [expr {$height + $margin}]]
save_image -resolution [expr {($width + 2 * $margin) / $pixels}] -area $area $picture
puts "picture written to $picture"
