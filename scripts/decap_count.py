#!/usr/bin/env python3
# Decap cell count

import argparse
import os
import re
import sys
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description="Count the decap cells of a layout.")
    parser.add_argument("def_file", help="finished DEF")
    args = parser.parse_args()
    if not os.path.exists(args.def_file):
        sys.exit("missing %s" % args.def_file)
    print("reading decap cells from %s" % args.def_file, file=sys.stderr)

    # Count components by decap master
    masters = Counter()
    components = 0
    with open(args.def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- \S+ (\S+)", line)
                if match:
                    components += 1
                    if match.group(1).startswith("DECAP"):
                        masters[match.group(1)] += 1
    if components == 0:
        sys.exit("%s has no components" % args.def_file)

    for master, count in sorted(masters.items()):
        print("%-24s %8d" % (master, count))
    print("decap cells: %d" % sum(masters.values()))
    if not masters:
        print("FAIL no decap cells in %s" % args.def_file)
        sys.exit(1)


if __name__ == "__main__":
    main()
