#!/usr/bin/env python3
"""Supply pins of the hand-off LEF"""

import argparse
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def segment_rect(start, end, width, net, layer):
    (x1, y1, e1), (x2, y2, e2) = start, end
    x2 = x1 if x2 == "*" else x2
    y2 = y1 if y2 == "*" else y2
    x1, y1, x2, y2 = (float(value) for value in (x1, y1, x2, y2))
    first, last = (float(e) if e else 0.0 for e in (e1, e2))
    if y1 == y2:
        return (min(x1, x2) - first, y1 - width / 2, max(x1, x2) + last, y1 + width / 2), (x2, y2, e2)
    if x1 == x2:
        return (x1 - width / 2, min(y1, y2) - first, x1 + width / 2, max(y1, y2) + last), (x2, y2, e2)
    fail(f"a diagonal wire of {net} on {layer}")


def read_straps(def_path, layers):
    """Return {net: {layer: [rect]}} of the supply nets' wires, in microns."""
    straps = {}
    units = None
    net = None
    section = None
    signal_wire = re.compile(r"\b(ROUTED|FIXED|COVER|NEW)\s+(" + "|".join(layers) + r")\b")
    with open(def_path) as channel:
        for line in channel:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "SPECIALNETS":
                section = "special"
            elif words[0] == "NETS":
                section = "signal"
            elif words[0] == "END" and words[1:2] in (["SPECIALNETS"], ["NETS"]):
                section = None
            elif section == "special" and words[0] == "-":
                net = words[1]
                straps.setdefault(net, {})
            elif section == "special" and words[0] in ("+", "NEW") and len(words) > 3:
                if words[0] == "+":
                    keyword, layer, rest = words[1], words[2], words[3:]
                else:
                    keyword, layer, rest = "NEW", words[1], words[2:]
                if layer not in layers:
                    continue
                points = POINT.findall(line)
                if keyword == "RECT":
                    (x1, y1, _), (x2, y2, _) = points
                    straps[net].setdefault(layer, []).append(
                        (min(float(x1), float(x2)), min(float(y1), float(y2)),
                         max(float(x1), float(x2)), max(float(y1), float(y2))))
                    continue
                if keyword not in ("ROUTED", "FIXED", "COVER", "NEW"):
                    fail(f"{def_path}: {keyword} shape of {net} on {layer} is not read")
                width = float(rest[0])
                start = points[0] if points else None
                for end in points[1:]:
                    rect, start = segment_rect(start, end, width, net, layer)
                    straps[net].setdefault(layer, []).append(rect)
            elif section == "signal" and signal_wire.search(line):
                fail(f"{def_path}: a signal net is routed on {' or '.join(layers)}, which the abstract leaves free")
    if units is None:
        fail(f"{def_path}: no UNITS line")
    return {net: {layer: sorted(tuple(v / units for v in rect) for rect in rects) for layer, rects in by_layer.items()}
            for net, by_layer in straps.items()}


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="finished layout")
    parser.add_argument("--layer", dest="layers", action="append", required=True,
                        help="supply layer that the parent connects, once for each")
    parser.add_argument("abstract", help="LEF abstract of the layout")
    parser.add_argument("output", help="LEF with the supply pins")
    args = parser.parse_args()

    straps = read_straps(args.def_path, args.layers)
    with open(args.abstract) as channel:
        lines = channel.read().splitlines()

    # Find the supply pins
    supply = {}
    ports = {}
    pin = None
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["USE"] and words[1] in ("POWER", "GROUND"):
            supply[pin] = words[1]
        elif words[:1] == ["PORT"]:
            ports[pin] = ports.get(pin, 0) + 1
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
    if not supply:
        fail(f"{args.abstract}: no supply pin")
    if any(ports.get(net) != 1 for net in supply):
        fail(f"{args.abstract}: a supply pin without exactly one PORT")
    for net in supply:
        if not all(straps.get(net, {}).get(layer) for layer in args.layers):
            fail(f"{args.def_path}: {net} has no straps on every one of {' '.join(args.layers)}")

    # Compare the straps with the pins that the abstract has
    # A pin already on one of the layers must match the DEF's straps, which proves how their ends are read.
    current = None
    layer = None
    found = {}
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            current = words[1]
        elif words[:1] == ["OBS"]:
            current = None
        elif words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and current in supply:
            if layer not in args.layers:
                fail(f"{args.abstract}: {current} has shapes on {layer}, which the pins would lose")
            found.setdefault((current, layer), []).append(tuple(float(v) for v in words[1:5]))
    for (net, layer), rects in found.items():
        expected = [tuple(round(v, 4) for v in rect) for rect in straps[net][layer]]
        if sorted(rects) != sorted(expected):
            fail(f"{args.abstract}: the {layer} shapes of {net} differ from the DEF's straps")
        print(f"{net} {layer}: the abstract's {len(rects)} shapes equal the DEF's straps")

    # Write the supply pins and leave the supply layers out of the obstructions
    output = []
    current = None
    in_obstruction = False
    skip_layer = False
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            current = words[1]
        if current in supply:
            if words[:1] == ["PORT"]:
                output.append(line)
                indent = line[: len(line) - len(line.lstrip())]
                for layer in args.layers:
                    output.append(f"{indent}  LAYER {layer} ;")
                    for rect in straps[current][layer]:
                        output.append(f"{indent}    RECT  {' '.join(number(v) for v in rect)} ;")
                continue
            if words[:1] in (["LAYER"], ["RECT"]):
                continue
            if words[:1] == ["END"] and words[1:2] == [current]:
                current = None
            output.append(line)
            continue
        if words[:1] == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words[:1] == ["END"]:
            in_obstruction = False
        elif in_obstruction and words[:1] == ["LAYER"]:
            skip_layer = words[1] in args.layers
            if skip_layer:
                continue
        elif in_obstruction and skip_layer:
            continue
        output.append(line)

    with open(args.output, "w") as channel:
        channel.write("\n".join(output) + "\n")
    for net, use in sorted(supply.items()):
        counts = ", ".join(f"{len(straps[net][layer])} on {layer}" for layer in args.layers)
        print(f"{net} ({use.lower()}): {counts}")
    print(f"wrote {args.output}, with {' and '.join(args.layers)} left out of the obstructions")


if __name__ == "__main__":
    main()
