# Clock mux output monitor

import os
import subprocess
import sys

import small_block

sys.path.insert(0, os.path.join(small_block.ROOT, "scripts", "switch_test"))

import netlist_sim  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
MUX = os.path.join(small_block.ROOT, "rtl", "fdr_clock_mux.sv")


def watch(tmp_path, scenario):
    files = netlist_sim.prepare_models(str(tmp_path / "models"), MUX)
    files += [MUX, os.path.join(small_block.ROOT, "scripts", "switch_test", "pulse_monitor.sv"),
              os.path.join(HERE, "pulse_monitor_tb.sv")]
    code, lines = netlist_sim.run_simulation(small_block.simulator_command(), "pulse_monitor_tb", files,
                                             [f"+scenario={scenario}"], str(tmp_path / "run"),
                                             str(tmp_path / "run.log"), 120)
    print("\n".join(lines[-20:]))
    return netlist_sim.judge(code, lines, ["pulses"]), lines


def test_passes_a_steady_wide_stretch(tmp_path):
    passed, lines = watch(tmp_path, "steady")
    assert passed
    assert any("shortest high 469960 fs, shortest low 469960 fs" in line for line in lines)


def test_passes_a_switch_and_return(tmp_path):
    passed, lines = watch(tmp_path, "switch")
    assert passed
    assert "SUMMARY 3 source changes" in lines


def test_fails_on_a_select_forced_in_mid_cycle(tmp_path):
    passed, lines = watch(tmp_path, "force")
    assert not passed
    assert any(line.startswith("FAIL pulses") for line in lines)
