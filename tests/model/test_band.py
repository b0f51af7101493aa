# Band model checks

import numpy as np
import pytest

from fdr_model import FRACTION_BITS, scheduler
from fdr_model.band import BandConfig, BandModel
from fdr_model.vectors import FARROW_TAPS, BandStimulus, pilot_plan, rate_word


def tone(count, frequency, amplitude=1800.0):
    n = np.arange(count)
    x = amplitude * np.exp(2j * np.pi * frequency * n)
    return np.stack([np.rint(x.real), np.rint(x.imag)], axis=1).astype(np.int64)


def run(band, ticks):
    for _ in range(ticks):
        band.issue(defer=True)
    return band.flush()


# The floors sit about 1 dB under the six-tap figures. Four taps give 39.6 dB at 0.10 and 37.1 dB at 0.15 cycles
# per sample and fail. At 102.3 MS/s mu is always 0, so that case measures the rounding alone at any tap count.
@pytest.mark.parametrize("msps, frequency, floor_db", [(81.84, 0.10, 54.0), (102.3, 0.05, 77.5),
                                                       (40.92, 0.15, 68.5)])
def test_farrow_reproduces_sine(msps, frequency, floor_db):
    rate = rate_word(msps)
    band = BandModel(BandConfig(rate=rate, coarse=8, taps=FARROW_TAPS))
    band.push_inputs(tone(2400, frequency))
    outputs = run(band, 1500)

    # compare with the ideal tone at every position after the warm-up
    position = np.array([(-8 << FRACTION_BITS) + t * rate for t in range(1500)]) / (1 << FRACTION_BITS)
    seen = np.array([o.i + 1j * o.q for o in outputs]) / 2.0
    ideal = 1800.0 * np.exp(2j * np.pi * frequency * position)
    keep = position >= 3
    error = seen[keep] - ideal[keep]
    snr = 10 * np.log10(np.mean(np.abs(ideal[keep]) ** 2) / np.mean(np.abs(error) ** 2))
    print(f"{FARROW_TAPS} taps, {msps} MS/s, tone at {frequency} cycles per sample: {snr:.1f} dB, floor {floor_db} dB")
    assert snr > floor_db


def test_samples_before_the_first_read_as_zero():
    rate = rate_word(61.38)
    band = BandModel(BandConfig(rate=rate, coarse=20, taps=6))
    band.push_inputs(tone(600, 0.05))
    outputs = run(band, 200)
    partial = 0
    for o in outputs:
        integer = ((-20 << FRACTION_BITS) + o.tick * rate) >> FRACTION_BITS
        assert o.warmup == int(integer < 2)
        if integer + 3 < 0:
            assert (o.i, o.q) == (0, 0)
        elif o.warmup:
            partial += (o.i, o.q) != (0, 0)
    print(f"{partial} non-zero outputs from windows that start before sample 0")
    assert partial >= 4
    assert not outputs[-1].warmup


def test_accumulator_starts_at_minus_coarse_and_wraps():
    band = BandModel(BandConfig(rate=rate_word(102.3), coarse=5))
    assert band.accumulator == scheduler.start_accumulator(5)
    band.push_inputs(np.zeros((400, 2), dtype=np.int64))
    run(band, 300)
    assert band.accumulator == (295 << FRACTION_BITS) % (1 << 40)


def loop_band(mode, ticks, park=()):
    stimulus = BandStimulus(msps=102.3, coarse=12, pilot_bins=pilot_plan(102.3)[0], data_bin=-7,
                            delay=0.7, phase=0.4)
    f1, f2 = stimulus.pilot_words
    config = BandConfig(rate=stimulus.rate, coarse=12, pilot_f1=f1, pilot_f2=f2, dump_log2=0,
                        gd_shift=6, ph_shift=3, avg_shift=1, loop_enable=1)
    band = BandModel(config, mode)
    band.push_inputs(stimulus.samples(ticks + 64, seed=3))
    for t in range(ticks):
        if t in park:
            band.park()
        else:
            band.issue(defer=True)
    band.flush()
    return band


@pytest.mark.parametrize("mode", [scheduler.WIDE, scheduler.LOWPOWER])
def test_correction_enters_at_the_lag_after_the_dump(mode):
    band = loop_band(mode, 640)
    lag = scheduler.correction_lag(mode)
    ends = {r.tick for r in band.loop_records if r.keep}
    corrected = {o.tick for o in band.outputs if o.corrected}
    print(f"mode {mode}: dumps end at {sorted(ends)[:4]}..., corrections at {sorted(corrected)[:4]}...")
    assert corrected
    assert corrected <= {t + lag for t in ends}


def test_pending_correction_is_kept_while_parked():
    # park over the ticks where the corrections of the dumps ending at 191 and 319 are due
    park = set(range(194, 198)) | set(range(322, 325))
    band = loop_band(scheduler.WIDE, 640, park=park)
    corrected = sorted(o.tick for o in band.outputs if o.corrected)
    print(f"corrections at ticks {corrected}")
    assert 198 in corrected and 325 in corrected
    assert 195 not in corrected and 323 not in corrected

    # every delta is applied, pending or in flight, and they add up to the averaged estimate
    applied = band.position - ((-12 << FRACTION_BITS) + 640 * band.config.rate)
    in_flight = band.pending + sum(band.forwarded.values())
    assert applied + in_flight == band.loop.gd_avg << 8
