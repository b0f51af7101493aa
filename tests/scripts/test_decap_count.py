# Decap count on small layouts

import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "decap_count.py")


def write_def(path, masters):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;", "COMPONENTS %d ;" % len(masters)]
    for index, master in enumerate(masters):
        lines.append("    - cell_%d %s + PLACED ( %d 0 ) N ;" % (index, master, 1000 * index))
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run(path):
    print("running decap_count.py on %s" % path.name)
    result = subprocess.run([sys.executable, SCRIPT, str(path)], capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result


def test_counts_decaps(tmp_path):
    masters = ["DECAPx10_ASAP7_75t_L", "DECAPx1_ASAP7_75t_SL", "DECAPx10_ASAP7_75t_L", "FILLER_ASAP7_75t_L",
               "INVx1_ASAP7_75t_L"]
    result = run(write_def(tmp_path / "final.def", masters))
    assert result.returncode == 0
    assert re.search(r"^DECAPx10_ASAP7_75t_L\s+2$", result.stdout, re.M)
    assert re.search(r"^decap cells: 3$", result.stdout, re.M)


def test_no_decaps_fail(tmp_path):
    result = run(write_def(tmp_path / "final.def", ["FILLER_ASAP7_75t_L", "INVx1_ASAP7_75t_L"]))
    assert result.returncode == 1
    assert re.search(r"^FAIL no decap cells", result.stdout, re.M)


def test_missing_def_fails(tmp_path):
    result = run(tmp_path / "absent.def")
    assert result.returncode != 0
    assert "missing" in result.stderr
