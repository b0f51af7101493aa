# Constraints read back

source [file join [file dirname [info script]] .. flow setup.tcl]
set db_file [file join $out_dir final.odb]
if {![file exists $db_file]} {
  error "missing input database $db_file"
}

# Read one-file constraints without the sign-off helper
read_flow_libraries
read_db $db_file
read_sdc $sdc_file
if {[llength [info commands at_mean_arrival]]} {
  error "$sdc_file loaded the sign-off helper"
}

# Write them as the timing session does
set_propagated_clock [all_clocks]
write_sdc $::env(FLOW_READBACK_SDC)
puts "read $sdc_file back into $::env(FLOW_READBACK_SDC)"
