#!/usr/bin/env python3
# Cell count of a netlist

import re
import sys

PLANNED_CELLS = 50000
SLVT_SHARE_LIMIT = 35.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: cell_count.py CELL_USAGE_REPORT")
    counts = {}
    pattern = re.compile(r"^\s*(\d+)\s+[\d.]+\s+(\S+_ASAP7_75t_(R|L|SL))\s*$")
    macro_pattern = re.compile(r"^\s*(\d+)\s+[\d.]+\s+(fake\S+)\s*$")
    macros = 0
    with open(sys.argv[1]) as report:
        for line in report:
            match = pattern.match(line)
            if match:
                counts[match.group(3)] = counts.get(match.group(3), 0) + int(match.group(1))
                continue
            match = macro_pattern.match(line)
            if match:
                macros += int(match.group(1))
    total = sum(counts.values())
    if total == 0:
        sys.exit("FAIL no standard cells found in " + sys.argv[1])

    # Report counts and flavours
    print(f"cells {total} (planned {PLANNED_CELLS}), macros {macros}")
    for flavour in ("L", "R", "SL"):
        share = 100.0 * counts.get(flavour, 0) / total
        print(f"  {flavour:2s} {counts.get(flavour, 0):7d} {share:5.1f}%")
    slvt_share = 100.0 * counts.get("SL", 0) / total
    if slvt_share > SLVT_SHARE_LIMIT:
        print(f"note: SLVT share {slvt_share:.1f}% is over {SLVT_SHARE_LIMIT}%")


if __name__ == "__main__":
    main()
