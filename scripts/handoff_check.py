#!/usr/bin/env python3
"""Checks of the hand-off views"""

import argparse
import bisect
import hashlib
import os
import re
import sys

TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"]+)', re.S)
DELAY_TYPES = ("rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall")
SETUP_TYPES = ("setup_rising", "setup_falling")


class CheckError(Exception):
    pass


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, default=None):
        values = self.attrs.get(name)
        return values[-1] if values else default


# Liberty reading
def parse_liberty(path):
    with open(path) as channel:
        text = channel.read()
    tokens = []
    for match in TOKEN.finditer(text):
        string, punctuation, word = match.groups()
        if string is not None:
            tokens.append(("word", string))
        elif punctuation:
            tokens.append(("punct", punctuation))
        elif word:
            tokens.append(("word", word))
    root = Group("file", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        kind, value = tokens[position]
        if (kind, value) == ("punct", "}"):
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: a closing brace too many")
            position += 1
            continue
        if kind != "word":
            raise CheckError(f"{path}: unexpected '{value}' at token {position}")
        name = value
        position += 1
        if tokens[position] == ("punct", ":"):
            words = []
            position += 1
            while tokens[position] != ("punct", ";"):
                words.append(tokens[position][1])
                position += 1
            stack[-1].attrs.setdefault(name, []).append(" ".join(words))
            position += 1
        elif tokens[position] == ("punct", "("):
            args = []
            position += 1
            while tokens[position] != ("punct", ")"):
                if tokens[position][0] == "word":
                    args.append(tokens[position][1])
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == ("punct", "{"):
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attrs.setdefault(name, []).append(args)
                if position < len(tokens) and tokens[position] == ("punct", ";"):
                    position += 1
        else:
            raise CheckError(f"{path}: attribute {name} has neither ':' nor '('")
    if len(stack) != 1:
        raise CheckError(f"{path}: {len(stack) - 1} groups are not closed")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CheckError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace("\\", " ").replace(",", " ").split()]


def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, templates, point):
    """Value of a table at {variable: value}, linear between index points and beyond the last."""
    if table.args and table.args[0] == "scalar":
        return numbers(table.attrs["values"][0][0])[0]
    template = templates.get(table.args[0]) if table.args else None
    if template is None:
        raise CheckError(f"table {table.kind} names no known template")
    variables = [template.attr(f"variable_{n}") for n in (1, 2) if template.attr(f"variable_{n}")]
    axes = []
    for n, variable in enumerate(variables, 1):
        index = table.attrs.get(f"index_{n}") or template.attrs.get(f"index_{n}")
        if variable not in point:
            raise CheckError(f"no value for the table variable {variable}")
        axes.append(numbers(index[0][0]))
    rows = [numbers(row) for row in table.attrs["values"][0]]
    if len(axes) == 1:
        values = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        lower, upper, share = interpolate(axes[0], point[variables[0]])
        return values[lower] + share * (values[upper] - values[lower])
    row_lower, row_upper, row_share = interpolate(axes[0], point[variables[0]])
    column_lower, column_upper, column_share = interpolate(axes[1], point[variables[1]])

    def along_row(row):
        return rows[row][column_lower] + column_share * (rows[row][column_upper] - rows[row][column_lower])
    return along_row(row_lower) + row_share * (along_row(row_upper) - along_row(row_lower))


def liberty_pins(cell):
    pins = {}
    for group in cell.children("pin") + [pin for bus in cell.children("bus") for pin in bus.children("pin")]:
        for name in group.args:
            pins[name] = group
    return pins


# Netlist and LEF reading
def netlist_ports(path):
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    with open(path) as channel:
        for line in channel:
            match = declaration.match(line)
            if match:
                direction, msb, lsb, names = match.groups()
                for name in (name.strip() for name in names.split(",")):
                    if msb is None:
                        ports[name] = direction
                    else:
                        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                            ports[f"{name}[{bit}]"] = direction
            elif ports and re.match(r"^\s*(assign|\S+\s+\\?\S+\s*\()", line):
                break
    if not ports:
        raise CheckError(f"{path}: no port declarations")
    return ports


