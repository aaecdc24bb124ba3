#!/usr/bin/env python3
"""Static IR drop map from the sign-off's per-pin voltages of both rails."""

import argparse
import csv
import struct
import sys
import zlib

SUPPLY_V = 0.70


def read_drops(path, net):
    drops = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = SUPPLY_V - voltage if net == "VDD" else voltage
            drops.append((float(row["X location"]), float(row["Y location"]), 1000.0 * drop, row["Instance"]))
    if not drops:
        raise SystemExit(f"ir_map: no rows in {path}")
    return drops


def bin_max(drops, width, height, columns, rows):
    grid = [[0.0] * columns for _ in range(rows)]
    for x, y, drop, _ in drops:
        column = min(columns - 1, max(0, int(x / width * columns)))
        row = min(rows - 1, max(0, int(y / height * rows)))
        grid[row][column] = max(grid[row][column], drop)
    return grid


def colour(value, limit):
    # blue through green and yellow to red at the limit, white above it
    if value > limit:
        return (255, 255, 255)
    t = max(0.0, min(1.0, value / limit))
    stops = [(0.0, (20, 30, 140)), (0.33, (20, 160, 80)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            f = (t - t0) / (t1 - t0)
            return tuple(int(a + f * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for rgb in line for v in rgb) for line in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ir-dir", required=True, help="the sign-off's ir folder with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--die", nargs=2, type=float, default=(273.888, 171.180), metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--limit-mv", type=float, default=14.0)
    parser.add_argument("--png", help="picture: VDD above, VSS below, 2 um bins, red at the limit")
    parser.add_argument("--columns", type=int, default=11, help="columns of the text table")
    parser.add_argument("--rows", type=int, default=7, help="rows of the text table")
    args = parser.parse_args()

    width, height = args.die
    pictures = []
    for net in ("VDD", "VSS"):
        drops = read_drops(f"{args.ir_dir}/{net}.voltage.csv", net)
        worst = max(drops, key=lambda item: item[2])
        mean = sum(item[2] for item in drops) / len(drops)
        print(f"ir_map: {net} worst {worst[2]:.2f} mV ({100 * worst[2] / (1000 * SUPPLY_V):.2f}%) at "
              f"{worst[3]} ({worst[0]:.1f}, {worst[1]:.1f}) um, mean {mean:.2f} mV, {len(drops)} pins")
        grid = bin_max(drops, width, height, args.columns, args.rows)
        print(f"ir_map: {net} worst drop in mV by area, {args.columns} x {args.rows}, north row first")
        for row in reversed(grid):
            print("ir_map:   " + " ".join(f"{value:5.1f}" for value in row))
        if args.png:
            columns, rows = int(width / 2) + 1, int(height / 2) + 1
            fine = bin_max(drops, width, height, columns, rows)
            pictures.append([[colour(value, args.limit_mv) for value in line] for line in reversed(fine)])
    if args.png:
        gap = [[(0, 0, 0)] * len(pictures[0][0]) for _ in range(3)]
        pixels = [line for line in pictures[0] + gap + pictures[1] for _ in range(3)]
        pixels = [[rgb for rgb in line for _ in range(3)] for line in pixels]
        write_png(args.png, pixels)
        print(f"ir_map: picture written to {args.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
