"""Bit-accurate two-tone pilot correlator.

Each band has its own correlator state. Everything is counted in the band's
tick index t (ticks since the band's start, parked ticks included), so the
state never depends on the core clock.

Tone oscillators
    Tone k of a band has a 32-bit phase that is 0 in tick 0 and advances by
    its frequency word F_k (PILOT_F1, PILOT_F2) once a tick, issued or
    parked: phase_k(t) = t * F_k mod 2**32. A re-centre by n ticks adds
    n * F_k.

Sine and cosine table
    The table index is the top TABLE_BITS = 8 bits of the phase. A quarter
    wave of 64 entries holds round(2047 sin(pi/2 (j + 0.5) / 64)), so every
    entry is the sine at the centre of its phase bin and
    sin_table(n) = sin(2 pi (n + 0.5) / 256) * 2047 (rounded) by symmetry.
    cos_table(n) = sin_table(n + 64). Both are signed 12-bit.

Mixing
    The correlator input is the 14-bit rounded output (corr_i, corr_q). With
    c_k = cos_table(idx_k) and s_k = sin_table(idx_k), tone k gives
        re_k = i * c_k + q * s_k
        im_k = q * c_k - i * s_k
    that is (i + jq) * exp(-j theta_k), exact (26-bit signed).

Dump
    A dump is L = 2**(6 + min(dump_log2, 10)) consecutive ticks, the first
    starting at tick 0. dump_log2 is latched at the start of each dump. The
    four accumulators (re_1, im_1, re_2, im_2) are summed exactly over the
    samples of the dump, in DUMP_BITS = 42 bits signed (no wrap is possible).
    The dump is complete at the sample of its last tick.

    A dump is kept (used by the loops) only when every tick of it had a
    sample, no mode switch fell inside it (a switch at its first tick does not
    count) and no re-centre fell inside it. A dump whose last tick has no
    sample produces no dump at all, and its accumulators are dropped.

    dump_index counts the dumps produced since the band start (12 bits,
    wrapping), kept or not.

Correlator(f1, f2, dump_log2) models one band:
    push(t, i, q)       the sample of tick t (ticks must increase);
                        returns a Dump or None
    switch(t)           tick t is the first tick in a new mode
    set_dump_log2(v)    takes effect at the next dump start
"""

import math
from collections import namedtuple

TABLE_BITS = 8
QUARTER_ENTRIES = 1 << (TABLE_BITS - 2)
TABLE_AMPLITUDE = 2047
PHASE_BITS = 32
PHASE_MASK = (1 << PHASE_BITS) - 1
INPUT_BITS = 14
PRODUCT_BITS = 26
DUMP_LOG2_BASE = 6
DUMP_LOG2_MAX = 10
DUMP_BITS = PRODUCT_BITS + DUMP_LOG2_BASE + DUMP_LOG2_MAX
INDEX_BITS = 12

QUARTER_TABLE = tuple(
    int(round(TABLE_AMPLITUDE * math.sin(math.pi / 2 * (j + 0.5) / QUARTER_ENTRIES)))
    for j in range(QUARTER_ENTRIES)
)

Dump = namedtuple("Dump", "index keep value")
Dump.__doc__ = """One completed dump.

index: dump count since the band start, modulo 2**12
keep:  1 when the loops may use the dump
value: (re_1, im_1, re_2, im_2), signed 42-bit ints
"""


def sin_table(index):
    """Return the table sine for an 8-bit index."""
    index = int(index) & ((1 << TABLE_BITS) - 1)
    quadrant = index >> (TABLE_BITS - 2)
    j = index & (QUARTER_ENTRIES - 1)
    if quadrant & 1:
        j = QUARTER_ENTRIES - 1 - j
    value = QUARTER_TABLE[j]
    return -value if quadrant & 2 else value


def cos_table(index):
    """Return the table cosine for an 8-bit index."""
    return sin_table(int(index) + QUARTER_ENTRIES)


def table_index(phase):
    """Return the table index of a 32-bit tone phase (its top 8 bits)."""
    return (int(phase) & PHASE_MASK) >> (PHASE_BITS - TABLE_BITS)


def tone_phase(tick, frequency):
    """Return the phase of a tone in the band's tick t."""
    return (int(tick) * int(frequency)) & PHASE_MASK


def mix(i, q, phase):
    """Return (re, im) of (i + jq) * exp(-j phase) with the table values."""
    index = table_index(phase)
    c = cos_table(index)
    s = sin_table(index)
    return i * c + q * s, q * c - i * s


def dump_length(dump_log2):
    """Return the dump length in ticks for a CONTROL.dump_log2 value."""
    return 1 << (DUMP_LOG2_BASE + min(int(dump_log2), DUMP_LOG2_MAX))


class Correlator:
    """Pilot correlator of one band, in tick-index time."""

    def __init__(self, f1, f2, dump_log2=6):
        self.f1 = int(f1) & PHASE_MASK
        self.f2 = int(f2) & PHASE_MASK
        self.next_log2 = dump_log2
        self.dump_start = 0
        self.length = dump_length(dump_log2)
        self.sums = [0, 0, 0, 0]
        self.samples = 0
        self.spoiled = False
        self.index = 0
        self.last_tick = -1
        self.shift = 0

    def set_dump_log2(self, value):
        """Set dump_log2 for the next dump start."""
        self.next_log2 = value

    def recentre(self, tick, ticks):
        """Move the band's tick index by `ticks` from tick `tick` on.

        Later calls keep using the band's own tick count; the model adds the
        shift to it. The dump that the move falls in is discarded.
        """
        self._roll(tick)
        self.shift += ticks
        self.spoiled = True

    def switch(self, tick):
        """Mark tick `tick` as the first tick in a new mode."""
        self._roll(tick)
        if tick + self.shift != self.dump_start:
            self.spoiled = True

    def push(self, tick, i, q):
        """Accumulate the sample of tick `tick`; return a Dump at a dump's last tick."""
        if tick <= self.last_tick:
            raise ValueError("ticks must increase")
        self._roll(tick)
        t = tick + self.shift
        if t != self.dump_start + self.samples:
            self.spoiled = True
        self.last_tick = tick

        re1, im1 = mix(i, q, tone_phase(t, self.f1))
        re2, im2 = mix(i, q, tone_phase(t, self.f2))
        for k, value in enumerate((re1, im1, re2, im2)):
            self.sums[k] += value
        self.samples = t - self.dump_start + 1

        if t != self.dump_start + self.length - 1:
            return None
        dump = Dump(index=self.index, keep=int(not self.spoiled), value=tuple(self.sums))
        self.index = (self.index + 1) & ((1 << INDEX_BITS) - 1)
        self._start(t + 1)
        return dump

    def _roll(self, tick):
        # drop dumps that ended without their last sample
        t = tick + self.shift
        while t >= self.dump_start + self.length:
            self._start(self.dump_start + self.length)

    def _start(self, t):
        self.dump_start = t
        self.length = dump_length(self.next_log2)
        self.sums = [0, 0, 0, 0]
        self.samples = 0
        self.spoiled = False
