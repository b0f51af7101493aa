# Scan chain tracing

import os
import sys

import small_block

sys.path.insert(0, os.path.join(small_block.ROOT, "scripts", "scan_shift"))

import scan_chains  # noqa: E402


def write_block(tmp_path, **variant):
    netlist = tmp_path / "block.v"
    netlist.write_text(small_block.netlist_text(**variant))
    chains = tmp_path / "chains.txt"
    chains.write_text(small_block.chain_list_text())
    return str(netlist), str(chains)


def test_traces_buffers_inverters_and_latches(tmp_path):
    netlist, chain_list = write_block(tmp_path)
    chains, problems = scan_chains.trace_all(netlist, chain_list)
    print(problems)
    assert problems == []
    assert [chain["length"] for chain in chains] == [3] * 12
    assert chains[0]["inverted"] and not chains[1]["inverted"] and chains[2]["inverted"]
    assert chains[2]["latches"] == 1


def test_fails_on_a_bypassed_flop(tmp_path):
    netlist, chain_list = write_block(tmp_path, bypassed_chain=5)
    chains, problems = scan_chains.trace_all(netlist, chain_list)
    print(problems)
    assert any(problem.startswith("chain 5") for problem in problems)


def test_fails_against_another_chain_list(tmp_path):
    netlist, chain_list = write_block(tmp_path)
    with open(chain_list) as source:
        text = source.read()
    with open(chain_list, "w") as target:
        target.write(text.replace("chain_4.flop_0\n  chain_4.flop_1", "chain_4.flop_1\n  chain_4.flop_0"))
    chains, problems = scan_chains.trace_all(netlist, chain_list)
    print(problems)
    assert any("chain 4" in problem for problem in problems)


def test_traces_a_spare_flop_behind_a_scan_multiplexer(tmp_path):
    netlist, chain_list = write_block(tmp_path, muxed_chain=3)
    with open(chain_list) as source:
        text = source.read()
    with open(chain_list, "w") as target:
        target.write(text.replace("chain 3 3\n  chain_3.flop_0\n", "chain 3 4\n  chain_3.flop_0\n  chain_3.spare\n"))
    chains, problems = scan_chains.trace_all(netlist, chain_list)
    print(problems)
    assert problems == []
    assert chains[3]["length"] == 4
    assert chains[3]["members"][1] == "chain_3.spare"


def test_fails_on_a_multiplexer_off_the_scan_enable(tmp_path):
    netlist, chain_list = write_block(tmp_path, muxed_chain=3, mux_enable="test_mode")
    chains, problems = scan_chains.trace_all(netlist, chain_list)
    print(problems)
    assert any(problem.startswith("chain 3") for problem in problems)


def test_fails_on_a_multiplexer_on_the_inverted_scan_enable(tmp_path):
    netlist, chain_list = write_block(tmp_path, muxed_chain=3, mux_enable="scan_en_n")
    chains, problems = scan_chains.trace_all(netlist, chain_list)
    print(problems)
    assert any(problem.startswith("chain 3") for problem in problems)
