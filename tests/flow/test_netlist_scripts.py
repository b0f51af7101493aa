# Netlist scripts

import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DROP_PORTS = os.path.join(ROOT, "scripts", "drop_ports.py")
CELL_COUNT = os.path.join(ROOT, "scripts", "cell_count.py")

NETLIST = """module top (clk, d, q, scan_out);
  input clk;
  input d;
  output q;
  output [1:0] scan_out;
  DFFHQNx1_ASAP7_75t_L r (.CLK(clk), .D(d), .QN(q));
  assign scan_out = 2'b00;
endmodule
"""

USAGE = """=== top ===
      120     10.000   DFFHQNx1_ASAP7_75t_L
       60      5.000   NAND2x2_ASAP7_75t_R
       20      2.000   INVx1_ASAP7_75t_SL
        2     50.000   fakeram7_256x32
"""


def run(*words):
    print("running", " ".join(os.path.basename(word) for word in words))
    result = subprocess.run([sys.executable, *words], capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result


def test_drop_ports_turns_port_into_wire(tmp_path):
    source = tmp_path / "in.v"
    target = tmp_path / "out.v"
    source.write_text(NETLIST)
    result = run(DROP_PORTS, "--top", "top", "--port", "scan_out", str(source), str(target))
    assert result.returncode == 0
    text = target.read_text()
    assert "module top (clk, d, q);" in text
    assert "wire [1:0] scan_out;" in text
    assert "output [1:0] scan_out" not in text


def test_drop_ports_fails_on_missing_port(tmp_path):
    source = tmp_path / "in.v"
    source.write_text(NETLIST)
    result = run(DROP_PORTS, "--top", "top", "--port", "scan_in", str(source), str(tmp_path / "out.v"))
    assert result.returncode != 0
    assert "FAIL" in result.stderr


def test_cell_count_shares(tmp_path):
    usage = tmp_path / "cell_usage.txt"
    usage.write_text(USAGE)
    result = run(CELL_COUNT, str(usage))
    assert result.returncode == 0
    assert "cells 200" in result.stdout
    assert "macros 2" in result.stdout
    assert "60.0%" in result.stdout


def test_cell_count_fails_without_cells(tmp_path):
    usage = tmp_path / "cell_usage.txt"
    usage.write_text("=== top ===\n")
    result = run(CELL_COUNT, str(usage))
    assert result.returncode != 0
