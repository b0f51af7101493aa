#!/usr/bin/env python3
"""Replay a loop bench log through the model and compare."""

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from fdr_model import correlator, loops  # noqa: E402

F1 = 0xFB000000
F2 = 0x07000000
GAINS = {"gd_shift": 7, "ph_shift": 6, "avg_shift": 2}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", type=pathlib.Path)
    arguments = parser.parse_args()

    correlators = [correlator.Correlator(F1, F2, 0) for _ in range(8)]
    band_loops = [loops.BandLoop(band=b, **GAINS) for b in range(8)]
    ticks = [0] * 8
    dumps = collections.defaultdict(collections.deque)
    deltas = collections.defaultdict(collections.deque)
    records = collections.defaultdict(collections.deque)
    counts = collections.Counter()
    errors = []

    def error(text):
        errors.append(text)
        if len(errors) <= 10:
            print("mismatch:", text)

    for number, line in enumerate(arguments.log.read_text().splitlines(), 1):
        fields = line.split()
        kind = fields[0]
        if kind == "S":
            band, i, q = (int(v) for v in fields[1:4])
            dump = correlators[band].push(ticks[band], i, q)
            ticks[band] += 1
            counts["samples"] += 1
            if dump is not None:
                dumps[band].append(dump)
                delta, _, pair = band_loops[band].update(dump)
                if dump.keep:
                    deltas[band].append(delta)
                records[band].append(pair)
        elif kind == "D":
            band, index, keep = (int(v) for v in fields[1:4])
            value = tuple(int(v) for v in fields[4:8])
            if not dumps[band]:
                error(f"line {number}: band {band} dump without a model dump")
                continue
            expected = dumps[band].popleft()
            counts["dumps"] += 1
            if (index, keep, value) != (expected.index, expected.keep, expected.value):
                error(f"line {number}: band {band} dump {index} {keep} {value}, model {expected}")
        elif kind == "C":
            band, delta = int(fields[1]), int(fields[2])
            counts["deltas"] += 1
            expected = deltas[band].popleft() if deltas[band] else None
            if delta != expected:
                error(f"line {number}: band {band} delta {delta}, model {expected}")
        elif kind == "L":
            band = int(fields[1])
            pair = (int(fields[2], 16), int(fields[3], 16))
            counts["records"] += 1
            expected = records[band].popleft() if records[band] else None
            if pair != expected:
                error(f"line {number}: band {band} records {pair[0]:016x} {pair[1]:016x}, model {expected}")
        elif kind == "R":
            band = int(fields[1])
            registers = (int(fields[2], 16), int(fields[3], 16))
            if registers != band_loops[band].registers():
                error(f"band {band} registers {registers[0]:016x} {registers[1]:016x}, "
                      f"model {band_loops[band].registers()}")
            counts["bands"] += 1

    print(f"compared {counts['samples']} samples, {counts['dumps']} dumps, {counts['deltas']} deltas, "
          f"{counts['records']} record pairs, {counts['bands']} bands")
    if counts["dumps"] == 0 or counts["bands"] == 0:
        error("nothing to compare")
    if errors:
        print(f"FAIL: {len(errors)} mismatches")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
