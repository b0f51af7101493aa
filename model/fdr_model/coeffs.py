"""Fixed Farrow coefficients.

The interpolator evaluates, for each of the FARROW_TAPS window samples x[j],
a cubic polynomial in the fractional position mu:

    y(mu) = sum_j x[j] * (C[0][j] + C[1][j] mu + C[2][j] mu^2 + C[3][j] mu^3)

Tap j sits at offset d_j = j - (taps/2 - 1) from the integer position, so the
sample at the position itself is x[taps/2 - 1] and mu = 0 selects it.

The real-valued coefficients are the least-squares fit of the ideal
fractional delay exp(j w (d_j - mu)) over the passband 0 <= w <= PASSBAND * pi
and over 0 <= mu <= 1, sampled on a uniform grid of both. The fit is
constrained so that:

* the filter passes x[taps/2 - 1] unchanged at mu = 0, which makes C[0] a unit
  impulse and removes the c0 sub-filter,
* it passes x[taps/2] unchanged at mu = 1, so that consecutive positions join
  without a step,
* the DC gain is exactly one at every mu (each of C[1], C[2] and C[3] sums to
  zero over the taps).

The coefficients are then scaled by 2**COEF_FRAC and rounded. Rounding is
repaired in integers to keep the three constraints exact: the sums of C[1]
and C[2] are corrected at the centre tap, and C[3] is taken from the mu = 1
constraint tap by tap.

Running this module as a script writes the generated SystemVerilog include
(rtl/fdr_farrow_coeffs.svh) with the coefficients as canonical signed digits,
plus the datapath widths derived from the coefficient bounds.
"""

import argparse
import pathlib

import numpy as np

COEF_FRAC = 12
HORNER_FRAC = 5
MU_BITS = 12
SAMPLE_BITS = 12
OUTPUT_BITS = 16
OUTPUT_FRAC = 3
PASSBAND = 0.5
SUPPORTED_TAPS = (4, 6, 8)

_FREQ_POINTS = 64
_MU_POINTS = 65


