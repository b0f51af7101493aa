#!/usr/bin/env python3
"""Model vectors of the survivor benches"""

import argparse
import pathlib
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from fdr_model import cordic, loops  # noqa: E402
from fdr_model.correlator import Dump  # noqa: E402

MASK32 = (1 << 32) - 1
MASK42 = (1 << 42) - 1
GAINS = {"gd_shift": 5, "ph_shift": 4, "avg_shift": 2}


def write_lines(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def rotator_vectors(folder, rng, count):
    # Spread the angles over every quadrant and residual
    angles = rng.integers(0, 1 << 16, count)
    angles[:16] = [0x0000, 0x1FFF, 0x2000, 0x3FFF, 0x4000, 0x6000, 0x8000, 0xA000,
                   0xC000, 0xE000, 0xFFFF, 0x0100, 0xFF00, 0x1000, 0xF000, 0x2001]

    # Keep the magnitude inside the rotator's range, with the axes and the corners among them
    radius = rng.uniform(0, 22000, count)
    direction = rng.uniform(0, 2 * np.pi, count)
    i = np.rint(radius * np.cos(direction)).astype(np.int64)
    q = np.rint(radius * np.sin(direction)).astype(np.int64)
    i[16:24] = [20000, -20000, 0, 0, 15000, -15000, 15000, -15000]
    q[16:24] = [0, 0, 20000, -20000, 15000, 15000, -15000, -15000]
    bands = rng.integers(0, 8, count)

    out_i, out_q = cordic.rotate_array(i, q, angles)
    stimulus = [(int(b) << 48) | (int(a) << 32) | ((int(y) & 0xFFFF) << 16) | (int(x) & 0xFFFF)
                for b, a, x, y in zip(bands, angles, i, q)]
    expected = [((int(y) & 0xFFFF) << 16) | (int(x) & 0xFFFF) for x, y in zip(out_i, out_q)]
    write_lines(folder / "rotator_in.hex", stimulus, 13)
    write_lines(folder / "rotator_out.hex", expected, 8)
    return count


def dump_value(rng):
    # Draw each tone's dump with a magnitude between 2^12 and 2^40
    value = []
    for _ in range(2):
        scale = 2.0 ** rng.uniform(12, 40)
        angle = rng.uniform(0, 2 * np.pi)
        value += [int(scale * np.cos(angle)), int(scale * np.sin(angle))]
    return tuple(value)


def loop_vectors(folder, rng, count):
    band_loops = [loops.BandLoop(band=b, **GAINS) for b in range(8)]
    indices = [0] * 8
    stimulus = []
    expected = []

    for number in range(count):
        # Run the loops on, then off with kept dumps, then both at random
        if number < count // 4:
            loop_enable = 1
        elif number < count // 2:
            loop_enable = 0
        else:
            loop_enable = int(rng.random() < 0.5)
        band = int(rng.integers(0, 8))
        keep = int(rng.random() < 0.85)
        clear = int(number > count // 2 and rng.random() < 0.03)

        # Restart the band, which clears its loop state and dump index
        if clear:
            band_loops[band] = loops.BandLoop(band=band, **GAINS)
            indices[band] = 0

        dump = Dump(index=indices[band], keep=keep, value=dump_value(rng))
        indices[band] = (indices[band] + 1) & 0xFFF
        band_loops[band].loop_enable = loop_enable
        delta, _, records = band_loops[band].update(dump)
        use = int(keep and loop_enable)

        fields = [(v & MASK42) for v in dump.value]
        word = (clear << 186) | (loop_enable << 185) | (keep << 184) | (band << 181) | (dump.index << 169)
        word |= (fields[3] << 126) | (fields[2] << 84) | (fields[1] << 42) | fields[0]
        stimulus.append(word)

        state = band_loops[band].state()
        answer = (use << 288) | ((delta & MASK32) << 256)
        answer |= (records[0] << 192) | (records[1] << 128)
        answer |= ((state.gd_avg & MASK32) << 96) | ((state.gd_est & MASK32) << 64)
        answer |= (state.ph_avg << 32) | state.ph_est
        expected.append(answer)

    write_lines(folder / "loops_in.hex", stimulus, 47)
    write_lines(folder / "loops_out.hex", expected, 73)
    return count


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rotations", type=int, default=4000)
    parser.add_argument("--dumps", type=int, default=800)
    arguments = parser.parse_args()

    arguments.folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(arguments.seed)
    rotations = rotator_vectors(arguments.folder, rng, arguments.rotations)
    dumps = loop_vectors(arguments.folder, rng, arguments.dumps)
    print(f"wrote {rotations} rotations and {dumps} dumps to {arguments.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
