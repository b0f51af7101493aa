# Verdict of a simulation log

import os
import sys

import small_block

sys.path.insert(0, os.path.join(small_block.ROOT, "scripts", "switch_test"))

import netlist_sim  # noqa: E402

GOOD = ["INFO started", "PASS pulses 10 phases", "PASS fifo none lost", "SUMMARY 0 failed checks"]


def test_passes_a_complete_log():
    assert netlist_sim.judge(0, GOOD, ["pulses", "fifo"])


def test_fails_on_a_fail_line():
    assert not netlist_sim.judge(0, GOOD + ["FAIL outputs band 3 differs"], ["pulses", "fifo"])


def test_fails_on_a_missing_check():
    assert not netlist_sim.judge(0, GOOD, ["pulses", "fifo", "outputs"])


def test_fails_without_the_summary():
    assert not netlist_sim.judge(0, GOOD[:-1], ["pulses", "fifo"])


def test_fails_on_the_exit_code():
    assert not netlist_sim.judge(1, GOOD, ["pulses", "fifo"])


def test_fails_on_a_simulator_error():
    assert not netlist_sim.judge(0, GOOD + ["bench.sv:12: error: unknown module"], ["pulses", "fifo"])
