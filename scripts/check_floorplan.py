#!/usr/bin/env python3
# Floorplan and scan checks

import argparse
import glob
import os
import re
import sys

TARGET_UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
HALO = 1.0
MACRO_SPACING = 0.072
CLOCK_CORNER = (14.0, 5.4)
CHAIN_COUNT = 12
SIGNAL_TOP = 7
SUPPLY_LAYERS = {"M8", "M9"}
NOT_COUNTED = ("FILLER", "DECAP")

# Orientation in DEF names: pins of every macro lie on the west edge of the master
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}


def unescape(name):
    return name.replace("\\", "")


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def sections(def_text):
    """Split a DEF into its sections, each a list of statements ending in a semicolon."""
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|REGIONS|GROUPS)\s+\d+\s*;(.*?)^END \1",
                             def_text, re.S | re.M):
        statements = [part.strip() for part in match.group(2).split(";")]
        found[match.group(1)] = [part for part in statements if part.startswith("-")]
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (float(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    parts = sections(text)

    components = {}
    for statement in parts.get("COMPONENTS", []):
        words = statement.split()
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        location = None
        if placed:
            location = (float(placed.group(2)) / units, float(placed.group(3)) / units, placed.group(4))
        components[unescape(words[1])] = (words[2], location)

    pins = {}
    for statement in parts.get("PINS", []):
        name = unescape(statement.split()[1])
        layer = re.search(r"\+ LAYER (\S+)", statement)
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if placed and "+ SPECIAL" not in statement:
            pins[name] = (float(placed.group(2)) / units, float(placed.group(3)) / units,
                          layer.group(1) if layer else "")

    nets = {}
    for statement in parts.get("NETS", []):
        name = unescape(statement.split()[1])
        terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement)]
        nets[name] = terminals

    regions = {}
    for statement in parts.get("REGIONS", []):
        numbers = [float(value) / units for value in re.findall(r"-?\d+", statement.split(None, 2)[2])]
        regions[statement.split()[1]] = numbers[:4]
    groups = {}
    for statement in parts.get("GROUPS", []):
        words = statement.split()
        region = re.search(r"\+ REGION (\S+)", statement)
        members = [unescape(word) for word in words[2:] if not word.startswith("+")]
        if region:
            members = members[:members.index(region.group(1))] if region.group(1) in members else members
        groups[words[1]] = (region.group(1) if region else None, members)
    return die, rows, components, pins, nets, regions, groups


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, good, detail):
        print("%s %s: %s" % ("PASS" if good else "FAIL", name, detail))
        if good:
            self.passed += 1
        else:
            self.failed += 1


def box_of(location, size):
    x, y, orientation = location
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def cell_area_of(components, sizes):
    """Standard-cell area without fill and decap, and macro area."""
    cell_area = 0.0
    macro_area = 0.0
    for name, (master, location) in components.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith(("fakeram", "fakeregfile")):
            macro_area += width * height
        elif not master.startswith(NOT_COUNTED):
            cell_area += width * height
    return cell_area, macro_area


