# Gate activity table

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

import gate_activity  # noqa: E402

SOURCE = """// Small unit
module fdr_small (input logic clk);
  fdr_register_gate u_cg_bank (
    .clk(clk),
    .enable(hit[b] && (mode || ready)),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clk_gated(clk_bank)
  );
endmodule
"""

TOP = """module ammolite_fdr;
  fdr_small #(
    .WIDTH(4)
  ) u_small (
    .clk(clk)
  );
endmodule
"""

NETLIST = """module ammolite_fdr (clk);
  ICGx1_ASAP7_75t_SL \\u_small.u_cg_bank.u_icg  (
    .GCLK(_001_),
    .CLK(clk),
    .ENA(_002_),
    .SE(scan_en)
  );
  ICGx1_ASAP7_75t_SL \\u_small.u_sram.u_gate  (
    .GCLK(_003_),
    .CLK(clk),
    .ENA(_004_),
    .SE(1'b0)
  );
  DFFHQNx1_ASAP7_75t_L \\u_small.bank[0]$_DFF_P_  (
    .QN(_005_),
    .CLK(_001_),
    .D(_006_)
  );
  DFFHQNx1_ASAP7_75t_L \\u_small.bank[1]$_DFF_P_  (
    .QN(_007_),
    .CLK(_001_),
    .D(_008_)
  );
  DFFHQNx1_ASAP7_75t_L \\u_small.other$_DFF_P_  (
    .QN(_009_),
    .CLK(clk),
    .D(_010_)
  );
endmodule
"""

LOG = """- gate ammolite_fdr_tb.dut.u_small.u_cg_bank.probe 25 100
BENCH PASS
"""


@pytest.fixture
def files(tmp_path):
    paths = {}
    for name, text in (("small.sv", SOURCE), ("top.sv", TOP), ("netlist.v", NETLIST), ("run.log", LOG)):
        paths[name] = tmp_path / name
        paths[name].write_text(text)
    return paths


def test_reads_the_enable_with_nested_brackets(files):
    enables = gate_activity.read_enables([files["small.sv"]])
    assert enables == {("fdr_small", "u_cg_bank"): "hit[b] && (mode || ready)"}


def test_maps_a_parameterized_instance(files):
    assert gate_activity.read_instances(files["top.sv"]) == {"u_small": "fdr_small"}


def test_counts_flops_on_register_gates_only(files):
    gated, total = gate_activity.read_netlist(files["netlist.v"])
    assert gated == {"u_small.u_cg_bank": 2}
    assert total == 3


def test_builds_the_table(files):
    rows, total, share = gate_activity.tabulate(
        gate_activity.read_log(files["run.log"]), *gate_activity.read_netlist(files["netlist.v"]),
        gate_activity.read_enables([files["small.sv"]]), gate_activity.read_instances(files["top.sv"]))
    assert rows == [("u_small.u_cg_bank", 2, "hit[b] && (mode || ready)", 0.25)]
    assert total == 2
    assert share == pytest.approx(2 / 3)


def test_fails_on_a_gate_missing_from_the_run(files):
    files["run.log"].write_text("BENCH PASS\n- gate ammolite_fdr_tb.dut.u_small.u_cg_other.probe 1 10\n")
    with pytest.raises(gate_activity.ActivityError):
        gate_activity.tabulate(
            gate_activity.read_log(files["run.log"]), *gate_activity.read_netlist(files["netlist.v"]),
            gate_activity.read_enables([files["small.sv"]]), gate_activity.read_instances(files["top.sv"]))


def test_fails_on_an_empty_log(files):
    files["run.log"].write_text("BENCH PASS\n")
    with pytest.raises(gate_activity.ActivityError):
        gate_activity.tabulate(
            gate_activity.read_log(files["run.log"]), *gate_activity.read_netlist(files["netlist.v"]),
            gate_activity.read_enables([files["small.sv"]]), gate_activity.read_instances(files["top.sv"]))
