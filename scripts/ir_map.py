#!/usr/bin/env python3
"""Draw a rail's static IR drop from sign-off's ir/RAIL.voltage.csv as a PNG map."""

import argparse
import csv
import struct
import sys
import zlib


def read_drops(path, rail, supply):
    drops = []
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream)
        wanted = {"Instance", "Terminal", "X location", "Y location", "Voltage"}
        if rows.fieldnames is None or not wanted <= set(rows.fieldnames):
            raise SystemExit(f"{path}: expected the columns {sorted(wanted)}")
        for number, row in enumerate(rows, start=2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                raise SystemExit(f"{path}:{number}: unreadable row {row}")
            drop = supply - voltage if rail == "VDD" else voltage
            drops.append((x, y, drop))
    if not drops:
        raise SystemExit(f"{path}: no rows")
    return drops


# blue through green and yellow to red
def colour(share):
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 180, 80)), (0.7, (240, 220, 40)), (1.0, (220, 40, 30))]
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv")
    parser.add_argument("png")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--width", type=int, default=300)
    args = parser.parse_args()

    drops = read_drops(args.csv, args.rail, args.supply)
    x_low = min(x for x, _, _ in drops)
    x_high = max(x for x, _, _ in drops)
    y_low = min(y for _, y, _ in drops)
    y_high = max(y for _, y, _ in drops)
    if x_high <= x_low or y_high <= y_low:
        raise SystemExit(f"{args.csv}: the points span no area")
    height = max(1, round(args.width * (y_high - y_low) / (x_high - x_low)))
    worst = max(drop for _, _, drop in drops)

    # worst drop in each pixel, background grey where no cell is
    cells = {}
    for x, y, drop in drops:
        column = min(args.width - 1, int((x - x_low) / (x_high - x_low) * args.width))
        row = min(height - 1, int((y_high - y) / (y_high - y_low) * height))
        cells[(row, column)] = max(drop, cells.get((row, column), drop))
    pixels = [[colour(cells[(row, column)] / worst) if (row, column) in cells and worst > 0 else (225, 225, 225)
               for column in range(args.width)] for row in range(height)]
    write_png(args.png, args.width, height, pixels)
    print(f"{args.rail}: {len(drops)} points, worst drop {worst * 1000:.3f} mV "
          f"({worst / args.supply * 100:.3f}% of {args.supply} V), map {args.width} x {height} in {args.png}")


if __name__ == "__main__":
    sys.exit(main())
