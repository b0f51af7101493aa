# Register gates as leaves of the clock tree
# flow/cts.tcl lists the gates in register_gates. The tree builder then drives each gate's clock pin early by the
# gate's delay, and builds no tree below it.
set_cts_config -leaf_gates $register_gates