def lef_pins(path):
    pins = {}
    current = None
    layer = None
    with open(path) as channel:
        for line in channel:
            words = line.replace(";", " ").split()
            if words[:1] == ["PIN"]:
                current = {"direction": None, "use": "SIGNAL", "layers": set()}
                pins[words[1]] = current
            elif current is not None and words[:1] == ["DIRECTION"]:
                current["direction"] = words[1].lower()
            elif current is not None and words[:1] == ["USE"]:
                current["use"] = words[1]
            elif current is not None and words[:1] == ["LAYER"]:
                layer = words[1]
            elif current is not None and words[:1] == ["RECT"]:
                current["layers"].add(layer)
            elif words[:1] == ["OBS"] or (words[:1] == ["END"] and words[1:2] and words[1] in pins):
                current = None
    if not pins:
        raise CheckError(f"{path}: no pins")
    return pins


def compare_ports(label, found, expected):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(found) & set(expected) if found[name] != expected[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} ports missing ({', '.join(missing[:5])})")
    if extra:
        problems.append(f"{len(extra)} pins not in the netlist ({', '.join(extra[:5])})")
    if turned:
        problems.append(f"{len(turned)} with another direction ({', '.join(f'{n} {found[n]}' for n in turned[:5])})")
    if problems:
        raise CheckError(f"{label}: " + "; ".join(problems))


# Session figures
def read_figures(path):
    figures = {"reference": {}, "slew": {}, "load": {}, "arrival": {}, "setup": {}, "sram": set(),
               "feedthrough": set(), "bound": set(), "derate": []}
    with open(path) as channel:
        for number, line in enumerate(channel, 1):
            words = line.split()
            if not words:
                continue
            kind = words[0]
            try:
                if kind == "view":
                    figures["view"] = words[1]
                elif kind == "reference":
                    figures["reference"][words[1]] = (words[2], words[3])
                elif kind == "slew":
                    figures["slew"][words[1]] = {"rise": float(words[2]), "fall": float(words[3])}
                elif kind == "load":
                    figures["load"][words[1]] = float(words[2])
                elif kind == "arrival":
                    port, edge_time = words[1], float(words[4])
                    entry = figures["arrival"].setdefault(port, {"rise": [], "fall": []})
                    for edge, early, late in (("rise", words[5], words[6]), ("fall", words[7], words[8])):
                        if early != "---" and late != "---":
                            entry[edge].append((float(early) - edge_time, float(late) - edge_time))
                elif kind == "setup":
                    figures["setup"].setdefault(words[1], {}).setdefault(words[2], []).append(float(words[4]))
                elif kind == "sram":
                    figures["sram"].add(words[1])
                elif kind == "bound":
                    figures["bound"].add(words[1])
                elif kind == "feedthrough":
                    figures["feedthrough"].add(words[1])
                elif kind == "derate":
                    figures["derate"].append((words[1].split(","), float(words[2])))
                else:
                    raise ValueError(kind)
            except (IndexError, ValueError):
                raise CheckError(f"{path}:{number}: unread line: {line.strip()}")
    if "view" not in figures or not figures["slew"] or not figures["load"]:
        raise CheckError(f"{path}: incomplete")
    return figures


def derate_factors(derates):
    """Early and late factors of cell and net delays, which must be equal to scale a model's arcs."""
    factors = {}
    for options, value in derates:
        kinds = [option for option in options if option in ("early", "late")] or ["early", "late"]
        types = [option for option in options if option in ("cell_delay", "net_delay", "cell_check")]
        if set(options) - {"early", "late", "cell_delay", "net_delay", "cell_check"}:
            raise CheckError(f"a derate with {','.join(options)} is not read")
        for kind in kinds:
            for delay_type in types or ["cell_delay", "net_delay"]:
                factors[(kind, delay_type)] = value
    result = {}
    for kind in ("early", "late"):
        cell, net = factors.get((kind, "cell_delay"), 1.0), factors.get((kind, "net_delay"), 1.0)
        if cell != net:
            raise CheckError(f"{kind} derates of cells ({cell}) and nets ({net}) differ")
        result[kind] = cell
    return result


# Checks
def check_copies(args, report):
    for source, copy in args.copy:
        with open(source, "rb") as first, open(copy, "rb") as second:
            if hashlib.sha256(first.read()).digest() != hashlib.sha256(second.read()).digest():
                raise CheckError(f"{copy} differs from {source}")
        report(f"{os.path.basename(copy)} equals {source}")


