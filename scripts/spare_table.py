#!/usr/bin/env python3
# Spare cell table

import argparse
import re
import sys
from collections import defaultdict


def read_spares(def_path):
    """Placed spare cells by cluster, and the clock net of each spare flop."""
    with open(def_path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    clusters = defaultdict(list)
    for match in re.finditer(r"^\s*- (spare_r\d+_c\d+)_(\S+) (\S+) \+ \w+ \( (-?\d+) (-?\d+) \)", text, re.M):
        cluster, part, master, x, y = match.groups()
        clusters[cluster].append((part, master, float(x) / units, float(y) / units))
    clocks = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s+\( [^)]*\))+)", text, re.M):
        net, terminals = match.groups()
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", terminals):
            if pin == "CLK" and inst.startswith("spare_"):
                clocks[inst] = net
    return clusters, clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or finished DEF")
    args = parser.parse_args()
    print("reading spare cells from %s" % args.def_file, file=sys.stderr)
    clusters, clocks = read_spares(args.def_file)
    if not clusters:
        sys.exit("no spare cells in %s" % args.def_file)

    def order(name):
        row, column = re.match(r"spare_r(\d+)_c(\d+)", name).groups()
        return int(row), int(column)

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for heading in ("cluster", "gates and ties, x and y span (um)", "flip-flop at (um)", "flip-flop clock net"):
        print("   %s %s" % ("* -" if heading == "cluster" else "  -", heading))
    for cluster in sorted(clusters, key=order):
        cells = clusters[cluster]
        gates = [cell for cell in cells if not cell[1].startswith("DFF")]
        flops = [cell for cell in cells if cell[1].startswith("DFF")]
        xs = [cell[2] for cell in gates]
        ys = [cell[3] for cell in gates]
        print("   * - %s" % cluster)
        print("     - %.1f to %.1f, %.1f to %.1f" % (min(xs), max(xs), min(ys), max(ys)))
        if flops:
            part, master, x, y = flops[0]
            print("     - %.1f, %.1f" % (x, y))
            print("     - %s" % clocks.get("%s_%s" % (cluster, part), "none"))
        else:
            print("     - none")
            print("     - none")
    print("%d clusters" % len(clusters), file=sys.stderr)


if __name__ == "__main__":
    main()
