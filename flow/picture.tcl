# Layout picture

source [file join [file dirname [info script]] setup.tcl]

set def_file [file normalize [flow_env FLOW_PICTURE_DEF [file join $out_dir place.def]]]
set picture [file normalize [flow_env FLOW_PICTURE [file rootname $def_file].png]]

# Read the layout
read_flow_lefs
read_def $def_file

# Draw the die at the width asked for
set pixels [flow_env FLOW_PICTURE_WIDTH 1200]
set block [ord::get_db_block]
set width_um [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width_um / double($pixels)}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $picture
puts "picture written to $picture"
