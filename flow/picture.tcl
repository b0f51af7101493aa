# Layout picture

source [file join [file dirname [info script]] setup.tcl]

set def_file [file normalize [flow_env FLOW_PICTURE_DEF [file join $out_dir place.def]]]
set picture [file normalize [flow_env FLOW_PICTURE [file rootname $def_file].png]]
if {![gui::enabled]} {
  error "the picture needs the GUI, run with -gui"
}

# Read the layout
read_flow_lefs
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hide the routing, the grid and the fill
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Blockages/*" visible false

# Colour the standard cells by unit
# Each highlight group has a fixed colour, listed here for the legend. The yellow group is left out, because
# selected objects are drawn in yellow.
set units {
  0 #00ff00 "Farrow"                {u_farrow*}
  5 #008000 "CORDIC"                {u_cordic*}
  2 #00ffff "correlator and loops"  {u_pilot_correlator* u_bias_loops*}
  3 #ff00ff "band state, scheduler" {u_band_state* u_scheduler*}
  4 #ff0000 "tap windows"           {u_tap_window*}
  6 #800080 "output"                {u_output*}
  7 #0000ff "ring node, registers"  {u_ring_node* u_config_regs* u_dump_log*}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  foreach {group colour label patterns} $units {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        gui::highlight_inst $name $group
      }
    }
  }
}

# Select the clock trunk
# It runs from the mux through single buffers, and ends at the net that feeds the first level of the tree.
set net [[[$block findInst u_clock_mux.u_merge] findITerm Y] getNet]
while {1} {
  gui::selection_add_net [$net getName]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    break
  }
  set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Label the macros and the clock mux
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[regexp {g_band\\?\[(\d)\\?\]\.u_(input_fifo|delay_line)} [$inst getName] - band kind]} {
    gui::add_label $x $y [expr {$kind eq "input_fifo" ? "F$band" : "D$band"}] center white 8
  } else {
    gui::add_label $x $y log center white 8
  }
}
lassign [[$block findInst u_clock_mux.u_merge] getLocation] x y
gui::add_label [expr {$x / $dbu + 12}] [expr {$y / $dbu + 4}] "clock mux" "left center" white 8

# Mark the spare cell clusters at the centre of their gates
set spare_points [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(spare_r\d+_c\d+)_} [$inst getName] - cluster] && ![string match DFF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend spare_points $cluster [list $x $y]
  }
}
dict for {cluster points} $spare_points {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]) / $dbu}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]) / $dbu}]
  gui::add_label $x $y "+" center white 10
}

# Write the legend under the die
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set entry 0
foreach {group colour label patterns} [concat $units {- #ffff00 "clock trunk" {}}] {
  set x [expr {2 + ($entry % 4) * $width / 4}]
  set y [expr {-6 - 7 * ($entry / 4)}]
  gui::add_label $x $y "\u25a0" "left center" $colour 10
  gui::add_label [expr {$x + 5}] $y $label "left center" #e0e0e0 8
  incr entry
}
set y [expr {-6 - 7 * ($entry / 4)}]
set note "F, D and log mark the FIFO, delay-line and log SRAMs"
if {[dict size $spare_points] > 0} {
  append note ", + a spare cell cluster"
}
gui::add_label 2 $y $note "left center" #e0e0e0 8

# Draw the die and the legend at the width asked for
set pixels [flow_env FLOW_PICTURE_WIDTH 1200]
set margin 2.0
set area [list [expr {-$margin}] [expr {$y - 4}] [expr {$width + $margin}] [expr {$height + $margin}]]
save_image -resolution [expr {($width + 2 * $margin) / $pixels}] -area $area $picture
puts "picture written to $picture"
