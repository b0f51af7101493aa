# Power by unit

import os
import subprocess
import sys

import small_block

SCRIPT = os.path.join(small_block.ROOT, "scripts", "power_by_unit.py")

DEF = """VERSION 5.8 ;
COMPONENTS 4 ;
END COMPONENTS
NETS 3 ;
    - n1 ( _000001_ Y ) ( u_loops.gd_q\\[0\\]$_DFF_P_ D ) + USE SIGNAL ;
    - n2 ( hold12 Y ) ( _000001_ A ) + USE SIGNAL ;
    - clk ( clkbuf_leaf_1_clk Y ) ( u_loops.gd_q\\[0\\]$_DFF_P_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
"""

TABLE = """instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w
u_loops.gd_q\\[0\\]$_DFF_P_\tSDFHx1_ASAP7_75t_L\t0.001\t0.0\t0.0\t0.001
_000001_\tAND2x2_ASAP7_75t_R\t0.0005\t0.0\t0.0\t0.0005
hold12\tBUFx2_ASAP7_75t_R\t0.0002\t0.0\t0.0\t0.0002
clkbuf_leaf_1_clk\tBUFx8_ASAP7_75t_SL\t0.002\t0.0\t0.0\t0.002
"""


def run(tmp_path, table, layout):
    (tmp_path / "instances.tsv").write_text(table)
    (tmp_path / "final.def").write_text(layout)
    return subprocess.run([sys.executable, SCRIPT, str(tmp_path / "instances.tsv"), str(tmp_path / "final.def")],
                          capture_output=True, text=True)


def test_gives_unnamed_cells_the_unit_downstream(tmp_path):
    result = run(tmp_path, TABLE, DEF)
    assert result.returncode == 0, result.stderr
    loops = next(line for line in result.stdout.splitlines() if line.startswith("u_loops"))
    assert loops.split()[1:] == ["1.000", "0.000", "0.000", "0.200", "0.500", "0.000", "1.700"]
    tree = next(line for line in result.stdout.splitlines() if line.startswith("clock tree"))
    assert tree.split()[-1] == "2.000"


def test_fails_on_a_table_without_power(tmp_path):
    result = run(tmp_path, "instance\tcell\n", DEF)
    assert result.returncode != 0
    assert "no instance power table" in result.stderr


def test_fails_on_a_layout_without_nets(tmp_path):
    result = run(tmp_path, TABLE, "VERSION 5.8 ;\nEND DESIGN\n")
    assert result.returncode != 0
    assert "no NETS section" in result.stderr
