"""Grid, issue slots and accumulator arithmetic.

Grid
    A wide-mode tick lasts 10, 10, 11, 10 or 11 core cycles in that repeating
    order (52 cycles for 5 ticks). A low-power tick lasts 6 cycles. The mode
    of a tick is fixed at its first cycle, from the core copy of lp_active as
    it was in the last cycle of the previous tick. A tick that starts wide
    after a low-power tick starts the pattern again at its first length.

Issue slots
    Wide mode issues band b at offset b of every tick. Low-power mode issues
    the kept bands (the set bits of lp_bands, latched at the switch into
    low-power mode, at most the six lowest) at offsets 0 to 5 in ascending
    order. The other bands are parked, and the second add path advances them
    at offsets 0, 1, ... in ascending order. lp_bands must have exactly six
    bits set.

    issue_slots(mode, lp_bands) and park_slots(mode, lp_bands) return lists
    of (offset, band). correction_lag(mode) gives the issue-index distance
    from the issue that carried the last sample of a dump to the issue that
    adds its correction (4 wide, 7 low-power).

Epoch
    The epoch count advances once a tick and wraps after epoch_ticks + 1
    ticks. A tick whose count is 0 starts an epoch, and the first issue in
    such a tick (or the first issue after it, when the tick issues nothing)
    carries the epoch strobe. A re-centre steps the count by one tick per
    step, forward or back, in cycles without a tick start.

Accumulator
    The phase accumulator is 40 bits unsigned: bits 39:32 are the delay-line
    sample index modulo 256 and bits 31:0 the fraction, whose top 12 bits are
    mu. start_accumulator(coarse) gives the value at a band start and
    advance(acc, rate, correction) one issue or parked advance, modulo 2**40.
    A correction is a signed fraction count (2**32 is one input sample).

Scheduler(epoch_ticks, lp_bands) is the cycle-level reference of
fdr_scheduler from reset, which starts in wide mode: step(lp_active)
returns the Cycle of the current core cycle and moves on. lp_bands is
latched at every switch into low-power mode.
"""

from collections import namedtuple

WIDE = 0
LOWPOWER = 1

WIDE_TICK_LENGTHS = (10, 10, 11, 10, 11)
LOWPOWER_TICK_LENGTH = 6
WIDE_BANDS = 8
LOWPOWER_SLOTS = 6

ACC_BITS = 40
ACC_FRACTION_BITS = 32
ACC_MASK = (1 << ACC_BITS) - 1
MU_BITS = 12

CORRECTION_LAG = {WIDE: 4, LOWPOWER: 7}

Cycle = namedtuple("Cycle", "tick lp_mode epoch_start slot_band park_band")
Cycle.__doc__ = """One core cycle of the scheduler.

tick:        1 in the first cycle of a tick
lp_mode:     mode of the current tick (0 wide, 1 low-power)
epoch_start: 1 in the first cycle of a tick that starts an epoch
slot_band:   band issued in this cycle, or None
park_band:   parked band advanced on the second add path in this cycle, or None
"""


def kept_bands(lp_bands):
    """Return the bands issued in low-power mode, ascending, at most six."""
    return [b for b in range(WIDE_BANDS) if (lp_bands >> b) & 1][:LOWPOWER_SLOTS]


def parked_bands(lp_bands):
    """Return the bands parked in low-power mode, ascending."""
    kept = kept_bands(lp_bands)
    return [b for b in range(WIDE_BANDS) if b not in kept][:LOWPOWER_SLOTS]


def issue_slots(mode, lp_bands=0x3F):
    """Return the issue slots of a tick as a list of (offset, band)."""
    if mode == WIDE:
        return [(b, b) for b in range(WIDE_BANDS)]
    return list(enumerate(kept_bands(lp_bands)))


def park_slots(mode, lp_bands=0x3F):
    """Return the second-add-path slots of a tick as a list of (offset, band)."""
    if mode == WIDE:
        return []
    return list(enumerate(parked_bands(lp_bands)))


def correction_lag(mode):
    """Return the issue-index distance from a dump's last sample to its correction."""
    return CORRECTION_LAG[mode]


def start_accumulator(coarse):
    """Return the accumulator of a band at its start: integer (-coarse) mod 256, fraction 0."""
    return ((-int(coarse)) % 256) << ACC_FRACTION_BITS


def advance(acc, rate, correction=0):
    """Return acc + rate + correction modulo 2**40 (correction signed)."""
    return (int(acc) + int(rate) + int(correction)) & ACC_MASK


def mu(acc):
    """Return mu, the accumulator bits 31:20."""
    return (int(acc) >> (ACC_FRACTION_BITS - MU_BITS)) & ((1 << MU_BITS) - 1)


def integer_step(before, after):
    """Return the signed change of the integer part between two accumulator values."""
    step = ((int(after) >> ACC_FRACTION_BITS) - (int(before) >> ACC_FRACTION_BITS)) & 0xFF
    return step - 256 if step >= 128 else step


class Scheduler:
    """Cycle-level reference of fdr_scheduler."""

    def __init__(self, epoch_ticks=1023, lp_bands=0x3F):
        self.epoch_ticks = epoch_ticks
        self.lp_bands = lp_bands
        self.mode = WIDE
        self.latched_bands = lp_bands
        self.phase = 0
        self.offset = 0
        self.epoch = 0
        self.recentre_due = 0
        self.sampled_mode = self.mode

    def tick_length(self):
        if self.mode == LOWPOWER:
            return LOWPOWER_TICK_LENGTH
        return WIDE_TICK_LENGTHS[self.phase]

    def recentre(self, back=False):
        """Queue one re-centre step of the epoch count."""
        self.recentre_due += -1 if back else 1

    def step(self, lp_active):
        """Return the Cycle of the current cycle, then move to the next one.

        lp_active is the core copy of the mode in the current cycle. It is
        used only in the second last cycle of a tick.
        """
        tick = self.offset == 0
        slots = dict(issue_slots(self.mode, self.latched_bands))
        parks = dict(park_slots(self.mode, self.latched_bands))
        cycle = Cycle(
            tick=int(tick),
            lp_mode=self.mode,
            epoch_start=int(tick and self.epoch == 0),
            slot_band=slots.get(self.offset),
            park_band=parks.get(self.offset),
        )

        # advance the epoch count at a tick, or apply one re-centre step
        period = self.epoch_ticks + 1
        if tick:
            self.epoch = (self.epoch + 1) % period
        elif self.recentre_due > 0:
            self.epoch = (self.epoch + 1) % period
            self.recentre_due -= 1
        elif self.recentre_due < 0:
            self.epoch = (self.epoch - 1) % period
            self.recentre_due += 1

        # move to the next cycle, changing mode only at a tick boundary
        if self.offset == self.tick_length() - 2:
            self.sampled_mode = LOWPOWER if lp_active else WIDE
        self.offset += 1
        if self.offset == self.tick_length():
            self.offset = 0
            next_mode = self.sampled_mode
            if self.mode == WIDE:
                self.phase = (self.phase + 1) % len(WIDE_TICK_LENGTHS)
            if next_mode != self.mode:
                self.phase = 0
                if next_mode == LOWPOWER:
                    self.latched_bands = self.lp_bands
            self.mode = next_mode
        return cycle
