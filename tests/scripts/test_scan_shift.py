# Scan shift simulation

import os

import small_block

RUNNER = os.path.join(small_block.ROOT, "scripts", "scan_shift", "run_scan_shift.py")


def shift(tmp_path, **variant):
    netlist = tmp_path / "block.v"
    netlist.write_text(small_block.netlist_text(**variant))
    chains = tmp_path / "chains.txt"
    chains.write_text(small_block.chain_list_text())
    return small_block.run(RUNNER, "--netlist", netlist, "--chains", chains, "--simulator",
                           small_block.simulator_command(), "--out", tmp_path / "run", "--timeout", "300")


def test_passes_on_working_chains(tmp_path):
    result = shift(tmp_path)
    assert result.returncode == 0
    assert "RESULT PASS" in result.stdout
    assert result.stdout.count("PASS chain_") == 2 * 12


def test_fails_on_a_flop_without_the_test_clock(tmp_path):
    result = shift(tmp_path, unclocked_chain=7)
    assert result.returncode != 0
    assert "FAIL chain_7" in result.stdout
    assert "PASS chain_6" in result.stdout


def test_fails_on_a_bypassed_flop(tmp_path):
    result = shift(tmp_path, bypassed_chain=3)
    assert result.returncode != 0
    assert "FAIL chain 3" in result.stdout
