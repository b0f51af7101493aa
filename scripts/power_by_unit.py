#!/usr/bin/env python3
"""Power by unit and by cell class, from the sign-off's instance power table."""

import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLASSES = ["registers", "clock gates", "clock tree", "hold buffers", "logic", "macros"]
NAMED_HELPERS = re.compile(r"^(hold|rebuffer|remap|input|output|load_slew|split|wire|max_cap|max_length|eco_)")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|clk_core_trunk_|clk_test_delay|clk_core_out_buffer|clk_\w+_port_buffer)")


def unit_of(name):
    """Return the unit of a named instance, with the eight bands merged, or None for a synthesized name."""
    parts = re.split(r"\.(?![^\[]*\])", name.replace("\\", ""))
    head = parts[0]
    if head.startswith("g_band[") and len(parts) > 1:
        return "g_band[*]." + parts[1]
    if head.startswith("u_"):
        return head
    if head.startswith("spare_"):
        return "spare cells"
    if head.startswith("scan_lockup"):
        return "scan"
    return None


def cell_class(name, cell):
    if cell.startswith("fake"):
        return "macros"
    if cell.startswith("ICG"):
        return "clock gates"
    if CLOCK_TREE.match(name):
        return "clock tree"
    if name.startswith(("hold", "eco_hold")):
        return "hold buffers"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers"
    return "logic"


def read_nets(def_path):
    """Return the drivers and the loads of every net of a DEF, as instance names."""
    text = open(def_path).read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"power_by_unit: no NETS section in {def_path}")
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    for record in text[start:end].split("\n    - ")[1:]:
        connections = re.split(r"\s\+\s|;", record, maxsplit=1)[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
        out = [inst for inst, pin in pins if pin in OUTPUT_PINS and inst != "PIN"]
        ins = [inst for inst, pin in pins if pin not in OUTPUT_PINS and inst != "PIN"]
        for driver in out:
            loads[driver.replace("\\", "")].extend(i.replace("\\", "") for i in ins)
        for load in ins:
            drivers[load.replace("\\", "")].extend(o.replace("\\", "") for o in out)
    return drivers, loads


def attribute(names, drivers, loads, depth_limit=24):
    """Give each unnamed instance the unit of the nearest named instance downstream, else upstream."""
    units = {name: unit_of(name) for name in names}
    for name in names:
        if units[name] is not None or CLOCK_TREE.match(name):
            continue
        for graph in (loads, drivers):
            seen = {name}
            frontier = [name]
            found = None
            for _ in range(depth_limit):
                following = []
                for inst in frontier:
                    for other in graph.get(inst, []):
                        if other in seen:
                            continue
                        seen.add(other)
                        unit = unit_of(other)
                        if unit is not None and unit not in ("spare cells", "scan"):
                            found = unit
                            break
                        following.append(other)
                    if found:
                        break
                if found or not following:
                    break
                frontier = following
            if found:
                units[name] = found
                break
    return units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("instances", help="instances.tsv of the sign-off's power check")
    parser.add_argument("def_file", help="the finished layout's DEF, for the connectivity")
    args = parser.parse_args()

    rows = []
    with open(args.instances) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"power_by_unit: {args.instances} has no instance power table")
        total_column = header.index("total_w")
        for line in table:
            fields = line.rstrip("\n").split("\t")
            rows.append((fields[0].replace("\\", ""), fields[1], float(fields[total_column])))
    if not rows:
        sys.exit(f"power_by_unit: {args.instances} lists no instance")
    print(f"power_by_unit: {len(rows)} instances read", file=sys.stderr)

    drivers, loads = read_nets(args.def_file)
    print(f"power_by_unit: {len(loads)} drivers read from {args.def_file}", file=sys.stderr)
    powered = [row for row in rows if row[2] > 0.0]
    units = attribute([name for name, _, _ in powered], drivers, loads)

    table = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, cell, watts in powered:
        kind = cell_class(name, cell)
        unit = units[name]
        if kind == "clock tree":
            unit = "clock tree"
        elif unit is None:
            unit = "unassigned"
        table[unit][kind] += watts * 1000.0

    width = max(len(unit) for unit in table)
    print(f"{'unit':<{width}} " + " ".join(f"{kind:>12}" for kind in CLASSES) + f" {'total':>9}")
    totals = collections.defaultdict(float)
    for unit in sorted(table, key=lambda u: -sum(table[u].values())):
        values = table[unit]
        for kind in CLASSES:
            totals[kind] += values[kind]
        print(f"{unit:<{width}} " + " ".join(f"{values[kind]:12.3f}" for kind in CLASSES)
              + f" {sum(values.values()):9.3f}")
    print(f"{'total':<{width}} " + " ".join(f"{totals[kind]:12.3f}" for kind in CLASSES)
          + f" {sum(totals.values()):9.3f}")
    print("Power in mW. Unnamed cells take the unit of the nearest named cell in their fan-out, else their fan-in.")


if __name__ == "__main__":
    main()
