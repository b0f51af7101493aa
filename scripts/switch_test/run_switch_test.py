#!/usr/bin/env python3
# Mode switch simulation of a netlist

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import netlist_sim  # noqa: E402

CHECKS = ("pulses", "align_enter", "align_return", "estimates_enter", "estimates_return", "fifo", "outputs")
BENCH_FILES = ("pulse_monitor.sv", "fifo_probe.sv", "switch_tb.sv")


def main():
    parser = argparse.ArgumentParser(description="Switch a netlist from wide to low-power mode and back under traffic.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulator", required=True, help="simulator command with @TOP@ and @FILES@")
    parser.add_argument("--case", default=os.path.join(netlist_sim.ROOT, "tests", "cases", "parked_bands"))
    parser.add_argument("--out", default=os.path.join(netlist_sim.ROOT, "build", "vscripts", "switch_test"))
    parser.add_argument("--force-select", action="store_true",
                        help="force the clk_sys select of the mux low in mid-cycle, which must fail")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args()
    netlist = netlist_sim.check_netlist(args.netlist)
    case = os.path.abspath(args.case)
    if not os.path.isfile(os.path.join(case, "params.hex")):
        netlist_sim.main_error(f"case folder {case} has no params.hex")

    files = netlist_sim.prepare_models(os.path.join(args.out, "models"), netlist)
    files += [netlist] + [os.path.join(HERE, name) for name in BENCH_FILES]
    plusargs = [f"+case={case}"]
    if args.force_select:
        plusargs.append("+force_select")
    code, lines = netlist_sim.run_simulation(args.simulator, "switch_tb", files, plusargs, args.out,
                                             os.path.join(args.out, "switch_test.log"), args.timeout)
    for line in lines:
        if line.startswith("FIGURE "):
            print(line)
    sys.exit(0 if netlist_sim.judge(code, lines, CHECKS) else 1)


if __name__ == "__main__":
    main()
