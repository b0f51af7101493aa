# Ammolite-FDR clock-domain crossings

# Bound asynchronous clock pairs
foreach {launch capture} $async_pairs {
    set bound [expr {min($period($launch), $period($capture))}]
    # Every crossing is a synchronizer, a Gray pointer or a toggle handshake. A bound of the shorter period keeps
    # each bit inside one capture window and a Gray word inside one code step.
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to [get_clocks $capture]
    # No hold check applies, because the two clocks keep no phase.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}

