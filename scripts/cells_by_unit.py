#!/usr/bin/env python3
"""Standard cells of a DEF by unit, with the eight bands merged."""

import argparse
import collections
import re
import sys

from power_by_unit import attribute, cell_class, read_nets

SKIPPED = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")


def read_components(def_path):
    """Return (name, cell) for every component of a DEF."""
    text = open(def_path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("\nEND COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"cells_by_unit: no COMPONENTS section in {def_path}")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], flags=re.MULTILINE)
    return [(name.replace("\\", ""), cell) for name, cell in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF of a floorplan or placement")
    args = parser.parse_args()

    # Read the cells and their nets
    components = [(name, cell) for name, cell in read_components(args.def_file) if not SKIPPED.match(cell)]
    cells = [(name, cell) for name, cell in components if not cell.startswith("fake")]
    if not cells:
        sys.exit(f"cells_by_unit: no standard cells in {args.def_file}")
    print(f"cells_by_unit: {len(cells)} standard cells read from {args.def_file}", file=sys.stderr)
    drivers, loads = read_nets(args.def_file)

    # Give every cell a unit and count
    units = attribute([name for name, _ in cells], drivers, loads)
    counts = collections.Counter()
    registers = collections.Counter()
    for name, cell in cells:
        unit = units[name]
        if unit is None:
            unit = "clock tree" if cell_class(name, cell) == "clock tree" else "unattributed"
        counts[unit] += 1
        if cell_class(name, cell) == "registers":
            registers[unit] += 1

    # Print the table
    print(f"{'unit':<36} {'cells':>8} {'registers':>10}")
    for unit, count in counts.most_common():
        print(f"{unit:<36} {count:>8} {registers[unit]:>10}")
    print(f"{'total':<36} {sum(counts.values()):>8} {sum(registers.values()):>10}")


if __name__ == "__main__":
    main()