def check_layout(checks, def_path, lef_dir, placed_path=None, spare_clusters=0):
    sizes = read_lef_sizes(lef_dir)
    if not sizes:
        sys.exit("no LEF sizes found in %s" % lef_dir)
    die, rows, components, pins, nets, regions, groups = read_def(def_path)
    if not rows or not components:
        sys.exit("%s has no rows or no components" % def_path)
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]
    print("core %.3f x %.3f um, die %.3f x %.3f um" % (core_width, core_height, die[2] - die[0], die[3] - die[1]))

    # Utilization
    cell_area = 0.0
    macro_area = 0.0
    macros = {}
    cells = []
    for name, (master, location) in components.items():
        if master not in sizes:
            checks.report("masters", False, "%s has no LEF size" % master)
            return
        width, height = sizes[master]
        if master.startswith(("fakeram", "fakeregfile")):
            macro_area += width * height
            macros[name] = (master, location)
        elif not master.startswith(NOT_COUNTED):
            cell_area += width * height
            cells.append((name, master, location))
    utilization = 100.0 * (cell_area + macro_area) / (core_width * core_height)
    if placed_path is None:
        checks.report("utilization", abs(utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                      "%.1f%% (cells %.0f um2, macros %.0f um2), target %.0f%% within %.0f points"
                      % (utilization, cell_area, macro_area, TARGET_UTILIZATION, UTILIZATION_TOLERANCE))
    else:
        # Judge a finished layout at its placement, which set the outline
        # The clock tree and the repairs add cells later, so this layout's own figure is reported beside it.
        placed_cells, placed_macros = cell_area_of(read_def(placed_path)[2], sizes)
        placed_utilization = 100.0 * (placed_cells + placed_macros) / (core_width * core_height)
        checks.report("utilization", abs(placed_utilization - TARGET_UTILIZATION) <= UTILIZATION_TOLERANCE,
                      "%.1f%% at placement (cells %.0f um2, macros %.0f um2), target %.0f%% within %.0f points; "
                      "this layout %.1f%%" % (placed_utilization, placed_cells, placed_macros, TARGET_UTILIZATION,
                                              UTILIZATION_TOLERANCE, utilization))

    # Outline
    aspect = core_width / core_height
    checks.report("outline", abs(aspect / ASPECT - 1.0) <= ASPECT_TOLERANCE,
                  "core width over height %.3f, target %.2f" % (aspect, ASPECT))

    # Macros: count, placement, orientation
    by_master = {}
    for name, (master, location) in macros.items():
        by_master.setdefault(master, []).append((name, location))
    counts = {master: len(by_master.get(master, [])) for master in
              ("fakeregfile_64x64", "fakeram7_256x32", "fakeram_256x64")}
    checks.report("macro count", counts == {"fakeregfile_64x64": 8, "fakeram7_256x32": 8, "fakeram_256x64": 2},
                  ", ".join("%s %d" % item for item in counts.items()))
    unplaced = [name for name, (master, location) in macros.items() if location is None]
    if unplaced:
        checks.report("macro placement", False, "unplaced: %s" % ", ".join(unplaced))
        return
    boxes = {name: box_of(location, sizes[master]) for name, (master, location) in macros.items()}

    # Facing macro edges keep the spacing of wide M4, because the obstructions fill the whole outline
    tight = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            one, other = boxes[first], boxes[second]
            x_gap = max(other[0] - one[2], one[0] - other[2])
            y_gap = max(other[1] - one[3], one[1] - other[3])
            gap = y_gap if x_gap < 0 else x_gap if y_gap < 0 else None
            if gap is not None and -1e-6 < gap < MACRO_SPACING - 1e-6:
                tight.append("%s and %s %.3f um apart" % (first, second, gap))
    checks.report("macro spacing", not tight,
                  "facing macros at least %.3f um apart" % MACRO_SPACING if not tight else "; ".join(tight[:4]))

    fifos = by_master.get("fakeregfile_64x64", [])
    columns = sorted({round(boxes[name][0], 2) for name, _ in fifos})
    west_ok = bool(columns) and abs(columns[0] - core[0]) < 0.1 and len(columns) == 2
    per_column = [sum(1 for name, _ in fifos if round(boxes[name][0], 2) == column) for column in columns]
    checks.report("FIFO columns", west_ok and per_column == [4, 4],
                  "columns at x %s with %s FIFOs" % (columns, per_column))
    wrong = [name for name, location in fifos if PIN_SIDE.get(location[2]) != "east"]
    checks.report("FIFO orientation", not wrong, "pins face east" if not wrong else "not facing east: %s" % wrong)

    lines = by_master.get("fakeram7_256x32", [])
    north = [name for name, _ in lines if abs(boxes[name][3] - core[3]) < 0.5]
    south = [name for name, _ in lines if abs(boxes[name][1] - core[1]) < 0.5]
    checks.report("delay line rows", len(north) == 4 and len(south) == 4,
                  "%d along the north edge, %d along the south edge" % (len(north), len(south)))
    wrong = [name for name, location in lines + by_master.get("fakeram_256x64", [])
             if PIN_SIDE.get(location[2]) != "west"]
    checks.report("SRAM orientation", not wrong, "pins face west" if not wrong else "not facing west: %s" % wrong)
    logs = by_master.get("fakeram_256x64", [])
    checks.report("log placement", all(abs(boxes[name][1] - core[1]) < 0.5 for name, _ in logs),
                  "logs on the south edge")

    # Keep-outs: macro halos, the clock corner and the clock mux region
    corner_box = (core[0], core[1], core[0] + CLOCK_CORNER[0], core[1] + CLOCK_CORNER[1])
    in_corner = [name for name, box in boxes.items() if overlaps(box, corner_box)]
    checks.report("clock corner", not in_corner,
                  "southwest %.1f x %.1f um free of macros" % CLOCK_CORNER if not in_corner else
                  "macros in the corner: %s" % in_corner)
    halo_boxes = [(box[0] - HALO, box[1] - HALO, box[2] + HALO, box[3] + HALO) for box in boxes.values()]
    intruders = []
    for name, master, location in cells:
        if location is None:
            intruders.append(name + " (unplaced)")
            continue
        box = box_of(location, sizes[master])
        if any(overlaps(box, halo) for halo in halo_boxes):
            intruders.append(name)
    checks.report("macro halos", not intruders,
                  "no cell within %.1f um of a macro" % HALO if not intruders else
                  "%d cells inside halos, such as %s" % (len(intruders), intruders[:3]))
    group = groups.get("clock_mux")
    if group is None or group[0] not in regions:
        checks.report("clock mux region", False, "no clock_mux group and region")
    else:
        region = regions[group[0]]
        outside = [name for name in group[1] if name in components and components[name][1] and not
                   (region[0] <= components[name][1][0] <= region[2] and region[1] <= components[name][1][1] <= region[3])]
        checks.report("clock mux region", bool(group[1]) and not outside,
                      "%d cells inside the southwest region" % len(group[1]) if not outside else
                      "outside the region: %s" % outside)

    # Pin sides
    def side(x, y):
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        return min(distances, key=distances.get)
    line_west = min((boxes[name][0] for name, _ in lines), default=core[2])
    log_east = max((boxes[name][2] for name, _ in logs), default=core[0])
    rules = [
        ("fe_", "west", None),
        ("out_", "east", None),
        ("clk_core_out", "east", None),
        ("ring_", "south", lambda x: x > log_east),
        ("rst_", "south", lambda x: x < line_west),
        ("pwr_", "south", lambda x: x < line_west),
        ("test_mode", "south", lambda x: x < line_west),
        ("scan_en", "south", lambda x: x < line_west),
        ("clk_", "south", lambda x: x < core[0] + CLOCK_CORNER[0]),
        ("scan_in", "north", None),
        ("scan_out", "north", None),
    ]
    misplaced = []
    checked = 0
    for name, (x, y, layer) in pins.items():
        for prefix, edge, where in rules:
            if name.startswith(prefix):
                checked += 1
                if side(x, y) != edge or (where is not None and not where(x)):
                    misplaced.append("%s on the %s at (%.1f, %.1f)" % (name, side(x, y), x, y))
                break
    checks.report("pin sides", checked > 0 and not misplaced,
                  "%d pins on their sides" % checked if not misplaced else
                  "%d misplaced, such as %s" % (len(misplaced), misplaced[:3]))
    high_pins = [name for name, (x, y, layer) in pins.items()
                 if layer.startswith("M") and int(layer[1:]) > SIGNAL_TOP]
    checks.report("pin layers", not high_pins, "signal pins at or below M%d" % SIGNAL_TOP if not high_pins else
                  "above M%d: %s" % (SIGNAL_TOP, high_pins[:3]))

    # Scan chains, traced from scan_in to scan_out through SI and QN, lockup latches, buffers and inverters
    # Repair after the scan step can put an inverter pair on a shift path, so a trace that stops at buffers alone
    # loses whole chains on a finished layout. A plain flop that a metal fix took from the spares shifts through an
    # AO22 in front of its D, whose A1 is on the scan enable tree and A2 takes the chain: such a flop counts as a
    # scan flop once a chain reaches it.
    scan_flops = {name for name, (master, location) in components.items() if master.startswith("SDF")}
    driven = {}
    inputs = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            if pin in ("QN", "Q", "Y"):
                driven[inst] = net
            else:
                inputs.setdefault(inst, {})[pin] = net
    # The scan enable tree is buffered with inverters too, so its nets are followed with their polarity
    scan_enable_polarity = {}
    pending = [(net, True) for net, terminals in nets.items() if ("PIN", "scan_en") in terminals]
    while pending:
        current, polarity = pending.pop()
        if current in scan_enable_polarity:
            continue
        scan_enable_polarity[current] = polarity
        for inst, pin in nets.get(current, []):
            master = components.get(inst, ("",))[0]
            if pin == "A" and master.startswith(("BUF", "HB")) and inst in driven:
                pending.append((driven[inst], polarity))
            elif pin == "A" and master.startswith("INV") and inst in driven:
                pending.append((driven[inst], not polarity))
    scan_enable_nets = {net for net, polarity in scan_enable_polarity.items() if polarity}
    scan_muxes = {inst for inst, pins in inputs.items()
                  if components.get(inst, ("",))[0].startswith("AO22") and pins.get("A1") in scan_enable_nets}
    muxed_flops = set()
    def shift_loads(net):
        """Scan inputs and ports reached from a net, through buffers."""
        loads = []
        ports = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in nets.get(current, []):
                master = components.get(inst, ("",))[0]
                if inst == "PIN":
                    ports.append(pin)
                elif pin == "SI" and inst in scan_flops:
                    loads.append(inst)
                elif pin == "D" and master.startswith("DLL"):
                    loads.append(inst)
                elif pin == "A2" and inst in scan_muxes and inst in driven:
                    for flop, flop_pin in nets.get(driven[inst], []):
                        if flop_pin == "D" and components.get(flop, ("",))[0].startswith("DFFHQN"):
                            loads.append(flop)
                            muxed_flops.add(flop)
                elif pin == "A" and master.startswith(("BUF", "HB", "INV")) and inst in driven:
                    pending.append(driven[inst])
        return loads, ports

    lengths = []
    problems = []
    for chain in range(CHAIN_COUNT):
        port_net = next((net for net, terminals in nets.items()
                         if ("PIN", "scan_in[%d]" % chain) in terminals), None)
        if port_net is None:
            problems.append("chain %d has no scan_in net" % chain)
            lengths.append(0)
            continue
        net = port_net
        length = 0
        seen = set()
        while True:
            loads, ports = shift_loads(net)
            if "scan_out[%d]" % chain in ports and not loads:
                break
            if len(loads) != 1 or loads[0] in seen:
                problems.append("chain %d breaks after %d flops at net %s" % (chain, length, net))
                break
            inst = loads[0]
            seen.add(inst)
            if inst in scan_flops or inst in muxed_flops:
                length += 1
            net = driven.get(inst)
        lengths.append(length)
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    complete = sum(lengths) == len(scan_flops) + len(muxed_flops)
    checks.report("scan chains", not problems and balanced and complete,
                  "%d chains of %d to %d, %d of %d scan flops"
                  % (len(lengths), min(lengths), max(lengths), sum(lengths), len(scan_flops) + len(muxed_flops))
                  + (", %d of them plain flops behind a scan multiplexer" % len(muxed_flops) if muxed_flops else "")
                  + ("" if not problems else "; " + "; ".join(problems[:3])))

    if spare_clusters:
        check_spares(checks, components, nets, spare_clusters)


# Spare cells
# Each cluster must hold its cells, with every input on the cluster's tie-low net, the flip-flop's clock on a clock
# leaf or on a net that clocks other registers (the core clock net before the tree), and no output in use. Spare
# flip-flops are plain flops, so the scan chain count above leaves them out: they stay off the chains so that a metal
# fix can take one without breaking a chain.
SPARE_KINDS = ("INVx1", "INVx1", "NAND2x1", "NAND2x1", "NOR2x1", "NOR2x1", "AO22x1", "DFFHQNx1", "TIEHIx1",
               "TIELOx1")


def check_spares(checks, components, nets, expected):
    clusters = {}
    for name, (master, location) in components.items():
        match = re.match(r"(spare_r\d+_c\d+)_", name)
        if match:
            clusters.setdefault(match.group(1), []).append((name, master))
    pins_of = {}
    register_clocks = set()
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pins_of.setdefault(inst, {})[pin] = net
            if pin == "CLK" and not inst.startswith("spare_"):
                register_clocks.add(net)
    problems = []
    for cluster, members in sorted(clusters.items()):
        kinds = sorted(master.split("_")[0] for name, master in members)
        if kinds != sorted(SPARE_KINDS):
            problems.append("%s holds %s" % (cluster, " ".join(kinds)))
        low = "%s_low" % cluster
        for name, master in members:
            pins = pins_of.get(name, {})
            kind = master.split("_")[0]
            for pin, net in pins.items():
                if pin in ("Y", "QN", "H"):
                    problems.append("%s/%s drives %s" % (name, pin, net))
                elif pin == "CLK":
                    if not net.startswith("clknet_leaf_") and net not in register_clocks:
                        problems.append("%s/CLK on %s" % (name, net))
                elif pin != "L" and net != low:
                    problems.append("%s/%s on %s" % (name, pin, net))
            if kind not in ("TIEHIx1", "TIELOx1") and not pins:
                problems.append("%s has no connection" % name)
            if kind == "DFFHQNx1" and "CLK" not in pins:
                problems.append("%s has no clock" % name)
    checks.report("spare cells", len(clusters) == expected and not problems,
                  "%d clusters of %d expected" % (len(clusters), expected)
                  + ("" if not problems else "; " + "; ".join(problems[:3])))


def check_settings(checks, flow_dir):
    def read(name):
        path = os.path.join(flow_dir, name)
        if not os.path.exists(path):
            sys.exit("missing %s" % path)
        with open(path) as handle:
            return handle.read()
    setup = read("setup.tcl")
    tops = {}
    for kind in ("signal", "clock", "trunk"):
        match = re.search(r"^set %s_layers M(\d+)-M(\d+)" % kind, setup, re.M)
        tops[kind] = int(match.group(2)) if match else None
    good = all(top is not None and top <= SIGNAL_TOP for top in tops.values()) and tops["signal"] == SIGNAL_TOP
    checks.report("routing layers", good, ", ".join("%s up to M%s" % item for item in tops.items()))
    pdn = read("pdn.tcl")
    supply = set(re.findall(r"add_pdn_stripe .*-layer (M\d+)", pdn))
    checks.report("supply layers", SUPPLY_LAYERS <= supply, "straps on %s" % ", ".join(sorted(supply)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or finished DEF")
    parser.add_argument("--flow-dir", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    parser.add_argument("--placed", help="placed DEF of a finished layout, at which utilization is judged")
    parser.add_argument("--spare-clusters", type=int, default=0, help="spare cell clusters that the layout holds")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()
    if not os.path.exists(args.def_file):
        sys.exit("missing %s" % args.def_file)

    checks = Checks()
    print("checking %s" % args.def_file)
    if args.placed and not os.path.exists(args.placed):
        sys.exit("missing %s" % args.placed)
    check_layout(checks, args.def_file, args.lef_dir, args.placed, args.spare_clusters)
    print("checking settings in %s" % os.path.normpath(args.flow_dir))
    check_settings(checks, args.flow_dir)
    print("%d passed, %d failed" % (checks.passed, checks.failed))
    sys.exit(1 if checks.failed else 0)


if __name__ == "__main__":
    main()
