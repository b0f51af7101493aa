#!/usr/bin/env python3
# Four-state reset simulation of a netlist

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "switch_test"))

import netlist_sim  # noqa: E402

CONTROL_OUTPUTS = ("out_valid", "out_epoch", "out_band", "ring_out_valid", "ring_out_sop", "pwr_lp_active",
                   "clk_core_out")


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command with @TOP@ and @FILES@")
    parser.add_argument("--out", default=os.path.join(netlist_sim.ROOT, "build", "vscripts", "four_state"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()
    netlist = netlist_sim.check_netlist(args.netlist)

    # The kit's own flip-flop tables give X where a behavioural model would guess a value.
    files = netlist_sim.prepare_models(os.path.join(args.out, "models"), netlist, kit_sequential=True)
    files += [netlist, os.path.join(HERE, "four_state_tb.sv")]
    code, lines = netlist_sim.run_simulation(args.simulator, "four_state_tb", files, [], args.out,
                                             os.path.join(args.out, "four_state.log"), args.timeout)
    sys.exit(0 if netlist_sim.judge(code, lines, CONTROL_OUTPUTS) else 1)


if __name__ == "__main__":
    main()
