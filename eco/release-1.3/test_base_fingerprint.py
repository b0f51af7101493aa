# Base layer fingerprint on small layouts

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "base_fingerprint.py")
CELLS = [("INVx1_ASAP7_75t_L", 0, 0, "N"), ("FILLER_ASAP7_75t_L", 216, 0, "N"), ("DECAPx2_ASAP7_75t_R", 270, 270, "FS"),
         ("TAPCELL_ASAP7_75t_L", 0, 270, "FS"), ("NAND2x1_ASAP7_75t_L", 540, 540, "N")]


def write_def(path, cells):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 5000 5000 ) ;",
             "COMPONENTS %d ;" % len(cells)]
    for index, (master, x, y, orient) in enumerate(cells):
        lines.append("    - cell_%d %s + PLACED ( %d %d ) %s ;" % (index, master, x, y, orient))
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run(*args):
    print("running base_fingerprint.py %s" % " ".join(str(arg) for arg in args))
    result = subprocess.run([sys.executable, SCRIPT] + [str(arg) for arg in args], capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result


def test_same_layout_passes(tmp_path):
    start = write_def(tmp_path / "start.def", CELLS)
    assert run("write", start, tmp_path / "base.fingerprint").returncode == 0
    result = run("check", write_def(tmp_path / "rebuilt.def", CELLS), tmp_path / "base.fingerprint")
    assert result.returncode == 0
    assert re.search(r"^PASS base layers equal", result.stdout, re.M)


def test_moved_cell_fails(tmp_path):
    assert run("write", write_def(tmp_path / "start.def", CELLS), tmp_path / "base.fingerprint").returncode == 0
    moved = list(CELLS)
    moved[4] = ("NAND2x1_ASAP7_75t_L", 594, 540, "N")
    result = run("check", write_def(tmp_path / "moved.def", moved), tmp_path / "base.fingerprint")
    assert result.returncode == 1
    assert re.search(r"^FAIL base layers differ", result.stdout, re.M)


def test_swapped_filler_fails(tmp_path):
    assert run("write", write_def(tmp_path / "start.def", CELLS), tmp_path / "base.fingerprint").returncode == 0
    swapped = list(CELLS)
    swapped[1] = ("FILLERxp5_ASAP7_75t_L", 216, 0, "N")
    assert run("check", write_def(tmp_path / "swapped.def", swapped), tmp_path / "base.fingerprint").returncode == 1


def test_unparsed_component_fails(tmp_path):
    path = write_def(tmp_path / "start.def", CELLS)
    path.write_text(path.read_text().replace("+ PLACED ( 540 540 ) N", "+ UNPLACED"))
    result = run("write", path, tmp_path / "base.fingerprint")
    assert result.returncode != 0
    assert "not placed" in result.stderr
