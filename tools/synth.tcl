# Ammolite-FDR synthesis script for gatesyn

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)
file mkdir $out_dir

# Read libraries
set_thread_count $::env(SYNTH_THREADS)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Keep registers and polarity
# Equivalence checks pair flip-flops by name, so no register is dropped, merged or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read RTL
foreach dir $::env(SYNTH_INCLUDE) {
    read_rtl -include $dir
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# Read constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build netlist
synthesize -stages $out_dir/stages

# Write results
write_netlist -flat $out_dir/$top.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 20 > $out_dir/checks.txt
