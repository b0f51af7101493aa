# System model checks

import math

import numpy as np
import pytest

from fdr_model import FRACTION_BITS, scheduler, vectors
from fdr_model.band import BandConfig, BandModel
from fdr_model.system import SystemConfig, SystemModel


def parked_case(**changes):
    case = vectors.cases()["parked_bands"]
    for key, value in changes.items():
        setattr(case, key, value)
    return case


def issued_lines(result, b):
    return {o.tick: (o.i, o.q) for o in result.outputs[b]}


def test_parked_bands_return_aligned():
    # with the loops off, parking must not change any output of the band
    parked = vectors.run_case(parked_case(loop_enable=0))
    steady = vectors.run_case(parked_case(loop_enable=0, lp_enter=0, lp_leave=0))
    for b in (6, 7):
        seen = issued_lines(parked, b)
        expected = issued_lines(steady, b)
        print(f"band {b}: {len(seen)} outputs after {parked.parked[b].sum()} parked ticks")
        assert parked.parked[b].sum() == 280
        assert all(seen[t] == expected[t] for t in seen)


def test_parked_bands_keep_their_estimates():
    result = vectors.run_case(parked_case())
    case = result.case
    for b in (6, 7):
        stimulus = case.bands[b]
        records = result.loop_records[b]
        earlier, before = [r for r in records if r.tick < case.lp_enter][-2:]
        after = [r for r in records if r.tick > case.lp_leave]
        kept = [r for r in after if r.keep]

        # held through the park, then small steps because the tones kept turning
        assert (after[0].gd_avg, after[0].ph_avg) == (before.gd_avg, before.ph_avg)
        assert abs(kept[0].gd_est - before.gd_est) < 1.5 * abs(before.gd_est - earlier.gd_est)
        assert abs(kept[0].ph_est - before.ph_est) < (1 << 32) // 64

        # and the loop still converges on the band's own pilots
        delay = after[-1].gd_avg / (1 << 24)
        phase = ((after[-1].ph_avg / (1 << 32) + 0.5) % 1.0 - 0.5) * 2 * math.pi
        print(f"band {b}: {len(after)} dumps after the return, delay {delay:+.4f} of {stimulus.delay:+.2f}, "
              f"angle {phase:+.3f} against {stimulus.phase:+.2f}")
        assert len(after) >= 10
        assert abs(delay - stimulus.delay) < 1.0 / 16
        assert abs(phase + stimulus.phase) < 0.1


def first_step_after_park(stop_oscillators):
    case = parked_case()
    band = BandModel(case.band_config(6))
    band.push_inputs(case.bands[6].samples(1600, seed=5))
    for t in range(1100):
        if case.lp_enter <= t < case.lp_leave:
            band.park()
            continue
        if t == case.lp_leave and stop_oscillators:
            band.correlator.shift -= case.lp_leave - case.lp_enter
        band.issue(defer=True)
    band.flush()
    earlier, before = [r for r in band.loop_records if r.tick < case.lp_enter][-2:]
    kept = [r for r in band.loop_records if r.tick > case.lp_leave and r.keep][0]
    return abs(kept.gd_est - before.gd_est) / abs(before.gd_est - earlier.gd_est)


def test_stopped_tone_oscillators_are_seen():
    # the step check above must catch a correlator whose oscillators stopped while parked
    good = first_step_after_park(stop_oscillators=False)
    bad = first_step_after_park(stop_oscillators=True)
    print(f"first group-delay step after the return, over the last one before the park: {good:.2f}, "
          f"{bad:.2f} with stopped tones")
    assert good < 1.5
    assert bad > 1.5


@pytest.mark.parametrize("edge", ["low", "high"])
def test_outputs_hold_anywhere_in_the_switch_window(edge):
    nominal = vectors.run_case(parked_case())
    case = nominal.case
    pick = 0 if edge == "low" else 1
    moved = vectors.run_case(parked_case(lp_enter=case.switch_window(case.lp_enter)[pick],
                                         lp_leave=case.switch_window(case.lp_leave)[pick]))
    for b in case.bands:
        seen = issued_lines(moved, b)
        expected = issued_lines(nominal, b)
        common = set(seen) & set(expected)
        assert len(common) > 1000
        assert all(seen[t] == expected[t] for t in common), f"band {b} differs"
        assert [r.gd_avg for r in moved.loop_records[b]] == [r.gd_avg for r in nominal.loop_records[b]]


def test_recentre_moves_every_band_together():
    rates = [vectors.rate_word(m) for m in vectors.mixed_rates()]
    config = SystemConfig([BandConfig(band=b, rate=r, coarse=40) for b, r in enumerate(rates)],
                          epoch_ticks=127, occupancy_low=16, occupancy_high=300)

    # the front end runs 5% slow, so every occupancy drifts down
    def arrival(b, tick):
        return int(tick * rates[b] / (1 << FRACTION_BITS) * 0.95) + 4

    model = SystemModel(config, arrival=arrival)
    for b in range(8):
        model.push_inputs(b, np.zeros((2000, 2), dtype=np.int64))
    model.run(1200)
    print(f"re-centres (tick, ticks moved): {model.recentres}")
    assert model.recentres
    tick, moved = model.recentres[0]
    assert moved < 0
    for b, band in enumerate(model.bands):
        start = -40 << FRACTION_BITS
        ticks = model.tick + sum(n for _, n in model.recentres)
        assert band.position == start + ticks * rates[b]
        assert 16 <= band.occupancy(arrival(b, model.tick)) <= 300


def test_epoch_strobe_once_per_epoch():
    config = SystemConfig([BandConfig(band=b, rate=1 << FRACTION_BITS, coarse=4) for b in range(8)],
                          epoch_ticks=15)
    model = SystemModel(config)
    for b in range(8):
        model.push_inputs(b, np.zeros((200, 2), dtype=np.int64))
    model.run(64)
    flags = [sum(model.epoch_flags[b]) for b in range(8)]
    assert flags == [4, 0, 0, 0, 0, 0, 0, 0]
    assert [t for t, f in enumerate(model.epoch_flags[0]) if f] == [0, 16, 32, 48]


def test_lowpower_issues_six_bands_and_parks_two():
    config = SystemConfig([BandConfig(band=b, rate=1 << FRACTION_BITS, coarse=4) for b in range(8)],
                          lp_bands=0xF3)
    model = SystemModel(config, mode=scheduler.LOWPOWER)
    for b in range(8):
        model.push_inputs(b, np.zeros((200, 2), dtype=np.int64))
    outputs = model.run(50)
    assert [len(outputs[b]) for b in range(8)] == [50, 50, 0, 0, 50, 50, 50, 50]
    assert all(band.tick == 50 for band in model.bands)