PORTS = {}


def ports_of(args):
    """Ports of the netlist and the supply ports that only the netlist with supplies has."""
    if not PORTS:
        netlist = netlist_ports(os.path.join(args.handoff, f"{args.top}.v"))
        powered = netlist_ports(os.path.join(args.handoff, f"{args.top}_pg.v"))
        compare_ports(f"{args.top}_pg.v", {n: d for n, d in powered.items() if n in netlist}, netlist)
        supply = {name: direction for name, direction in powered.items() if name not in netlist}
        if not supply:
            raise CheckError(f"{args.top}_pg.v has no supply ports")
        PORTS.update(netlist=netlist, supply=supply)
    return PORTS["netlist"], PORTS["supply"]


def check_lef_pins(args, report):
    netlist, supply = ports_of(args)
    report(f"netlists: {len(netlist)} ports, and {' '.join(sorted(supply))} in the one with supplies")
    lef = lef_pins(os.path.join(args.handoff, f"{args.top}.lef"))
    signal_pins = {name: pin["direction"] for name, pin in lef.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin["direction"] for name, pin in lef.items() if pin["use"] in ("POWER", "GROUND")}
    compare_ports(f"{args.top}.lef", signal_pins, netlist)
    compare_ports(f"{args.top}.lef supply", supply_pins, supply)
    for name in supply:
        layers = set(args.supply_layer) - lef[name]["layers"]
        if layers:
            raise CheckError(f"{args.top}.lef: {name} has no shapes on {' '.join(sorted(layers))}")
    report(f"{args.top}.lef: {len(lef)} pins equal the netlists' ports, supplies on {' and '.join(args.supply_layer)}")


def check_liberty_pins(args, name, report):
    netlist, supply = ports_of(args)
    cell = cell_of(args, name)
    pins = {pin: group.attr("direction") for pin, group in liberty_pins(cell).items()}
    compare_ports(name, pins, netlist)
    pg_pins = {pg.args[0] for pg in cell.children("pg_pin")}
    if pg_pins != set(supply):
        raise CheckError(f"{name}: supply pins {' '.join(sorted(pg_pins))}, not {' '.join(sorted(supply))}")
    report(f"{name}: {len(pins)} pins and {len(pg_pins)} supply pins equal the netlists' ports")


LIBERTIES = {}


def cell_of(args, name):
    if name not in LIBERTIES:
        library = parse_liberty(os.path.join(args.handoff, name))
        cells = [cell for cell in library.children("cell") if cell.args == [args.top]]
        if len(cells) != 1:
            raise CheckError(f"{name}: no cell {args.top}")
        templates = {group.args[0]: group for group in library.children("lu_table_template")}
        LIBERTIES[name] = (cells[0], templates)
    return LIBERTIES[name][0]


def related_slews(group, figures, edge):
    """Slews of the related clock port that an arc's output edge follows."""
    related = group.attr("related_pin")
    if related not in figures["slew"]:
        raise CheckError(f"no slew recorded for {related}")
    slew = figures["slew"][related]
    timing_type = group.attr("timing_type")
    sense = group.attr("timing_sense", "positive_unate")
    if timing_type in ("rising_edge", "setup_rising"):
        return [slew["rise"]]
    if timing_type in ("falling_edge", "setup_falling"):
        return [slew["fall"]]
    if sense == "positive_unate":
        return [slew[edge]]
    if sense == "negative_unate":
        return [slew["fall" if edge == "rise" else "rise"]]
    return [slew["rise"], slew["fall"]]


