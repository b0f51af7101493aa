#!/usr/bin/env python3
# Bump feed points for drop analysis

import argparse
import re
import sys

BUMP_PITCH = 50.0
PAD_SIZE = 16.0
POINT_STEP = 4.0


def read_straps(def_path, layer):
    """Return the die box and the strap centre lines of each supply net on one layer."""
    straps = {}
    units = 1000.0
    die = None
    net = None
    in_special = False
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif words[0] == "SPECIALNETS":
                in_special = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "SPECIALNETS":
                in_special = False
            elif in_special and words[0] == "-":
                net = words[1]
            elif in_special and net and layer in words:
                match = re.search(
                    r"\b%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)" % layer, line)
                if not match:
                    continue
                width = float(match.group(1)) / units
                x1 = float(match.group(2)) / units
                y1 = float(match.group(3)) / units
                x2 = x1 if match.group(4) == "*" else float(match.group(4)) / units
                y2 = y1 if match.group(5) == "*" else float(match.group(5)) / units
                straps.setdefault(net, []).append((x1, min(y1, y2), max(y1, y2), width))
    if die is None:
        sys.exit("no DIEAREA in %s" % def_path)
    return die, straps


def bump_centres(low, high, offset):
    """Centres of a pitch-spaced lattice, centred on the span and shifted by offset, whose pads fit."""
    span = high - low - PAD_SIZE
    count = int(span // BUMP_PITCH) + 1
    start = low + PAD_SIZE / 2 + (span - (count - 1) * BUMP_PITCH) / 2 + offset
    centres = []
    for step in range(-1, count + 1):
        value = start + step * BUMP_PITCH
        if value - PAD_SIZE / 2 >= low - 1e-6 and value + PAD_SIZE / 2 <= high + 1e-6:
            centres.append(round(value, 3))
    return centres


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF with the power grid")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--nets", nargs=2, default=["VDD", "VSS"], metavar=("POWER", "GROUND"))
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    low_x, low_y, high_x, high_y = die
    print("# feed points: one bump per rail every %.0f um, each over its %.0f um pad on %s"
          % (BUMP_PITCH, PAD_SIZE, args.layer), file=sys.stderr)

    # Interleave the rails: ground bumps sit half a pitch east of the power bumps
    lines = ["[power]"]
    for index, net in enumerate(args.nets):
        if net not in straps:
            sys.exit("net %s has no %s straps in %s" % (net, args.layer, args.def_file))
        offset = BUMP_PITCH / 2 * index
        points = []
        bumps = 0
        for centre_y in bump_centres(low_y, high_y, 0.0):
            for centre_x in bump_centres(low_x, high_x, offset):
                pad_points = []
                for x, y_low, y_high, width in straps[net]:
                    if abs(x - centre_x) > PAD_SIZE / 2 - width / 2:
                        continue
                    y = centre_y - PAD_SIZE / 2
                    while y <= centre_y + PAD_SIZE / 2 + 1e-6:
                        if y_low <= y <= y_high:
                            pad_points.append((x, round(y, 3)))
                        y += POINT_STEP
                if not pad_points:
                    sys.exit("bump of %s at (%.1f, %.1f) covers no strap" % (net, centre_x, centre_y))
                points.extend(pad_points)
                bumps += 1
        print("# %s: %d bumps, %d points" % (net, bumps, len(points)), file=sys.stderr)
        body = ", ".join('["%s", %.3f, %.3f]' % (args.layer, x, y) for x, y in points)
        lines.append("sources.%s = [%s]" % (net, body))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
