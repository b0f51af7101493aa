"""Bit-accurate output rounding.

The 16-bit rotator output (3 fraction bits over the 12-bit input scale) is
rounded to 14 bits by dropping two bits, half up, then saturated to the
signed 14-bit range. One output LSB is half an input LSB.
"""

import numpy as np

OUTPUT_BITS = 14
DROP_BITS = 2
OUTPUT_MAX = (1 << (OUTPUT_BITS - 1)) - 1
OUTPUT_MIN = -(1 << (OUTPUT_BITS - 1))


def round14(x):
    """Round a signed 16-bit int to signed 14 bits: clamp((x + 2) >> 2, -8192, 8191)."""
    value = (int(x) + (1 << (DROP_BITS - 1))) >> DROP_BITS
    return max(OUTPUT_MIN, min(OUTPUT_MAX, value))


def round14_array(x):
    """Vectorized round14 on an int array."""
    value = (np.asarray(x, dtype=np.int64) + (1 << (DROP_BITS - 1))) >> DROP_BITS
    return np.clip(value, OUTPUT_MIN, OUTPUT_MAX)
