#!/usr/bin/env python3
# Scan shift simulation of a netlist

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "switch_test"))

import netlist_sim  # noqa: E402
import scan_chains  # noqa: E402

EXPECTED_CHAINS = 12


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
    parser.add_argument("--chains", help="chain list written by the scan step, compared with the netlist")
    parser.add_argument("--simulator", required=True, help="simulator command with @TOP@ and @FILES@")
    parser.add_argument("--out", default=os.path.join(netlist_sim.ROOT, "build", "vscripts", "scan_shift"))
    parser.add_argument("--pattern-bits", type=int, default=256)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds")
    args = parser.parse_args()
    netlist = netlist_sim.check_netlist(args.netlist)
    if args.chains and not os.path.isfile(args.chains):
        netlist_sim.main_error(f"chain list {args.chains} does not exist")

    # Trace the chains in the netlist
    print(f"tracing the scan chains of {netlist}", flush=True)
    chains, problems = scan_chains.trace_all(netlist, args.chains)
    for chain in chains:
        print(f"  chain {chain['index']}: {chain['length']} flops, {chain['latches']} lockup latches, "
              f"{'inverted' if chain['inverted'] else 'not inverted'} at scan_out", flush=True)
    if not problems and len(chains) != EXPECTED_CHAINS:
        problems.append(f"{len(chains)} chains traced, {EXPECTED_CHAINS} expected")
    lengths = [chain["length"] for chain in chains]
    if lengths and max(lengths) - min(lengths) > 1:
        problems.append(f"chain lengths differ by {max(lengths) - min(lengths)}, at most 1 allowed")
    if problems:
        for problem in problems:
            print("FAIL " + problem)
        print("RESULT FAIL (the chains are not as listed)")
        sys.exit(1)
    print(f"PASS trace {len(chains)} chains of {min(lengths)} to {max(lengths)} flops", flush=True)

    # Shift through every chain
    files = netlist_sim.prepare_models(os.path.join(args.out, "models"), netlist)
    files += [netlist, os.path.join(HERE, "scan_shift_tb.sv")]
    plusargs = [f"+pattern_bits={args.pattern_bits}"]
    for chain in chains:
        index = chain["index"]
        plusargs += [f"+length_{index}={chain['length']}", f"+invert_{index}={int(chain['inverted'])}"]
    code, lines = netlist_sim.run_simulation(args.simulator, "scan_shift_tb", files, plusargs, args.out,
                                             os.path.join(args.out, "scan_shift.log"), args.timeout)
    required = ["clock"] + [f"chain_{chain['index']}" for chain in chains]
    sys.exit(0 if netlist_sim.judge(code, lines, required) else 1)


if __name__ == "__main__":
    main()
