#!/usr/bin/env python3
# Register clock gate activity

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
GATE_MODULE = "fdr_register_gate"
FLOP_PREFIX = ("DFF", "SDF")
PROBE = """// Gate enable probe
module fdr_gate_probe (
  input logic clk,
  input logic enable,
  input logic rst_n
);

  longint unsigned cycles = 0;
  longint unsigned active = 0;

  always @(posedge clk) begin
    if (rst_n === 1'b1) begin
      cycles <= cycles + 1;
      if (enable === 1'b1) begin
        active <= active + 1;
      end
    end
  end

  final $display("- gate %m %0d %0d", active, cycles);

endmodule

bind fdr_register_gate fdr_gate_probe probe (.clk(clk), .enable(enable), .rst_n(rst_n));
"""


class ActivityError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def connection(body, pin):
    """Return the text connected to .pin(...) in an instance body, with nested brackets."""
    match = re.search(r"\.\s*" + pin + r"\s*\(", body)
    if not match:
        return None
    depth = 1
    index = match.end()
    while depth and index < len(body):
        depth += {"(": 1, ")": -1}.get(body[index], 0)
        index += 1
    return " ".join(body[match.end():index - 1].split())


def read_enables(sources):
    """Map (module, gate instance) to the enable expression of every gate in the sources."""
    enables = {}
    for path in sources:
        text = strip_comments(pathlib.Path(path).read_text())
        for module in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            for gate in re.finditer(GATE_MODULE + r"\s+(u_cg_\w+)\s*\(", module.group(2)):
                enable = connection(module.group(2)[gate.end():], "enable")
                if enable is None:
                    raise ActivityError(f"{path}: {gate.group(1)} has no enable connection")
                enables[(module.group(1), gate.group(1))] = enable
    return enables


def read_instances(top_source):
    """Map each unit instance of the top to its module."""
    text = strip_comments(pathlib.Path(top_source).read_text())
    pattern = r"\b(fdr_\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\("
    return {match.group(2): match.group(1) for match in re.finditer(pattern, text)}


def read_netlist(path):
    """Count the flops on each gated clock and in total, keyed by the gate's hierarchical name."""
    text = pathlib.Path(path).read_text()
    cells = re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, flags=re.S | re.M)
    gate_nets = {}
    clock_loads = {}
    flops = 0
    for cell in cells:
        master, name, body = cell.group(1), cell.group(2).lstrip("\\"), cell.group(3)
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        if master.startswith("ICG") and name.endswith(".u_icg"):
            gate = name[:-len(".u_icg")]
            if gate.split(".")[-1].startswith("u_cg_"):
                gate_nets[gate] = pins.get("GCLK")
        elif master.startswith(FLOP_PREFIX):
            flops += 1
            net = pins.get("CLK")
            clock_loads[net] = clock_loads.get(net, 0) + 1
    gated = {name: clock_loads.get(net, 0) for name, net in gate_nets.items()}
    return gated, flops


def read_log(path):
    """Return the enable count and the cycle count of every probed gate in a run log."""
    counts = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"- gate (\S+)\.probe (\d+) (\d+)$", line.strip())
        if match:
            name = re.sub(r"^.*?\.dut\.", "", match.group(1))
            counts[name] = (int(match.group(2)), int(match.group(3)))
    return counts


def run_bench(build, test):
    """Build the testbench with the probe bound into every gate and run one workload."""
    design = json.loads((ROOT / "design.json").read_text())
    build.mkdir(parents=True, exist_ok=True)
    probe = build / "fdr_gate_probe.sv"
    probe.write_text(PROBE)
    environment = dict(os.environ, DESIGN_JSON="design.json", BENCH_BUILD=str(build),
                       BENCH_DESIGN=" ".join(design["files"] + [str(probe)]))
    print(f"building the testbench with the probe in {build} and running {test}", flush=True)
    result = subprocess.run(["bash", "tb/run.sh", test], cwd=ROOT, env=environment)
    if result.returncode != 0:
        raise ActivityError(f"the {test} run failed, see {build / 'logs'}")
    logs = sorted((build / "logs").glob(f"run.*{test}*.log"))
    if len(logs) != 1:
        raise ActivityError(f"expected one run log for {test} in {build / 'logs'}, found {len(logs)}")
    return logs[0]


def tabulate(counts, gated, flops_total, enables, instances):
    """Join the counts, flops and enables into rows, and check that every gate appears in each."""
    if not counts:
        raise ActivityError("the run log holds no gate counts")
    missing = sorted(set(gated) ^ set(counts))
    if missing:
        raise ActivityError("gates not in both the netlist and the run: " + ", ".join(missing))
    rows = []
    for name in sorted(counts):
        active, cycles = counts[name]
        if cycles == 0:
            raise ActivityError(f"{name} saw no clock out of reset")
        if gated[name] == 0:
            raise ActivityError(f"{name} drives no flops in the netlist")
        unit = name.split(".")[0]
        leaf = name.split(".")[-1]
        enable = enables.get((instances.get(unit, ""), leaf))
        if enable is None:
            raise ActivityError(f"no enable found in the sources for {name}")
        rows.append((name, gated[name], enable, active / cycles))
    total = sum(row[1] for row in rows)
    return rows, total, total / flops_total


def main():
    parser = argparse.ArgumentParser(description="Share of core cycles with each register clock gate open")
    parser.add_argument("--netlist", type=pathlib.Path, default=ROOT / "build/synth/ammolite_fdr.v")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build/gate_activity")
    parser.add_argument("--test", default="wide")
    parser.add_argument("--log", type=pathlib.Path, help="read an earlier run log instead of running")
    arguments = parser.parse_args()

    try:
        design = json.loads((ROOT / "design.json").read_text())
        sources = [ROOT / name for name in design["files"]]
        print(f"reading the gate enables from {len(sources)} sources", flush=True)
        enables = read_enables(sources)
        instances = read_instances(ROOT / "rtl" / "ammolite_fdr.sv")
        print(f"counting flops per gate in {arguments.netlist}", flush=True)
        gated, flops_total = read_netlist(arguments.netlist)
        log = arguments.log or run_bench(arguments.build, arguments.test)
        print(f"reading the enable counts from {log}", flush=True)
        rows, total, share = tabulate(read_log(log), gated, flops_total, enables, instances)
    except (ActivityError, OSError, KeyError) as error:
        print(f"FAIL: {error}")
        return 1

    width = max(len(row[0]) for row in rows)
    print()
    print(f"{'gate':<{width}}  {'flops':>5}  {'active':>7}  enable")
    for name, flops, enable, active in rows:
        print(f"{name:<{width}}  {flops:>5}  {100 * active:6.2f}%  {enable}")
    mean = sum(row[1] * row[3] for row in rows) / total
    print()
    print(f"{len(rows)} gates, {total} gated flops of {flops_total} ({100 * share:.1f}%), "
          f"flop-weighted mean activity {100 * mean:.2f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
