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

# Bound scan chain crossings
foreach {launch capture} $scan_pairs {
    set bound [expr {min($period($launch), $period($capture))}]
    # A chain that passes from one of these trees to the other does so through a lockup latch. In functional
    # modes that scan input path joins two unrelated clocks, and it only needs to settle before a shift.
    set_max_delay -ignore_clock_latency $bound -from [get_clocks $launch] -to [get_clocks $capture]
    # No hold check applies, because the two clocks keep no phase.
    set_false_path -hold -from [get_clocks $launch] -to [get_clocks $capture]
}
