#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)


def net_name(text):
    return text.strip().lstrip("\\").strip()


def instance_name(text):
    return text.strip().lstrip("\\").replace("\\", "")


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = source.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.alias = {}
        for left, right in ASSIGN.findall(text):
            self.join(net_name(left), net_name(right))
        self.cells = {}
        self.loads = {}
        self.scan_enable = None
        for cell, name, body in INSTANCE.findall(text):
            if cell in KEYWORDS:
                continue
            name = instance_name(name)
            pins = {}
            for pin, net in PIN.findall(body):
                if "{" in net or not net.strip():
                    continue
                pins[pin] = self.find(net_name(net))
                if pin not in OUTPUT_PINS:
                    self.loads.setdefault(pins[pin], []).append((name, pin))
            self.cells[name] = (cell, pins)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.alias[left] = right


def scan_enable_nets(netlist):
    """Return the nets that carry scan_en itself, from the port through buffers and pairs of inverters."""
    polarity_of = {}
    pending = [(netlist.find("scan_en"), True)]
    while pending:
        net, polarity = pending.pop()
        if net in polarity_of:
            continue
        polarity_of[net] = polarity
        for name, pin in netlist.loads.get(net, []):
            cell, pins = netlist.cells[name]
            if cell.startswith(("BUF", "HB")) and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], polarity))
            elif cell.startswith("INV") and pin == "A" and "Y" in pins:
                pending.append((pins["Y"], not polarity))
    return {net for net, polarity in polarity_of.items() if polarity}


def follow(netlist, start, end_net):
    """Return the shift elements reached from a net through buffers and inverters.

    Each result is (kind, instance, inverted), kind being 'flop', 'latch' or 'port'. A plain flop that a metal ECO
    took from the spares shifts through an AO22 in front of its D, with A1 on the scan enable tree and the chain on
    A2, and counts as a flop of the chain.
    """
    if netlist.scan_enable is None:
        netlist.scan_enable = scan_enable_nets(netlist)
    reached = []
    pending = [(start, False)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net == end_net:
            reached.append(("port", None, inverted))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cells[name][0]
            if cell.startswith("SDF") and pin == "SI":
                reached.append(("flop", name, inverted))
            elif cell.startswith(("DLL", "DHL")) and pin == "D" and name.startswith("scan_lockup"):
                reached.append(("latch", name, inverted))
            elif (cell.startswith("AO22") and pin == "A2" and netlist.cells[name][1].get("A1") in netlist.scan_enable
                  and "Y" in netlist.cells[name][1]):
                for flop, flop_pin in netlist.loads.get(netlist.cells[name][1]["Y"], []):
                    if flop_pin == "D" and netlist.cells[flop][0].startswith("DFFHQN"):
                        reached.append(("flop", flop, inverted))
            elif cell.startswith(("BUF", "HB")) and pin == "A" and "Y" in netlist.cells[name][1]:
                pending.append((netlist.cells[name][1]["Y"], inverted))
            elif cell.startswith("INV") and pin == "A" and "Y" in netlist.cells[name][1]:
                pending.append((netlist.cells[name][1]["Y"], not inverted))
    return reached


def trace_chain(netlist, index):
    """Trace one chain from scan_in to scan_out and return its flops, latch count and inversion."""
    end_net = netlist.find(f"scan_out[{index}]")
    net = netlist.find(f"scan_in[{index}]")
    flops = []
    latches = 0
    inverted = False
    visited = set()
    while True:
        reached = follow(netlist, net, end_net)
        if len(reached) != 1:
            what = ", ".join(f"{kind} {name}" for kind, name, _ in reached) or "nothing"
            after = flops[-1] if flops else f"scan_in[{index}]"
            raise ValueError(f"chain {index} reaches {what} after {after}")
        kind, name, through_inverter = reached[0]
        inverted ^= through_inverter
        if kind == "port":
            return flops, latches, inverted
        if name in visited:
            raise ValueError(f"chain {index} loops at {name}")
        visited.add(name)
        pins = netlist.cells[name][1]
        if kind == "flop":
            flops.append(name)
            inverted = not inverted
            net = pins.get("QN")
        else:
            latches += 1
            net = pins.get("Q")
        if net is None:
            raise ValueError(f"chain {index} stops at {name}, whose output is open")


def read_chain_list(path):
    chains = {}
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "chain" and len(words) == 3:
                current = int(words[1])
                chains[current] = {"length": int(words[2]), "members": []}
            elif current is not None:
                chains[current]["members"].append(instance_name(words[0]))
    return chains


def count_ports(netlist_path, port):
    with open(netlist_path) as source:
        match = re.search(rf"\b(?:input|output)\s+\[(\d+):0\]\s+{port}\b", source.read())
    return int(match.group(1)) + 1 if match else 0


def trace_all(netlist_path, chain_list=None):
    """Trace every chain and compare with the flow's chain list. Returns (chains, problems)."""
    count = count_ports(netlist_path, "scan_in")
    if count == 0:
        return [], ["the netlist has no scan_in port"]
    netlist = Netlist(netlist_path)
    chains = []
    problems = []
    for index in range(count):
        try:
            flops, latches, inverted = trace_chain(netlist, index)
        except ValueError as error:
            problems.append(str(error))
            continue
        chains.append({"index": index, "length": len(flops), "latches": latches, "inverted": inverted,
                       "members": flops})
    if chain_list:
        listed = read_chain_list(chain_list)
        if sorted(listed) != list(range(count)):
            problems.append(f"the chain list names chains {sorted(listed)}, the netlist has {count}")
        for chain in chains:
            entry = listed.get(chain["index"])
            if entry is None:
                continue
            if entry["length"] != chain["length"] or entry["members"] != chain["members"]:
                problems.append(f"chain {chain['index']} has {chain['length']} flops in the netlist, the chain "
                                f"list has {entry['length']} in another order" if entry["members"] != chain["members"]
                                else f"chain {chain['index']} length {chain['length']} against {entry['length']}")
    return chains, problems


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", help="chain list written by the scan step")
    args = parser.parse_args()
    chains, problems = trace_all(args.netlist, args.chains)
    for chain in chains:
        print(f"chain {chain['index']}: {chain['length']} flops, {chain['latches']} lockup latches, "
              f"{'inverted' if chain['inverted'] else 'not inverted'}")
    for problem in problems:
        print("FAIL " + problem)
    sys.exit(1 if problems or not chains else 0)


if __name__ == "__main__":
    main()
