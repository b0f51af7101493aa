# Loop convergence checks

import math

import pytest

from fdr_model import vectors

GD_UNITS = 1 << 24


@pytest.fixture(scope="module")
def loop_results():
    available = vectors.cases()
    return {name: vectors.run_case(available[name]) for name in ("loop_dump64", "loop_dump128")}


def wrapped_turns(value):
    return (value / (1 << 32) + 0.5) % 1.0 - 0.5


@pytest.mark.parametrize("name", ["loop_dump64", "loop_dump128"])
def test_loop_converges_to_true_delay_and_phase(loop_results, name):
    result = loop_results[name]
    for b, records in sorted(result.loop_records.items()):
        stimulus = result.case.bands[b]
        final = records[-1]
        delay = final.gd_avg / GD_UNITS
        phase = wrapped_turns(final.ph_avg) * 2 * math.pi
        print(f"{name} band {b}: delay {delay:+.4f} of {stimulus.delay:+.4f} samples, "
              f"angle {phase:+.3f} against phase {stimulus.phase:+.3f} rad")
        assert abs(delay - stimulus.delay) < 1.0 / 32
        assert abs(phase + stimulus.phase) < 0.05


def settling_spread(settle_by_case, pairs):
    spread = 0
    for b in range(4):
        figures = [settle[band] for settle in settle_by_case for band in pairs(b)]
        print(f"bands {pairs(b)}: settled after {figures} dumps")
        if vectors.NEVER in figures:
            return vectors.NEVER
        spread = max(spread, max(figures) - min(figures))
    return spread


def test_settling_is_the_same_at_both_front_end_gains(loop_results):
    # bands b and b+4 differ in front-end gain by 6 dB
    for result in loop_results.values():
        assert settling_spread([result.settle], lambda b: (b, b + 4)) <= 1


def test_settling_is_close_at_both_dump_lengths(loop_results):
    # the first dump holds the warm-up, which is a larger share of a short dump
    settle = [result.settle for result in loop_results.values()]
    assert settling_spread(settle, lambda b: (b, b + 4)) <= 3


def test_settling_check_sees_a_gain_change(loop_results):
    # without normalization, a doubled dump and a 6 dB pilot rise multiply the loop gain by 16
    case = vectors.cases()["loop_dump64"]
    case.gd_shift -= 4
    faster = vectors.run_case(case)
    assert settling_spread([loop_results["loop_dump64"].settle, faster.settle], lambda b: (b,)) > 3


def test_loops_off_hold_the_estimates():
    case = vectors.cases()["loop_dump64"]
    case.loop_enable = 0
    case.ticks = 640
    result = vectors.run_case(case)
    for band, outputs in result.outputs.items():
        assert not any(o.corrected for o in outputs)
        assert all(r.gd_avg == 0 and r.ph_avg == 0 for r in result.loop_records[band])
