# Global route overflow count

import os
import re
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
OVERFLOW = os.path.join(ROOT, "flow", "overflow.tcl")
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
THREADS = 4
CELLS = 3000

# Each gate takes the two before it, so placement keeps the wires short and the die routes with room to spare.
SCRIPT = """set platform_dir {platform}
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_verilog {netlist}
link_design chain
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 1 -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
global_placement -density 0.5
detailed_placement
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 {adjustment}
global_route -allow_congestion
source {overflow}
set channel [open {map} w]
set counts [global_route_overflow M2-M7 $channel]
close $channel
puts [overflow_table $counts]
puts "overflow tracks: [overflow_tracks $counts]"
"""


def layout_command():
    """Return the layout command of the make include in tools/."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "show",
                             f"FLOW_THREADS={THREADS}"],
                            input="show:\n\t@echo '$(LAYOUT_CMD)'\n", capture_output=True, text=True, cwd=ROOT)
    assert result.returncode == 0 and result.stdout.strip(), "the layout command can't be read: " + result.stderr
    return result.stdout.split()


def write_chain(path):
    lines = ["module chain (a, b, y);", "  input a, b;", "  output y;",
             "  wire " + ", ".join("n%d" % index for index in range(CELLS)) + ";"]
    for index in range(CELLS):
        first = "a" if index < 1 else "n%d" % (index - 1)
        second = "b" if index < 2 else "n%d" % (index - 2)
        lines.append("  NAND2x1_ASAP7_75t_L g%d (.A(%s), .B(%s), .Y(n%d));" % (index, first, second, index))
    lines += ["  assign y = n%d;" % (CELLS - 1), "endmodule"]
    path.write_text("\n".join(lines) + "\n")


def route(tmp_path, adjustment):
    netlist = tmp_path / "chain.v"
    write_chain(netlist)
    script = tmp_path / "route.tcl"
    script.write_text(SCRIPT.format(platform=PLATFORM, netlist=netlist, adjustment=adjustment, overflow=OVERFLOW,
                                    map=tmp_path / "congestion.map"))
    print("routing %d gates globally with %.0f%% of the tracks held back" % (CELLS, 100 * adjustment), flush=True)
    result = subprocess.run(layout_command() + [str(script)], capture_output=True, text=True, cwd=tmp_path,
                            timeout=600)
    print(result.stdout[-3000:], result.stderr[-2000:])
    assert result.returncode == 0, "the global route of the chain failed"
    match = re.search(r"^overflow tracks: (\d+)$", result.stdout, re.M)
    assert match, "no overflow count in the log"
    return int(match.group(1)), result.stdout


def test_roomy_route_has_no_overflow(tmp_path):
    tracks, log = route(tmp_path, 0.2)
    assert tracks == 0
    assert re.search(r"^total\s+0\s+0$", log, re.M)


def test_crowded_route_counts_overflow(tmp_path):
    tracks, log = route(tmp_path, 0.97)
    assert tracks > 0
    rows = {match.group(1): int(match.group(2))
            for match in re.finditer(r"^(M\d)\s+\d+\s+\d+\s+(\d+)\s+\d+$", log, re.M)}
    assert sorted(rows) == ["M2", "M3", "M4", "M5", "M6", "M7"]
    assert sum(rows.values()) == tracks


def test_map_holds_every_gcell(tmp_path):
    route(tmp_path, 0.2)
    lines = (tmp_path / "congestion.map").read_text().splitlines()
    columns = len(lines[0].split()) - 1
    rows = len(lines[1].split()) - 1
    assert lines[0].startswith("x ") and lines[1].startswith("y ")
    assert len(lines) == 2 + 6 * columns * rows