def check_timing(args, mode, corner, differences, report):
    name = f"{args.top}_{mode}_{corner}.lib"
    figures = read_figures(os.path.join(args.figures, f"handoff_{mode}_{corner}.txt"))
    if figures["view"] != f"{args.top}_{mode}_{corner}":
        raise CheckError(f"handoff_{mode}_{corner}.txt holds the figures of {figures['view']}")
    cell = cell_of(args, name)
    templates = LIBERTIES[name][1]
    factors = derate_factors(figures["derate"])
    pins = liberty_pins(cell)
    failures = []
    bounded = []
    compared = 0
    largest = (0.0, "")

    def compare(port, what, liberty, session):
        nonlocal compared, largest
        compared += 1
        difference = liberty - session
        differences.append((abs(difference), mode, corner, port, what, liberty, session))
        if abs(difference) > abs(largest[0]):
            largest = (difference, f"{port} {what}")
        if abs(difference) > args.tolerance:
            failures.append(f"{port} {what}: view {liberty:.2f}, session {session:.2f}")

    # Compare clock-to-output arcs, scaled by the derates that the view leaves out
    for port, group in sorted(pins.items()):
        arcs = [arc for arc in group.children("timing") if arc.attr("timing_type") in DELAY_TYPES]
        arrivals = figures["arrival"].get(port)
        if group.attr("direction") != "output":
            continue
        if not arcs and not (arrivals and (arrivals["rise"] or arrivals["fall"])):
            continue
        if not arcs or not arrivals:
            failures.append(f"{port}: {'no arc in the view' if arrivals else 'arcs, but no arrival in the session'}")
            continue
        if port in figures["feedthrough"]:
            failures.append(f"{port}: a path from an input reaches it, and its arrival is not only clock to output")
            continue
        for edge in ("rise", "fall"):
            if not arrivals[edge]:
                continue
            # The view's load axis counts the pin's own capacitance, the wire inside the block, with the load.
            load = figures["load"][port] + float(group.attr(f"{edge}_capacitance", group.attr("capacitance", "0")))
            early, late = [], []
            for arc in arcs:
                table = arc.children(f"cell_{edge}")
                if not table:
                    continue
                for slew in related_slews(arc, figures, edge):
                    point = {"input_net_transition": slew, "total_output_net_capacitance": load}
                    (early if arc.attr("sdf_cond") else late).append(lookup(table[0], templates, point))
            if not early or not late:
                failures.append(f"{port}: no early and late {edge} arcs")
                continue
            compare(port, f"late {edge}", max(late) * factors["late"], max(a[1] for a in arrivals[edge]))
            compare(port, f"early {edge}", min(early) * factors["early"], min(a[0] for a in arrivals[edge]))

    # Compare setup at the registers behind each input
    for port, group in sorted(pins.items()):
        arcs = [arc for arc in group.children("timing") if arc.attr("timing_type") in SETUP_TYPES]
        setups = figures["setup"].get(port, {})
        if not arcs and not setups:
            continue
        if arcs and not setups and port in figures["bound"]:
            bounded.append(port)
            continue
        if not arcs or not setups:
            failures.append(f"{port}: " + ("no setup arc in the view" if setups else "setup arcs, none in the session"))
            continue
        for edge in ("rise", "fall"):
            values = []
            for arc in arcs:
                table = arc.children(f"{edge}_constraint")
                if not table:
                    continue
                for slew in related_slews(arc, figures, "rise"):
                    point = {"related_pin_transition": slew, "constrained_pin_transition": figures["slew"][port][edge]}
                    values.append(lookup(table[0], templates, point))
            if not values or edge not in setups:
                failures.append(f"{port}: {edge} setup missing in the " + ("session" if values else "view"))
                continue
            compare(port, f"setup {edge}", max(values), max(setups[edge]))

    if compared == 0:
        failures.append("nothing compared")
    if failures:
        raise CheckError(f"{name}: {len(failures)} figures differ by more than {args.tolerance} ps or are missing: "
                         + "; ".join(failures[:8]))
    report(f"{name}: {compared} figures within {args.tolerance} ps of the session, largest {largest[0]:+.2f} ps "
           f"({largest[1]}); delays scaled by {factors['early']} early and {factors['late']} late")
    if bounded:
        report(f"{name}: setup arcs of {' '.join(bounded)} not compared, because sign-off bounds these inputs only "
               f"by set_max_delay")


