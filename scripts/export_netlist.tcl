# Netlist of a layout stage

source [file join [file dirname [info script]] .. flow setup.tcl]
set stage $::env(FLOW_STAGE)
read_flow_db $stage
write_verilog [file join $out_dir $stage.v]
