#!/usr/bin/env python3
# Static drop map

import argparse
import csv
import struct
import zlib

import numpy as np


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off's ir check")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true", help="the net is a ground: drop is the voltage itself")
    parser.add_argument("--pixel-um", type=float, default=1.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read every pin's voltage
    xs, ys, drops = [], [], []
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(voltage if args.ground else args.supply - voltage)
    xs = np.array(xs)
    ys = np.array(ys)
    drops = np.array(drops)
    print(f"{len(drops)} pins, worst drop {drops.max() * 1000:.2f} mV ({drops.max() / args.supply * 100:.2f}%)")

    # Keep the worst drop in each pixel
    columns = int(xs.max() / args.pixel_um) + 1
    rows = int(ys.max() / args.pixel_um) + 1
    grid = np.full((rows, columns), np.nan)
    for x, y, drop in zip((xs / args.pixel_um).astype(int), (ys / args.pixel_um).astype(int), drops):
        if np.isnan(grid[y, x]) or drop > grid[y, x]:
            grid[y, x] = drop

    # Colour from blue (no drop) to red (worst drop), black where no pin lies
    scale = np.nan_to_num(grid / drops.max(), nan=-1.0)
    pixels = np.zeros((rows, columns, 3), dtype=np.uint8)
    known = scale >= 0
    pixels[..., 0] = np.where(known, 255 * scale, 0)
    pixels[..., 2] = np.where(known, 255 * (1 - scale), 0)
    pixels[..., 1] = np.where(known, 255 * (1 - abs(2 * scale - 1)), 0)
    write_png(args.out, pixels)
    print(f"map written to {args.out}, {columns} x {rows} pixels of {args.pixel_um} um")


if __name__ == "__main__":
    main()