def offsets(taps):
    """Return the tap offsets d_j from the integer position, oldest first."""
    _check_taps(taps)
    return np.arange(taps) - (taps // 2 - 1)


def design_real(taps):
    """Return the unquantized coefficients as a (4, taps) float array."""
    _check_taps(taps)
    d = offsets(taps).astype(float)
    centre = taps // 2 - 1

    # unknowns: C[1..3][j], ordered k-major
    unknowns = 3 * taps
    w = np.linspace(0.0, PASSBAND * np.pi, _FREQ_POINTS)
    mu = np.linspace(0.0, 1.0, _MU_POINTS)
    ww, mm = np.meshgrid(w, mu, indexing="ij")
    ww = ww.ravel()
    mm = mm.ravel()

    # error = sum_j h_j(mu) e^{j w d_j} - e^{j w mu}, with C[0] fixed to the impulse
    phase = np.exp(1j * np.outer(ww, d))
    rows = np.zeros((ww.size, unknowns), dtype=complex)
    for k in range(1, 4):
        rows[:, (k - 1) * taps:k * taps] = phase * (mm ** k)[:, None]
    target = np.exp(1j * ww * mm) - phase[:, centre]
    a = np.vstack([rows.real, rows.imag])
    b = np.concatenate([target.real, target.imag])

    # equality constraints: joins at mu = 1, unit DC gain for C[1] and C[2]
    constraints = []
    values = []
    for j in range(taps):
        row = np.zeros(unknowns)
        row[j::taps] = 1.0
        constraints.append(row)
        values.append((1.0 if d[j] == 1 else 0.0) - (1.0 if j == centre else 0.0))
    for k in (1, 2):
        row = np.zeros(unknowns)
        row[(k - 1) * taps:k * taps] = 1.0
        constraints.append(row)
        values.append(0.0)
    g = np.array(constraints)
    h = np.array(values)

    # solve the KKT system of the constrained least-squares problem
    kkt = np.block([[2.0 * a.T @ a, g.T], [g, np.zeros((g.shape[0], g.shape[0]))]])
    rhs = np.concatenate([2.0 * a.T @ b, h])
    solution = np.linalg.lstsq(kkt, rhs, rcond=None)[0][:unknowns]

    coefficients = np.zeros((4, taps))
    coefficients[0, centre] = 1.0
    coefficients[1:] = solution.reshape(3, taps)
    return coefficients


def design(taps):
    """Return the integer coefficients C[k][j] (scaled by 2**COEF_FRAC) as a (4, taps) int64 array."""
    scale = 1 << COEF_FRAC
    centre = taps // 2 - 1
    real = design_real(taps)
    coefficients = np.rint(real * scale).astype(np.int64)

    # repair the rounding so that every constraint holds exactly
    coefficients[0] = 0
    coefficients[0, centre] = scale
    for k in (1, 2):
        coefficients[k, centre] -= coefficients[k].sum()
    join = np.zeros(taps, dtype=np.int64)
    join[centre + 1] = scale
    coefficients[3] = join - coefficients[0] - coefficients[1] - coefficients[2]
    return coefficients


def csd(value):
    """Return the canonical signed digits of an integer as a list of (bit, sign) pairs, LSB first."""
    digits = []
    bit = 0
    remainder = int(value)
    while remainder != 0:
        if remainder & 1:
            sign = 2 - (remainder & 3)
            digits.append((bit, sign))
            remainder -= sign
        remainder >>= 1
        bit += 1
    return digits


def bounds(taps):
    """Return the largest magnitudes reached in the Farrow datapath for any 12-bit window.

    The result is a dict with the sub-filter sums (before the shift to
    HORNER_FRAC), the Horner terms and the output, each in its own units.
    """
    coefficients = design(taps)
    peak = 1 << (SAMPLE_BITS - 1)
    mu = np.arange(1 << MU_BITS) / (1 << MU_BITS)
    sub = int(np.abs(coefficients[1:]).sum(axis=1).max()) * peak
    horner_scale = 1 << HORNER_FRAC
    coef_scale = 1 << COEF_FRAC

    # each Horner term is a polynomial in mu per tap, bounded by the sum of magnitudes
    terms = []
    polynomial = np.zeros((taps, mu.size))
    for k in (3, 2, 1, 0):
        polynomial = polynomial * mu[None, :] + coefficients[k][:, None] / coef_scale
        terms.append(float(np.abs(polynomial).sum(axis=0).max()) * peak * horner_scale)

    # truncation moves each Horner term by less than one unit per step
    horner = int(np.ceil(max(terms))) + 4
    output = int(np.ceil(terms[-1] / (1 << (HORNER_FRAC - OUTPUT_FRAC)))) + 2
    return {"sub": sub, "horner": horner, "output": output}


def widths(taps):
    """Return the signed widths of the sub-filter sums and the Horner terms."""
    limits = bounds(taps)
    return {
        "sub": _signed_width(limits["sub"]),
        "horner": _signed_width(limits["horner"]),
    }


def render_svh():
    """Return the text of the generated include."""
    lines = [
        "// Generated by model/fdr_model/coeffs.py; edit the generator and rerun it.",
        "",
        f"localparam int FARROW_COEF_FRAC = {COEF_FRAC};",
        f"localparam int FARROW_HORNER_FRAC = {HORNER_FRAC};",
        "",
    ]

    lines.append("function automatic int farrow_sub_width(input int taps);")
    lines.append("  case (taps)")
    for taps in SUPPORTED_TAPS:
        lines.append(f"    {taps}: return {widths(taps)['sub']};")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    lines.append("function automatic int farrow_horner_width(input int taps);")
    lines.append("  case (taps)")
    for taps in SUPPORTED_TAPS:
        lines.append(f"    {taps}: return {widths(taps)['horner']};")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    # the case key reads taps_k_j_bit
    lines.append("function automatic int farrow_digit(input int taps, input int k, input int j, input int bit_index);")
    lines.append("  case (taps * 10000 + k * 1000 + j * 100 + bit_index)")
    for taps in SUPPORTED_TAPS:
        coefficients = design(taps)
        for k in (1, 2, 3):
            for j in range(taps):
                for bit, sign in csd(coefficients[k, j]):
                    key = f"{taps}_{k}_{j}_{bit:02d}"
                    lines.append(f"    {key}: return {sign};")
    lines.append("    default: return 0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    return "\n".join(lines)


def _signed_width(magnitude):
    return int(magnitude).bit_length() + 1


def _check_taps(taps):
    if taps not in SUPPORTED_TAPS:
        raise ValueError(f"FARROW_TAPS must be one of {SUPPORTED_TAPS}, got {taps}")


def main():
    parser = argparse.ArgumentParser(description="Write the Farrow coefficient include.")
    default = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "fdr_farrow_coeffs.svh"
    parser.add_argument("--output", type=pathlib.Path, default=default)
    arguments = parser.parse_args()
    arguments.output.write_text(render_svh())
    print(f"wrote {arguments.output}")
    for taps in SUPPORTED_TAPS:
        print(f"taps {taps}: widths {widths(taps)}, bounds {bounds(taps)}")


if __name__ == "__main__":
    main()
