"""Bit-accurate group-delay and phase loops.

BandLoop(gd_shift, ph_shift, avg_shift, loop_enable).update(dump) runs one
dump through the loops of one band and returns (delta, angle, records).
All shifts are arithmetic (floor).

Normalization
    Each tone's dump (re, im), 42-bit signed, is scaled by a power of two so
    that its larger magnitude bit lands at bit 14 of a 16-bit word. With
    u = (re ^ sign(re)) | (im ^ sign(im)) over bits 40:0 and z the count of
    leading zeros of u in those 41 bits (41 when u is 0), the normalized
    values are bits 41:26 of (re << z) and (im << z), signed 16-bit. Tone 1
    and tone 2 are scaled separately, so the result depends neither on the
    dump length nor on the pilot levels.

Cross products
    With normalized (a1r, a1i) and (a2r, a2i):
        p = a1i * a2r,  r = a1r * a2i   (signed 32-bit)
    Im(A1 conj(A2)) = p - r is the group-delay error (tone 2 must lie above
    tone 1 as a signed frequency) and -Im(A1 A2) = -(p + r) the phase error.

LMS update (only for a kept dump with loop_enable set; otherwise held)
    gd_est = sat32(gd_est + (p >> gd_shift) - (r >> gd_shift))
    ph_est = (ph_est - (p >> ph_shift) - (r >> ph_shift)) mod 2**32
    gd_est is signed, 2**24 units per input sample. ph_est is unsigned,
    2**32 units per turn.

Averager and correction
    inc_gd = clamp((gd_est - gd_avg) >> avg_shift, -2**22, 2**22)
    inc_ph = wrap32(ph_est - ph_avg) >> avg_shift
    gd_avg += inc_gd, ph_avg = (ph_avg + inc_ph) mod 2**32
    delta = inc_gd << 8 (accumulator fraction units, at most 1/4 sample,
    signed 32-bit), angle = ph_avg >> 16 (the CORDIC angle, 2**16 a turn).
    A dump that is not used gives delta 0 and no correction.

    The sum of the deltas is exactly 2**8 times the change of gd_avg. The band
    state applies a delta at the band's issue correction_lag(mode) ticks
    after the dump's last sample, or holds it as pending correction while the
    band is parked, refilling or at an occupancy bound.

Records
    Each dump, kept or not, writes one 64-bit record into each log:
        bits 63:61 band, 60 kept, 59:48 dump index,
        47:32 error (bits 32:17 of the 33-bit error), 31:0 estimate after
    the update. The delay log holds p - r and gd_est, the phase log -(p + r)
    and ph_est.

Registers
    GD_EST = {gd_avg, gd_est} and PH_EST = {ph_avg, ph_est}, 32 bits each.
"""

from collections import namedtuple

DUMP_BITS = 42
NORMAL_BITS = 16
NORMAL_TOP = 14
ESTIMATE_BITS = 32
GD_UNITS_PER_SAMPLE = 1 << 24
DELTA_SHIFT = 8
INCREMENT_LIMIT = 1 << 22
ANGLE_BITS = 16
ERROR_BITS = 33
RECORD_ERROR_BITS = 16

_MASK32 = (1 << 32) - 1

LoopState = namedtuple("LoopState", "gd_est gd_avg ph_est ph_avg")


def _signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def _saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def leading_zeros(re, im):
    """Return the normalization shift z of one tone's dump."""
    width = DUMP_BITS - 1
    u = 0
    for value in (re, im):
        v = int(value) & ((1 << DUMP_BITS) - 1)
        if v >> width:
            v = ~v & ((1 << DUMP_BITS) - 1)
        u |= v
    u &= (1 << width) - 1
    return width - u.bit_length()


def normalize(re, im):
    """Return the normalized (re, im) of one tone's dump as signed 16-bit ints."""
    z = leading_zeros(re, im)
    drop = DUMP_BITS - NORMAL_BITS
    return _signed((int(re) << z) >> drop, NORMAL_BITS), _signed((int(im) << z) >> drop, NORMAL_BITS)


def cross_products(value):
    """Return (p, r) of a dump value (re_1, im_1, re_2, im_2)."""
    a1r, a1i = normalize(value[0], value[1])
    a2r, a2i = normalize(value[2], value[3])
    return a1i * a2r, a1r * a2i


def record(band, keep, index, error, estimate):
    """Pack one 64-bit log record."""
    error_field = (int(error) >> (ERROR_BITS - RECORD_ERROR_BITS)) & ((1 << RECORD_ERROR_BITS) - 1)
    return ((band & 7) << 61) | ((keep & 1) << 60) | ((index & 0xFFF) << 48) | (error_field << 32) | (
        int(estimate) & _MASK32)


class BandLoop:
    """Group-delay and phase loops of one band."""

    def __init__(self, gd_shift=6, ph_shift=6, avg_shift=4, loop_enable=1, band=0):
        self.gd_shift = gd_shift
        self.ph_shift = ph_shift
        self.avg_shift = avg_shift
        self.loop_enable = loop_enable
        self.band = band
        self.gd_est = 0
        self.gd_avg = 0
        self.ph_est = 0
        self.ph_avg = 0

    def state(self):
        """Return the LoopState, gd values signed and ph values unsigned."""
        return LoopState(self.gd_est, self.gd_avg, self.ph_est, self.ph_avg)

    def registers(self):
        """Return the GD_EST and PH_EST register words."""
        gd = ((self.gd_avg & _MASK32) << 32) | (self.gd_est & _MASK32)
        ph = (self.ph_avg << 32) | self.ph_est
        return gd, ph

    def angle(self):
        """Return the CORDIC angle of the band."""
        return self.ph_avg >> (ESTIMATE_BITS - ANGLE_BITS)

    def update(self, dump):
        """Run one Dump; return (delta, angle, (delay_record, phase_record))."""
        p, r = cross_products(dump.value)
        use = bool(dump.keep) and bool(self.loop_enable)
        delta = 0

        if use:
            # LMS update
            gd = self.gd_est + (p >> self.gd_shift) - (r >> self.gd_shift)
            self.gd_est = _saturate(gd, ESTIMATE_BITS)
            ph = self.ph_est - (p >> self.ph_shift) - (r >> self.ph_shift)
            self.ph_est = ph & _MASK32

            # exponential averager and correction
            increment = (self.gd_est - self.gd_avg) >> self.avg_shift
            increment = max(-INCREMENT_LIMIT, min(INCREMENT_LIMIT, increment))
            self.gd_avg += increment
            delta = increment << DELTA_SHIFT
            difference = _signed(self.ph_est - self.ph_avg, ESTIMATE_BITS)
            self.ph_avg = (self.ph_avg + (difference >> self.avg_shift)) & _MASK32

        records = (
            record(self.band, dump.keep, dump.index, p - r, self.gd_est),
            record(self.band, dump.keep, dump.index, -(p + r), self.ph_est),
        )
        return delta, self.angle(), records
