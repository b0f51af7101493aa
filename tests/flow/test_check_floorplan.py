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
