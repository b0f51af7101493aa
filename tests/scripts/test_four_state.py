# Four-state reset simulation

import os

import small_block

RUNNER = os.path.join(small_block.ROOT, "scripts", "four_state", "run_four_state.py")


def simulate(tmp_path, **variant):
    netlist = tmp_path / "block.v"
    netlist.write_text(small_block.netlist_text(**variant))
    return small_block.run(RUNNER, "--netlist", netlist, "--simulator", small_block.simulator_command(), "--out",
                           tmp_path / "run", "--timeout", "300")


def test_passes_when_every_control_output_is_reset(tmp_path):
    result = simulate(tmp_path)
    assert result.returncode == 0
    assert "RESULT PASS" in result.stdout


def test_fails_on_a_register_without_reset(tmp_path):
    result = simulate(tmp_path, valid_without_reset=True)
    assert result.returncode != 0
    assert "FAIL out_valid unknown" in result.stdout
    assert "PASS ring_out_valid" in result.stdout
