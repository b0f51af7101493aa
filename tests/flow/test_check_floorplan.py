# Floorplan check on bad inputs

import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")
BAD_DEF = os.path.join(ROOT, "tests", "cases", "flow", "bad_floorplan.def")


def run_check(*extra):
    print("running check_floorplan.py on %s" % os.path.basename(BAD_DEF))
    result = subprocess.run([sys.executable, CHECK, BAD_DEF, *extra], capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result


def test_bad_layout_fails():
    result = run_check()
    assert result.returncode == 1
    failed = set(re.findall(r"^FAIL ([^:]+):", result.stdout, re.M))
    for name in ("utilization", "outline", "macro count", "FIFO orientation", "pin sides", "pin layers",
                 "scan chains", "clock mux region"):
        assert name in failed, name
    assert re.search(r"^\d+ passed, [1-9]\d* failed$", result.stdout, re.M)


def test_close_macros_fail(tmp_path):
    close_def = tmp_path / "close_macros.def"
    with open(BAD_DEF) as source:
        text = source.read()
    text = text.replace("fakeram7_256x32 + FIXED ( 2160 2160 ) N ;", "fakeram7_256x32 + FIXED ( 38390 2160 ) N ;")
    close_def.write_text(text)
    print("running check_floorplan.py on %s" % close_def.name)
    result = subprocess.run([sys.executable, CHECK, str(close_def)], capture_output=True, text=True)
    print(result.stdout)
    assert result.returncode == 1
    assert re.search(r"^FAIL macro spacing: .* 0\.030 um apart", result.stdout, re.M)


def test_bad_settings_fail(tmp_path):
    flow_dir = tmp_path / "flow"
    shutil.copytree(os.path.join(ROOT, "flow"), flow_dir)
    setup = flow_dir / "setup.tcl"
    setup.write_text(re.sub(r"^set signal_layers M2-M7", "set signal_layers M2-M8", setup.read_text(), flags=re.M))
    pdn = flow_dir / "pdn.tcl"
    pdn.write_text(re.sub(r"^add_pdn_stripe .*-layer M9 .*$", "", pdn.read_text(), flags=re.M))
    result = run_check("--flow-dir", str(flow_dir))
    assert result.returncode == 1
    assert re.search(r"^FAIL routing layers:", result.stdout, re.M)
    assert re.search(r"^FAIL supply layers:", result.stdout, re.M)


def test_missing_layout_fails(tmp_path):
    result = subprocess.run([sys.executable, CHECK, str(tmp_path / "absent.def")], capture_output=True, text=True)
    print(result.stderr)
    assert result.returncode != 0


# Spare cells, and utilization of a finished layout
SPARE_KINDS = ["INVx1", "INVx1", "NAND2x1", "NAND2x1", "NOR2x1", "NOR2x1", "AO22x1", "DFFHQNx1"]


def spare_def(tmp_path, name, clock_net, extra_net=""):
    """The bad floorplan with one spare cluster added."""
    with open(BAD_DEF) as source:
        text = source.read()
    components = ["    - spare_r0_c0_tie_low TIELOx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;",
                  "    - spare_r0_c0_tie_high TIEHIx1_ASAP7_75t_L + PLACED ( 50500 50000 ) N ;"]
    low = ["( spare_r0_c0_tie_low L )"]
    for index, kind in enumerate(SPARE_KINDS):
        inst = "spare_r0_c0_%s_%d" % (kind.lower().split("x")[0], index)
        components.append("    - %s %s_ASAP7_75t_L + PLACED ( %d 50270 ) N ;" % (inst, kind, 50000 + 500 * index))
        pins = {"INVx1": ["A"], "NAND2x1": ["A", "B"], "NOR2x1": ["A", "B"], "AO22x1": ["A1", "A2", "B1", "B2"],
                "DFFHQNx1": ["D"]}[kind]
        low += ["( %s %s )" % (inst, pin) for pin in pins]
    nets = ["    - spare_r0_c0_low %s + USE SIGNAL ;" % " ".join(low),
            "    - %s ( spare_r0_c0_dffhqn_7 CLK ) + USE CLOCK ;" % clock_net]
    if extra_net:
        nets.append(extra_net)
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", "COMPONENTS %d ;" % (count + len(components)), text, flags=re.M)
    text = text.replace("END COMPONENTS", "\n".join(components) + "\nEND COMPONENTS")
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^NETS \d+ ;", "NETS %d ;" % (count + len(nets)), text, flags=re.M)
    text = text.replace("END NETS", "\n".join(nets) + "\nEND NETS")
    path = tmp_path / name
    path.write_text(text)
    return path


def run_spares(path, *extra):
    print("running check_floorplan.py on %s" % path.name)
    result = subprocess.run([sys.executable, CHECK, str(path), "--spare-clusters", "1", *extra],
                            capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result


def test_good_spare_cluster_passes(tmp_path):
    result = run_spares(spare_def(tmp_path, "spares.def", "clknet_leaf_1_net1"))
    assert re.search(r"^PASS spare cells: 1 clusters of 1 expected$", result.stdout, re.M)


def test_spare_on_core_clock_passes(tmp_path):
    placed = spare_def(tmp_path, "placed.def", "core_clock")
    text = placed.read_text().replace("( spare_r0_c0_dffhqn_7 CLK )", "( flop_a CLK ) ( spare_r0_c0_dffhqn_7 CLK )")
    placed.write_text(text)
    result = run_spares(placed)
    assert re.search(r"^PASS spare cells: 1 clusters of 1 expected$", result.stdout, re.M)


def test_spare_faults_fail(tmp_path):
    unclocked = run_spares(spare_def(tmp_path, "unclocked.def", "spare_r0_c0_low_clock"))
    assert re.search(r"^FAIL spare cells: .*CLK on spare_r0_c0_low_clock", unclocked.stdout, re.M)
    used = run_spares(spare_def(tmp_path, "used.def", "clknet_leaf_1_net1",
                                "    - used ( spare_r0_c0_inv_0 Y ) ( flop_a SI ) + USE SIGNAL ;"))
    assert re.search(r"^FAIL spare cells: .*spare_r0_c0_inv_0/Y drives used", used.stdout, re.M)
    missing = run_spares(spare_def(tmp_path, "two.def", "clknet_leaf_1_net1"), "--spare-clusters", "2")
    assert re.search(r"^FAIL spare cells: 1 clusters of 2 expected", missing.stdout, re.M)


def test_finished_layout_judged_at_placement(tmp_path):
    finished = spare_def(tmp_path, "finished.def", "clknet_leaf_1_net1")
    result = run_spares(finished, "--placed", BAD_DEF)
    assert re.search(r"^FAIL utilization: [\d.]+% at placement .* this layout [\d.]+%$", result.stdout, re.M)


def test_missing_placement_fails(tmp_path):
    finished = spare_def(tmp_path, "finished.def", "clknet_leaf_1_net1")
    result = run_spares(finished, "--placed", str(tmp_path / "absent.def"))
    assert result.returncode != 0
    assert "missing" in result.stderr
