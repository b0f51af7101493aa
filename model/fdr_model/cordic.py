"""Bit-accurate CORDIC rotator.

rotate(i, q, angle) returns (i + jq) * exp(j * 2 pi * angle / 65536), that is
a counterclockwise rotation by the 16-bit angle, with the CORDIC gain
compensated. The RTL (fdr_cordic) computes exactly these values:

1. Widen: x = i << GUARD, y = q << GUARD (signed, DATA_WIDTH bits).
2. Quarter turn: quadrant = ((angle + 0x2000) >> 14) & 3 and the residual
   r = angle - quadrant * 0x4000 as a signed 16-bit value in
   [-0x2000, 0x1FFF]. The vector is turned by quadrant * 90 degrees
   (1: (-y, x), 2: (-x, -y), 3: (y, -x)).
3. Iterations k = 0 .. ITERATIONS-1 on z = r << ANGLE_FRAC:
   z >= 0: x, y, z = x - (y >> k), y + (x >> k), z - ATAN[k]
   z < 0:  x, y, z = x + (y >> k), y - (x >> k), z + ATAN[k]
   with arithmetic (floor) shifts and ATAN[k] the rounded
   atan(2**-k) / (2 pi) * 2**(16 + ANGLE_FRAC).
4. Gain: out = (x * GAIN + 2**(GAIN_FRAC + GUARD - 1)) >> (GAIN_FRAC + GUARD),
   GAIN = round(2**GAIN_FRAC / prod(sqrt(1 + 2**-2k))), then saturated to
   signed 16 bits. The same for y.
"""

import math

import numpy as np

INPUT_BITS = 16
GUARD = 3
DATA_WIDTH = 21
ITERATIONS = 16
ANGLE_FRAC = 4
ANGLE_WIDTH = 16 + ANGLE_FRAC
GAIN_FRAC = 16
OUTPUT_MAX = (1 << 15) - 1
OUTPUT_MIN = -(1 << 15)

ATAN = tuple(
    int(round(math.atan(2.0 ** -k) / (2.0 * math.pi) * (1 << (16 + ANGLE_FRAC))))
    for k in range(ITERATIONS)
)
GAIN = int(round((1 << GAIN_FRAC) / math.prod(math.sqrt(1.0 + 2.0 ** (-2 * k)) for k in range(ITERATIONS))))


def rotate(i, q, angle):
    """Rotate one sample.

    i, q:  signed 16-bit ints (the Farrow output).
    angle: unsigned 16-bit int, 2**16 = 2 pi, counterclockwise.
    Returns (i, q) as signed 16-bit ints.
    """
    out_i, out_q = rotate_array(np.asarray([i]), np.asarray([q]), np.asarray([angle]))
    return int(out_i[0]), int(out_q[0])


def rotate_array(i, q, angle):
    """Vectorized rotate on int arrays of equal shape; returns (i, q) int64 arrays."""
    x = np.asarray(i, dtype=np.int64)
    y = np.asarray(q, dtype=np.int64)
    angle = np.asarray(angle, dtype=np.int64)
    limit = 1 << (INPUT_BITS - 1)
    for values in (x, y):
        if values.min(initial=0) < -limit or values.max(initial=0) >= limit:
            raise ValueError("rotator inputs must be signed 16-bit")
    if angle.min(initial=0) < 0 or angle.max(initial=0) > 0xFFFF:
        raise ValueError("angle must be unsigned 16-bit")

    x = x << GUARD
    y = y << GUARD

    # quarter turn to the nearest multiple of 90 degrees
    quadrant = ((angle + 0x2000) >> 14) & 3
    residual = (angle - (quadrant << 14)) & 0xFFFF
    residual = np.where(residual >= 0x8000, residual - 0x10000, residual)
    turned_x = np.select([quadrant == 1, quadrant == 2, quadrant == 3], [-y, -x, y], x)
    turned_y = np.select([quadrant == 1, quadrant == 2, quadrant == 3], [x, -y, -x], y)
    x = turned_x
    y = turned_y
    z = residual << ANGLE_FRAC

    # micro-rotations
    for k in range(ITERATIONS):
        up = z >= 0
        next_x = np.where(up, x - (y >> k), x + (y >> k))
        next_y = np.where(up, y + (x >> k), y - (x >> k))
        z = np.where(up, z - ATAN[k], z + ATAN[k])
        x = next_x
        y = next_y
        _check_width(x, DATA_WIDTH)
        _check_width(y, DATA_WIDTH)
        _check_width(z, ANGLE_WIDTH)

    # gain compensation and rounding
    drop = GAIN_FRAC + GUARD
    out_x = (x * GAIN + (1 << (drop - 1))) >> drop
    out_y = (y * GAIN + (1 << (drop - 1))) >> drop
    return np.clip(out_x, OUTPUT_MIN, OUTPUT_MAX), np.clip(out_y, OUTPUT_MIN, OUTPUT_MAX)


def _check_width(values, width):
    limit = 1 << (width - 1)
    if values.min(initial=0) < -limit or values.max(initial=0) >= limit:
        raise OverflowError(f"CORDIC value leaves {width} bits")
