# Ammolite-FDR ports

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# Find mean clock arrival
source /opt/signoff/sdc.tcl
set fe_reference [at_mean_arrival $fe_clock]
set ring_reference [at_mean_arrival $ring_clock]
set core_reference [at_mean_arrival clk_core]

# Constrain front end
set fe_inputs [get_ports {fe_i[*] fe_q[*] fe_valid[*]}]
set_input_delay {*}$fe_reference -max 4400.0 $fe_inputs
set_input_delay {*}$fe_reference -min 0.0 $fe_inputs

# Constrain register ring
set ring_inputs [get_ports {ring_in_valid ring_in_sop ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data[*]}]
set_input_delay {*}$ring_reference -max 9000.0 $ring_inputs
set_input_delay {*}$ring_reference -min 0.0 $ring_inputs
set_output_delay {*}$ring_reference -max 9000.0 $ring_outputs
set_output_delay {*}$ring_reference -min 0.0 $ring_outputs

# Constrain output stream
set stream_outputs [get_ports {out_i[*] out_q[*] out_band[*] out_valid out_epoch}]
set_output_delay {*}$core_reference -max $out_budget $stream_outputs
set_output_delay {*}$core_reference -min 0.0 $stream_outputs

# Check output stream at forwarded clock
set_output_delay -clock clk_core_out -max $out_budget -add_delay $stream_outputs
set_output_delay -clock clk_core_out -min 0.0 -add_delay $stream_outputs

# Constrain scan ports
set scan_budget [expr {0.5 * $period(clk_core)}]
set_input_delay {*}$core_reference -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0.0 [get_ports {scan_out[*]}]

# Bound asynchronous inputs
set async_inputs [get_ports {rst_core_n rst_fe_n rst_ring_n pwr_lp_sel}]
# The resets reach the asynchronous reset pin of the first stage and the set pin of the second stage of every reset
# synchronizer, and pwr_lp_sel reaches only the first stages of the two clock-mux synchronizers. Their wires are
# bounded to one clk_sys period to keep each capture window short.
set_max_delay -ignore_clock_latency $period(clk_sys) -from $async_inputs
# No hold check applies, because their edges keep no phase to any clock.
set_false_path -hold -from $async_inputs

# Bound power controller handshake
# Only the wire is bounded, because pwr_lp_active leaves a clk_lp register for a receiver that synchronizes it.
set_max_delay -ignore_clock_latency $period(clk_sys) -to [get_ports pwr_lp_active]
# No hold check applies, because the receiver is asynchronous to clk_lp.
set_false_path -hold -to [get_ports pwr_lp_active]
