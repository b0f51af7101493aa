#!/usr/bin/env python3
# Hold buffers by stage

import argparse
import glob
import os
import re
import sys
from collections import deque

HOLD_NAME = re.compile(r"^(hold\d+|eco_hold\S*)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
CLOCK_PASS = re.compile(r"^(BUF|INV|HB|CKINV)")
GATE_NAME = "u_cg_"


def read_pin_directions(lef_dir):
    """Output pins of each master, from the LEF files in lef_dir."""
    outputs = {}
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        sys.exit("no LEF files in %s" % lef_dir)
    for path in paths:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                    outputs.setdefault(master, set())
                elif len(words) >= 2 and words[0] == "PIN" and master:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    if words[1] == "OUTPUT":
                        outputs[master].add(pin)
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return outputs


def read_def(path, with_nets=False):
    """Components (name to master) and, if asked, nets (name to a list of (instance, pin))."""
    if not os.path.exists(path):
        sys.exit("missing %s" % path)
    components = {}
    nets = {}
    section = None
    net = None
    collecting = False
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets" if with_nets else None
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = re.match(r"- (\S+) (\S+)", stripped)
                if match:
                    components[match.group(1)] = match.group(2)
            elif section == "nets":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    nets[net] = []
                    collecting = True
                if collecting:
                    head = stripped.split("+", 1)[0].split(";", 1)[0]
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        if inst != "PIN":
                            nets[net].append((inst, pin))
                    if "+" in stripped or stripped.endswith(";"):
                        collecting = False
    if not components:
        sys.exit("%s has no components" % path)
    return components, nets


def gated_cone(components, nets, outputs):
    """Gated flops and the nets in the fan-in of their data pins."""
    driver_of = {}
    pins_of = {}
    for net, terminals in nets.items():
        for inst, pin in terminals:
            pins_of.setdefault(inst, {})[pin] = net
            if pin in outputs.get(components.get(inst, ""), ()):
                driver_of[net] = (inst, pin)

    def clock_gate(net):
        for _ in range(64):
            if net not in driver_of:
                return None
            inst, pin = driver_of[net]
            master = components[inst]
            if master.startswith("ICG"):
                return inst if GATE_NAME in inst else None
            if not CLOCK_PASS.match(master):
                return None
            net = pins_of[inst].get("A")
        return None

    gated = []
    queue = deque()
    for inst, master in components.items():
        if not SEQUENTIAL.match(master) or master.startswith("ICG"):
            continue
        pins = pins_of.get(inst, {})
        if "CLK" not in pins or clock_gate(pins["CLK"]) is None:
            continue
        gated.append(inst)
        for pin, net in pins.items():
            if pin != "CLK" and pin not in outputs.get(master, ()):
                queue.append(net)

    cone = set()
    while queue:
        net = queue.popleft()
        if net in cone:
            continue
        cone.add(net)
        if net not in driver_of:
            continue
        inst, _ = driver_of[net]
        master = components[inst]
        if SEQUENTIAL.match(master) or master.startswith(("fakeram", "fakeregfile")):
            continue
        for pin, input_net in pins_of[inst].items():
            if pin not in outputs.get(master, ()):
                queue.append(input_net)
    return gated, cone, pins_of


def main():
    parser = argparse.ArgumentParser(description="Count hold buffers by the stage that inserted them.")
    parser.add_argument("final_def", help="finished DEF")
    parser.add_argument("--stage", action="append", required=True, metavar="NAME=DEF",
                        help="a stage and the DEF that it wrote, in flow order")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    args = parser.parse_args()

    stages = []
    for item in args.stage:
        if "=" not in item:
            sys.exit("a stage is NAME=DEF, not %s" % item)
        name, path = item.split("=", 1)
        stages.append((name, path))
    for _, path in stages + [("final", args.final_def)]:
        if not os.path.exists(path):
            sys.exit("missing %s" % path)

    # Find the stage that inserted each hold buffer
    # A name that a stage removed can come back in a later one, so a buffer belongs to the last stage whose DEF holds
    # it when the previous stage's DEF does not.
    origin = {}
    inserted = {}
    previous = set()
    for name, path in stages:
        print("reading %s for the %s stage" % (path, name), file=sys.stderr)
        components, _ = read_def(path)
        present = {inst for inst in components if HOLD_NAME.match(inst)}
        for inst in present - previous:
            origin[inst] = name
        inserted[name] = len(present - previous)
        previous = present

    # Follow the final hold buffers into gated registers
    print("reading %s" % args.final_def, file=sys.stderr)
    outputs = read_pin_directions(args.lef_dir)
    components, nets = read_def(args.final_def, with_nets=True)
    gated, cone, pins_of = gated_cone(components, nets, outputs)
    print("%d registers on gated clocks, %d nets in their fan-in" % (len(gated), len(cone)), file=sys.stderr)

    final = {name: 0 for name, _ in stages}
    into_gated = {name: 0 for name, _ in stages}
    unknown = []
    for inst, master in components.items():
        if not HOLD_NAME.match(inst):
            continue
        stage = origin.get(inst)
        if stage is None:
            unknown.append(inst)
            continue
        final[stage] += 1
        driven = [net for pin, net in pins_of.get(inst, {}).items() if pin in outputs.get(master, ())]
        if any(net in cone for net in driven):
            into_gated[stage] += 1

    print("%-14s %9s %9s %14s" % ("stage", "inserted", "in final", "into gated"))
    for name, _ in stages:
        print("%-14s %9d %9d %14d" % (name, inserted[name], final[name], into_gated[name]))
    print("%-14s %9d %9d %14d" % ("total", sum(inserted.values()), sum(final.values()), sum(into_gated.values())))
    if unknown:
        print("FAIL %d hold buffers of the final layout are in no stage's DEF, such as %s" % (len(unknown), unknown[0]))
        sys.exit(1)


if __name__ == "__main__":
    main()
