"""Band model in tick-index time"""

import dataclasses
from collections import namedtuple

import numpy as np

from . import ACC_BITS, FRACTION_BITS
from . import correlator, cordic, farrow, loops, output, scheduler

ACC_MASK = (1 << ACC_BITS) - 1
MU_SHIFT = FRACTION_BITS - farrow.MU_BITS
MU_MASK = (1 << farrow.MU_BITS) - 1

# Exact only while the angle register changes 32 to 35 cycles after the edge at
# which the rotator took the angle of the dump's last sample. A shorter offset
# ties the wide-mode lag to the phase of the 52-cycle tick pattern.
ANGLE_LAG = {scheduler.WIDE: 4, scheduler.LOWPOWER: 6}

Output = namedtuple("Output", "tick i q warmup corrected")
Output.__doc__ = """One issued output.

tick:      the band's tick index
i, q:      signed 14-bit output
warmup:    1 when the window reaches before sample 0, whose taps are then zero
corrected: 1 when a loop correction entered the accumulator in this tick
"""

LoopRecord = namedtuple("LoopRecord", "tick index keep gd_est gd_avg ph_est ph_avg delay_record phase_record")


@dataclasses.dataclass
class BandConfig:
    band: int = 0
    rate: int = 1 << FRACTION_BITS
    coarse: int = 0
    pilot_f1: int = 0
    pilot_f2: int = 0
    taps: int = 6
    dump_log2: int = 6
    gd_shift: int = 6
    ph_shift: int = 6
    avg_shift: int = 4
    loop_enable: int = 0


class BandModel:
    """One band from its start, advanced one grid tick at a time.

    Call issue() or park() once per tick. With defer=True the datapath is
    evaluated in blocks, which is much faster, and flush() returns the
    outputs. Every dump end forces a flush, because its correction feeds
    back into later positions.
    """

    def __init__(self, config, mode=scheduler.WIDE):
        self.config = config
        self.mode = mode
        self.tick = 0
        self.position = -int(config.coarse) << FRACTION_BITS
        self.samples = np.zeros((0, 2), dtype=np.int64)
        self.pending = 0
        self.forwarded = {}
        self.angle = 0
        self.angle_changes = {}
        self.correlator = correlator.Correlator(config.pilot_f1, config.pilot_f2, config.dump_log2)
        self.loop = loops.BandLoop(config.gd_shift, config.ph_shift, config.avg_shift, config.loop_enable,
                                   config.band)
        self.deferred = []
        self.outputs = []
        self.loop_records = []

    # input side
    def push_input(self, sample):
        """Append one input sample (i, q)."""
        self.push_inputs(np.asarray(sample, dtype=np.int64).reshape(1, 2))

    def push_inputs(self, samples):
        """Append input samples, an int array of shape (N, 2)."""
        samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
        self.samples = np.concatenate([self.samples, samples])

    @property
    def accumulator(self):
        """Return the 40-bit phase accumulator."""
        return self.position & ACC_MASK

    @property
    def sample_index(self):
        """Return the integer part of the position, counted from sample 0."""
        return self.position >> FRACTION_BITS

    def occupancy(self, received):
        """Return samples received minus the integer position."""
        return int(received) - self.sample_index

    # grid ticks
    def issue(self, defer=False, received=None, bounds=None):
        """Issue the band in its next tick and return its Output (None when deferred).

        With `received` (samples received so far) and `bounds` (low, high),
        a correction that would move the occupancy outside the bounds is held
        as pending instead.
        """
        tick = self.tick
        correction = self.pending + self.forwarded.pop(tick, 0)
        self.pending = 0
        if bounds is not None and correction:
            after = (self.position + self.config.rate + correction) >> FRACTION_BITS
            if not bounds[0] <= int(received) - after <= bounds[1]:
                self.pending = correction
                correction = 0
        self.angle = self.angle_changes.pop(tick, self.angle)
        self.deferred.append((tick, self.position, self.angle, int(correction != 0)))
        self.position += self.config.rate + correction
        self.tick += 1

        if tick == self._dump_end(tick) or not defer:
            self.flush()
            return None if defer else self.outputs[-1]
        return None

    def park(self):
        """Advance the band on the second add path. A correction due now waits as pending."""
        self.pending += self.forwarded.pop(self.tick, 0)
        self.angle = self.angle_changes.pop(self.tick, self.angle)
        self.position += self.config.rate
        self.tick += 1

    def switch(self, mode):
        """Enter a new mode at the band's next tick."""
        self.flush()
        self.correlator.switch(self.tick)
        self.mode = mode

    def recentre(self, ticks):
        """Move the band by a whole number of ticks, with its tone oscillators."""
        self.flush()
        self.position += ticks * self.config.rate
        self.correlator.recentre(self.tick, ticks)

    def _dump_end(self, tick):
        t = tick + self.correlator.shift
        start = self.correlator.dump_start
        length = self.correlator.length
        while t >= start + length:
            start += length
            length = correlator.dump_length(self.correlator.next_log2)
        return start + length - 1 - self.correlator.shift

    # datapath
    def flush(self):
        """Evaluate the deferred issues and return every output so far."""
        if not self.deferred:
            return self.outputs
        ticks, positions, angles, corrected = zip(*self.deferred)
        self.deferred = []
        values = self._datapath(np.asarray(positions, dtype=object), np.asarray(angles, dtype=np.int64))

        for k, tick in enumerate(ticks):
            i, q, warm = int(values[0][k]), int(values[1][k]), int(values[2][k])
            self.outputs.append(Output(tick, i, q, warm, corrected[k]))
            dump = self.correlator.push(tick, i, q)
            if dump is not None:
                self._close(tick, dump)
        return self.outputs

    def _datapath(self, positions, angles):
        taps = self.config.taps
        lead = taps // 2 - 1
        index = np.array([p >> FRACTION_BITS for p in positions], dtype=np.int64)
        mu = np.array([(p >> MU_SHIFT) & MU_MASK for p in positions], dtype=np.int64)
        warm = index < lead

        # gather the windows, oldest first, with zeros before sample 0
        last = int(index.max()) + taps - lead - 1
        if last >= len(self.samples):
            raise IndexError(f"band {self.config.band}: sample {last} needed, only {len(self.samples)} given")
        offsets = np.arange(taps) - lead
        rows = index[:, None] + offsets[None, :]
        before = rows < 0
        rows = np.where(before, 0, rows)
        window_i = np.where(before, 0, self.samples[rows, 0])
        window_q = np.where(before, 0, self.samples[rows, 1])

        fi = farrow.interpolate_array(window_i, mu, taps)
        fq = farrow.interpolate_array(window_q, mu, taps)
        ri, rq = cordic.rotate_array(fi, fq, angles)
        return output.round14_array(ri), output.round14_array(rq), warm

    def _close(self, tick, dump):
        delta, angle, records = self.loop.update(dump)
        if delta:
            due = tick + scheduler.correction_lag(self.mode)
            self.forwarded[due] = self.forwarded.get(due, 0) + delta
        self.angle_changes[tick + ANGLE_LAG[self.mode]] = angle
        state = self.loop.state()
        self.loop_records.append(LoopRecord(tick, dump.index, dump.keep, state.gd_est, state.gd_avg,
                                            state.ph_est, state.ph_avg, records[0], records[1]))
