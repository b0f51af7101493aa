"""Bit-accurate cubic Farrow interpolator.

The RTL (fdr_farrow) computes exactly these values. Each component (I and Q)
is interpolated on its own with the same steps:

1. Sub-filters: s_k = sum_j C[k][j] * x[j] for k = 1, 2, 3, in full
   precision (units of 2**-COEF_FRAC of an input LSB).
2. Shift to the Horner precision: c_k = s_k >> (COEF_FRAC - HORNER_FRAC),
   an arithmetic shift (floor). c0 = x[taps/2 - 1] << HORNER_FRAC, because
   C[0] is a unit impulse.
3. Horner in mu, with mu the 12-bit unsigned fraction (mu / 4096):
   t = c3
   t = ((t * mu) >> 12) + c2
   t = ((t * mu) >> 12) + c1
   y = ((t * mu) >> 12) + c0
   Every shift is arithmetic (floor).
4. Round to the 16-bit output with 3 fraction bits, half up:
   out = (y + 2**(HORNER_FRAC - 4)) >> (HORNER_FRAC - 3).
   The coefficient bounds keep out inside 16 bits for any 12-bit window, so
   there is no saturation.

The output therefore carries the input scaled by 8 (one 12-bit LSB is 8
output LSBs).
"""

import numpy as np

from . import coeffs

MU_BITS = coeffs.MU_BITS
OUTPUT_BITS = coeffs.OUTPUT_BITS

_COEFFICIENT_CACHE = {}


def coefficients(taps):
    """Return the integer coefficient array C[k][j] for a tap count (cached)."""
    if taps not in _COEFFICIENT_CACHE:
        _COEFFICIENT_CACHE[taps] = coeffs.design(taps)
    return _COEFFICIENT_CACHE[taps]


def interpolate_component(samples, mu, taps):
    """Interpolate one real component.

    samples: sequence of `taps` signed 12-bit integers, oldest first; element
             taps/2 - 1 is the sample at the integer position.
    mu:      fractional position, integer 0..4095 (accumulator bits 31:20).
    taps:    FARROW_TAPS (4, 6 or 8).
    Returns the signed 16-bit result as an int.
    """
    result = interpolate_array(np.asarray(samples, dtype=np.int64)[None, :], np.asarray([mu]), taps)
    return int(result[0])


def interpolate(window, mu, taps):
    """Interpolate a complex window.

    window: sequence of `taps` (i, q) pairs of signed 12-bit integers, oldest
            first (an array of shape (taps, 2) also works); element taps/2 - 1
            is the sample at the integer position.
    mu:     fractional position, integer 0..4095 (accumulator bits 31:20).
    taps:   FARROW_TAPS (4, 6 or 8).
    Returns (i, q) as signed 16-bit ints.
    """
    data = np.asarray(window, dtype=np.int64).reshape(taps, 2)
    result = interpolate_array(data.T, np.asarray([mu, mu]), taps)
    return int(result[0]), int(result[1])


def interpolate_array(samples, mu, taps):
    """Vectorized form of interpolate_component.

    samples: int array of shape (M, taps), one window per row.
    mu:      int array of shape (M,).
    Returns an int64 array of shape (M,).
    """
    samples = np.asarray(samples, dtype=np.int64)
    mu = np.asarray(mu, dtype=np.int64)
    if samples.ndim != 2 or samples.shape[1] != taps:
        raise ValueError(f"expected windows of {taps} samples, got shape {samples.shape}")
    limit = 1 << (coeffs.SAMPLE_BITS - 1)
    if samples.min(initial=0) < -limit or samples.max(initial=0) >= limit:
        raise ValueError("window samples must be signed 12-bit")
    if mu.min(initial=0) < 0 or mu.max(initial=0) >= (1 << MU_BITS):
        raise ValueError("mu must be unsigned 12-bit")

    c = coefficients(taps)
    shift = coeffs.COEF_FRAC - coeffs.HORNER_FRAC
    sub = [None] + [(samples * c[k][None, :]).sum(axis=1) >> shift for k in (1, 2, 3)]
    c0 = samples[:, taps // 2 - 1] << coeffs.HORNER_FRAC

    # Horner in mu, truncating each product
    term = sub[3]
    term = ((term * mu) >> MU_BITS) + sub[2]
    term = ((term * mu) >> MU_BITS) + sub[1]
    term = ((term * mu) >> MU_BITS) + c0

    drop = coeffs.HORNER_FRAC - coeffs.OUTPUT_FRAC
    return (term + (1 << (drop - 1))) >> drop
