# Netlist patch

source [file join [file dirname [info script]] setup.tcl]
set patch_file [file normalize [flow_env FLOW_PATCH ""]]
set patched_netlist [file normalize [flow_env FLOW_PATCHED_NETLIST ""]]
if {$patch_file eq "" || $patched_netlist eq ""} {
  error "FLOW_PATCH and FLOW_PATCHED_NETLIST must be set"
}

# Read the synthesized netlist
read_flow_libraries
read_flow_lefs
read_verilog $::env(FLOW_NETLIST)
link_design ammolite_fdr

# Apply the patch with plain flops
# Scan flops are swapped in by the layout, so the synthesized netlist takes the first flavour's plain flop.
set eco_flop_master DFFHQNx1_ASAP7_75t_$primary_vt
source $patch_file

write_verilog $patched_netlist
puts "patched netlist written to $patched_netlist"
