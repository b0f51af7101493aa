# Hold buffer report on small layouts

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "hold_buffers.py")

CELLS = {
    "gate": "ICGx1_ASAP7_75t_R",
    "leaf": "BUFx4_ASAP7_75t_SL",
    "flop_gated": "SDFHx1_ASAP7_75t_L",
    "flop_free": "SDFHx1_ASAP7_75t_L",
    "logic": "NAND2x1_ASAP7_75t_L",
}
NETS = {
    "clk": [("gate", "CLK"), ("flop_free", "CLK")],
    "gated": [("gate", "GCLK"), ("leaf", "A")],
    "gated_leaf": [("leaf", "Y"), ("flop_gated", "CLK")],
    "source": [("flop_free", "QN"), ("hold1", "A"), ("hold2", "A")],
    "padded_1": [("hold1", "Y"), ("logic", "A")],
    "padded_2": [("hold2", "Y"), ("flop_free", "D")],
    "logic_out": [("logic", "Y"), ("flop_gated", "D")],
}


def write_def(path, extra_cells, gate_name="u_bank.u_cg_taps.u_icg"):
    cells = dict(CELLS)
    cells.update(extra_cells)
    names = {"gate": gate_name}
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;", "COMPONENTS %d ;" % len(cells)]
    for index, (name, master) in enumerate(sorted(cells.items())):
        lines.append("    - %s %s + PLACED ( %d 0 ) N ;" % (names.get(name, name), master, 1000 * index))
    lines += ["END COMPONENTS", "NETS %d ;" % len(NETS)]
    for net, pins in NETS.items():
        terminals = " ".join("( %s %s )" % (names.get(inst, inst), pin) for inst, pin in pins if inst in cells)
        lines.append("    - %s %s + USE SIGNAL ;" % (net, terminals))
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run(tmp_path, final_extra, gate_name="u_bank.u_cg_taps.u_icg", drop=None):
    buffer = "BUFx2_ASAP7_75t_R"
    stages = [("tree", {"hold1": buffer}), ("global_route", {"hold1": buffer, "hold2": buffer}),
              ("eco", {"hold1": buffer, "hold2": buffer, "eco_hold": buffer})]
    arguments = []
    for name, cells in stages:
        path = write_def(tmp_path / ("%s.def" % name), cells, gate_name)
        if name != drop:
            arguments += ["--stage", "%s=%s" % (name, path)]
        else:
            arguments += ["--stage", "%s=%s" % (name, tmp_path / "absent.def")]
    final = write_def(tmp_path / "final.def", final_extra, gate_name)
    print("running hold_buffers.py on %s" % final.name)
    result = subprocess.run([sys.executable, SCRIPT, str(final), *arguments], capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result


def row(text, stage):
    match = re.search(r"^%s\s+(\d+)\s+(\d+)\s+(\d+)$" % stage, text, re.M)
    assert match, stage
    return tuple(int(value) for value in match.groups())


def test_counts_by_stage(tmp_path):
    buffer = "BUFx2_ASAP7_75t_R"
    result = run(tmp_path, {"hold1": buffer, "hold2": buffer, "eco_hold": buffer})
    assert result.returncode == 0
    assert row(result.stdout, "tree") == (1, 1, 1)
    assert row(result.stdout, "global_route") == (1, 1, 0)
    assert row(result.stdout, "eco") == (1, 1, 0)
    assert row(result.stdout, "total") == (3, 3, 1)


def test_ungated_clock_counts_none(tmp_path):
    buffer = "BUFx2_ASAP7_75t_R"
    result = run(tmp_path, {"hold1": buffer, "hold2": buffer}, gate_name="u_sram_gate.u_icg")
    assert result.returncode == 0
    assert row(result.stdout, "total") == (3, 2, 0)


def test_missing_def_fails(tmp_path):
    result = run(tmp_path, {}, drop="global_route")
    assert result.returncode != 0
    assert "missing" in result.stderr


def test_unknown_buffer_fails(tmp_path):
    buffer = "BUFx2_ASAP7_75t_R"
    result = run(tmp_path, {"hold1": buffer, "hold9": buffer})
    assert result.returncode == 1
    assert re.search(r"^FAIL 1 hold buffers .* hold9$", result.stdout, re.M)
