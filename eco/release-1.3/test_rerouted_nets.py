# Rerouted nets between small layouts

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "rerouted_nets.py")


def write_def(path, routes):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;", "SPECIALNETS 1 ;",
             "    - VDD ( * VDD ) + ROUTED M1 50 + SHAPE STRIPE ( 0 0 ) ( 1000 0 ) + USE POWER ;", "END SPECIALNETS",
             "NETS %d ;" % len(routes)]
    for name, route in routes.items():
        lines.append("    - %s ( a_%s Y ) ( b_%s A ) + ROUTED %s + USE SIGNAL ;" % (name, name, name, route))
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def run(*args):
    print("running rerouted_nets.py %s" % " ".join(str(arg) for arg in args))
    result = subprocess.run([sys.executable, SCRIPT] + [str(arg) for arg in args], capture_output=True, text=True)
    print(result.stdout)
    print(result.stderr)
    return result


ROUTES = {"n1": "M2 ( 0 0 ) ( 100 0 )", "n2": "M3 ( 0 0 ) ( 0 100 ) NEW M2 ( 0 100 ) ( 50 100 )"}


def test_counts_a_moved_wire(tmp_path):
    base = write_def(tmp_path / "base.def", ROUTES)
    moved = dict(ROUTES, n1="M2 ( 0 0 ) ( 120 0 )")
    result = run(base, write_def(tmp_path / "eco.def", moved))
    assert result.returncode == 0
    assert "nets rerouted: 1" in result.stdout


def test_path_order_does_not_count(tmp_path):
    base = write_def(tmp_path / "base.def", ROUTES)
    reordered = dict(ROUTES, n2="M2 ( 0 100 ) ( 50 100 ) NEW M3 ( 0 0 ) ( 0 100 )")
    result = run(base, write_def(tmp_path / "eco.def", reordered))
    assert "nets rerouted: 0" in result.stdout


def test_too_many_fails(tmp_path):
    base = write_def(tmp_path / "base.def", ROUTES)
    moved = dict(ROUTES, n1="M2 ( 0 0 ) ( 120 0 )")
    assert run(base, write_def(tmp_path / "eco.def", moved), "--max", "0").returncode == 2


def test_unparsed_layout_fails(tmp_path):
    base = write_def(tmp_path / "base.def", ROUTES)
    broken = tmp_path / "eco.def"
    broken.write_text(base.read_text().replace("END NETS", ""))
    assert run(base, broken).returncode != 0
