#!/usr/bin/env python3
# SLVT share of cells

import argparse
import re
import sys
from collections import Counter

LIMIT = 35.0
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
CELL = re.compile(r"^([A-Za-z0-9]+)_ASAP7_75t_(SL|L|R|SRAM)$")


def masters_in_def(text):
    match = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit("no COMPONENTS section")
    return re.findall(r"^\s*- \S+ (\S+)", match.group(1), re.M)


def masters_in_verilog(text):
    return re.findall(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF or gate-level Verilog")
    parser.add_argument("--limit", type=float, default=LIMIT, help="largest SLVT share in percent")
    args = parser.parse_args()

    with open(args.design) as handle:
        text = handle.read()
    masters = masters_in_def(text) if args.design.endswith(".def") else masters_in_verilog(text)

    # Count logic cells by threshold flavour, leaving out taps, fill and decap
    flavours = Counter()
    for master in masters:
        match = CELL.match(master)
        if match and not match.group(1).startswith(PHYSICAL):
            flavours[match.group(2)] += 1
    total = sum(flavours.values())
    if total == 0:
        sys.exit("no standard cells found in %s" % args.design)
    for flavour in ("R", "L", "SL", "SRAM"):
        print("%-4s %7d cells %5.1f%%" % (flavour, flavours[flavour], 100.0 * flavours[flavour] / total))
    share = 100.0 * flavours["SL"] / total
    good = share <= args.limit
    print("%s SLVT share: %.1f%% of %d cells, limit %.0f%%" % ("PASS" if good else "FAIL", share, total, args.limit))
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