def check_marks(args, report):
    with open(os.path.join(args.handoff, "README.txt")) as channel:
        readme = channel.read()
    marked = 0
    for mode in args.modes:
        for corner in args.corners:
            name = f"{args.top}_{mode}_{corner}.lib"
            figures = read_figures(os.path.join(args.figures, f"handoff_{mode}_{corner}.txt"))
            with open(os.path.join(args.handoff, name)) as channel:
                header = channel.read().split("*/")[0]
            if figures["sram"]:
                listed = set(header.split("abstract:")[-1].split()) if "Estimate:" in header else set()
                if listed != figures["sram"]:
                    raise CheckError(f"{name}: {len(figures['sram'])} ports rest on the SRAM views, and its header "
                                     f"marks {len(listed)}")
                if name not in readme:
                    raise CheckError(f"README.txt does not name {name} as an estimate")
                marked += 1
            elif "No arc passes an SRAM." not in header:
                raise CheckError(f"{name}: no statement on the SRAM views in its header")
    if "typical-only" not in readme:
        raise CheckError("README.txt says nothing of the typical-only SRAM views")
    report(f"{marked} of {len(args.modes) * len(args.corners)} timing views rest on the SRAM views and are "
           f"marked, in their headers and the README")


def check_constraints(args, report):
    for mode in args.modes:
        for corner in args.corners:
            name = f"{args.top}_{mode}_{corner}.sdc"
            with open(os.path.join(args.handoff, name)) as channel:
                pins = set(re.findall(r"-reference_pin \[get_pins \{(\S+)\}\]", channel.read()))
            figures = read_figures(os.path.join(args.figures, f"handoff_{mode}_{corner}.txt"))
            picked = {pin for _, pin in figures["reference"].values()}
            if not picked or pins != picked:
                raise CheckError(f"{name} counts port delays from {len(pins)} registers, and the session picked "
                                 f"{len(picked)} others")
        written = os.path.join(args.handoff, f"{args.top}_{mode}_{args.corners[0]}.sdc")
        source = os.path.join(args.handoff, f"{args.top}_{mode}_source.sdc")
        readback = os.path.join(args.figures, f"handoff_{mode}_readback.sdc")
        with open(source) as channel:
            for number, line in enumerate(channel, 1):
                code = line.split("#")[0]
                if re.search(r"(^|[;\[])\s*source\s|/opt/|at_mean_arrival", code):
                    raise CheckError(f"{os.path.basename(source)}:{number} depends on another file: {line.strip()}")
        texts = []
        for path in (written, readback):
            with open(path) as channel:
                texts.append([line for line in channel.read().splitlines() if line and not line.startswith("#")])
        if texts[0] != texts[1]:
            changed = next(i for i, pair in enumerate(zip(*texts)) if pair[0] != pair[1]) \
                if any(a != b for a, b in zip(*texts)) else min(map(len, texts))
            raise CheckError(f"{os.path.basename(source)} reads to other constraints than {os.path.basename(written)} "
                             f"(first difference at command {changed + 1})")
        report(f"{os.path.basename(source)} reads alone to the {len(texts[0])} commands of "
               f"{os.path.basename(written)}, and every corner's written file names the registers of its session")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--figures", required=True, help="folder of the sessions' port timing")
    parser.add_argument("--supply-layer", action="append", required=True, help="layer of the supply pins")
    parser.add_argument("--copy", nargs=2, action="append", default=[], metavar=("SOURCE", "COPY"),
                        help="a view that must equal its source")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps between a view and its session")
    parser.add_argument("handoff", help="folder of the views")
    args = parser.parse_args()

    passed = failed = 0
    differences = []

    def run(label, check, *check_args):
        nonlocal passed, failed
        lines = []
        try:
            check(*check_args, lines.append)
        except (CheckError, OSError, KeyError, IndexError, ValueError) as error:
            failed += 1
            print(f"FAIL {label}: {error}", flush=True)
            return
        passed += 1
        for line in lines:
            print(f"ok   {label}: {line}", flush=True)

    run("copies", check_copies, args)
    run("pins", check_lef_pins, args)
    for mode in args.modes:
        for corner in args.corners:
            run("pins", check_liberty_pins, args, f"{args.top}_{mode}_{corner}.lib")
    for mode in args.modes:
        for corner in args.corners:
            run(f"timing {mode} {corner}", check_timing, args, mode, corner, differences)
    run("estimates", check_marks, args)
    run("constraints", check_constraints, args)

    if differences:
        print("largest differences between the views and their sessions, in ps:")
        for difference in sorted(differences, reverse=True)[:5]:
            _, mode, corner, port, what, liberty, session = difference
            print(f"  {mode:9s} {corner}  {port:16s} {what:12s} view {liberty:8.2f}  session {session:8.2f}  "
                  f"{liberty - session:+.2f}")
    print(f"hand-off checks: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
