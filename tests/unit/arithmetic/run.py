#!/usr/bin/env python3
"""Arithmetic chain unit test

Checks fdr_farrow, fdr_cordic and fdr_output against the reference model on
random windows, fractions and angles. With --corrupt one expected value is
altered, and the run must then fail.
"""

import argparse
import pathlib
import shutil
import subprocess
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from fdr_model import cordic, farrow, output  # noqa: E402


def pack(fields):
    """Pack (value, width) pairs, first pair in the least significant bits."""
    word = 0
    shift = 0
    for value, width in fields:
        word |= (int(value) & ((1 << width) - 1)) << shift
        shift += width
    return word


def write_vectors(folder, taps, count, corrupt, seed):
    rng = np.random.default_rng(seed)

    # mix full-scale noise with smooth tones so both extremes are covered
    windows_i = rng.integers(-2048, 2048, (count, taps))
    windows_q = rng.integers(-2048, 2048, (count, taps))
    smooth = rng.random(count) < 0.5
    phase = rng.uniform(0, 2 * np.pi, count)[:, None]
    ramp = np.arange(taps)[None, :] * rng.uniform(0, 1.5, count)[:, None]
    windows_i[smooth] = np.rint(2047 * np.cos(ramp + phase))[smooth]
    windows_q[smooth] = np.rint(2047 * np.sin(ramp + phase))[smooth]
    mu = rng.integers(0, 4096, count)
    mu[:8] = [0, 4095, 0, 4095, 2048, 1, 4094, 2047]
    band = rng.integers(0, 8, count)
    angles = rng.integers(0, 65536, 8)
    angles[:4] = [0, 0x4000, 0x8000, 0xE000]

    farrow_i = farrow.interpolate_array(windows_i, mu, taps)
    farrow_q = farrow.interpolate_array(windows_q, mu, taps)
    cordic_i, cordic_q = cordic.rotate_array(farrow_i, farrow_q, angles[band])
    out_i = output.round14_array(cordic_i)
    out_q = output.round14_array(cordic_q)
    if corrupt:
        out_i[count // 2] ^= 1

    digits_in = (2 * 12 * taps + 15 + 3) // 4
    digits_out = (4 * 16 + 2 * 14 + 3) // 4
    with open(folder / "stimulus.hex", "w") as handle:
        for v in range(count):
            fields = [(x, 12) for x in windows_i[v]] + [(x, 12) for x in windows_q[v]]
            fields += [(mu[v], 12), (band[v], 3)]
            handle.write(f"{pack(fields):0{digits_in}x}\n")
    with open(folder / "expected.hex", "w") as handle:
        for v in range(count):
            fields = [(out_i[v], 14), (out_q[v], 14), (cordic_i[v], 16), (cordic_q[v], 16),
                      (farrow_i[v], 16), (farrow_q[v], 16)]
            handle.write(f"{pack(fields):0{digits_out}x}\n")
    with open(folder / "angles.hex", "w") as handle:
        for angle in angles:
            handle.write(f"{int(angle):04x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--taps", type=int, default=6)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "datapath" / "unit_arithmetic")
    arguments = parser.parse_args()

    if shutil.which("verilator") is None:
        print("FAIL: verilator not found")
        return 1

    folder = arguments.build / f"taps{arguments.taps}"
    folder.mkdir(parents=True, exist_ok=True)
    print(f"writing {arguments.vectors} vectors for {arguments.taps} taps to {folder}")
    write_vectors(folder, arguments.taps, arguments.vectors, arguments.corrupt, arguments.seed)

    print("building the testbench")
    sources = [ROOT / "rtl" / name for name in
               ("fdr_pkg.sv", "fdr_farrow_lane.sv", "fdr_farrow.sv", "fdr_cordic.sv", "fdr_output.sv")]
    command = ["verilator", "--binary", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               f"-I{ROOT / 'rtl'}", "--top-module", "tb_arithmetic",
               f"-GFARROW_TAPS={arguments.taps}", f"-GVECTORS={arguments.vectors}",
               "--Mdir", str(folder / "obj"), *map(str, sources),
               str(pathlib.Path(__file__).with_name("tb_arithmetic.sv"))]
    build = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=900)
    if build.returncode != 0:
        print(build.stdout[-2000:], build.stderr[-2000:])
        print("FAIL: build")
        return 1

    print("running")
    try:
        run = subprocess.run([str(folder / "obj" / "Vtb_arithmetic")], cwd=folder,
                             capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        print("FAIL: time-out")
        return 1
    print(run.stdout.strip())
    if run.returncode != 0 or "PASS" not in run.stdout:
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
