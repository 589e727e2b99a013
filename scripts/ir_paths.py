#!/usr/bin/env python3
import argparse
import csv
import os
import sys


def read_segments(path):
    segments = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows)
        if header[:7] != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer",
                          "Node1 X location", "Node1 Y location", "Current"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 7:
                sys.exit(f"{path}:{number}: cannot read '{','.join(row)}'")
            layer0, x0, y0, layer1, x1, y1, current = row
            segments.append((layer0, float(x0), float(y0), layer1, float(x1), float(y1), float(current)))
    if not segments:
        sys.exit(f"{path}: no segments")
    return segments


def read_nodes(path, pattern):
    nodes = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows)
        if header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 6:
                sys.exit(f"{path}:{number}: cannot read '{','.join(row)}'")
            if row[0] in pattern:
                nodes.append((row[0], row[2], float(row[3]), float(row[4]), float(row[5])))
    return nodes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="sign-off's ir folder")
    parser.add_argument("--spine", nargs=2, type=float, required=True, metavar=("X0", "X1"))
    parser.add_argument("--core", nargs=2, type=float, required=True, metavar=("X0", "X1"),
                        help="the core's west and east edges; the ring lies outside them")
    parser.add_argument("--cuts", nargs="+", type=float, required=True, metavar="Y")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--instances", nargs="+", default=["u_part0", "u_part1", "u_part2", "u_part3"])
    options = parser.parse_args()
    x0, x1 = options.spine

    for net in ("VDD", "VSS"):
        current_file = os.path.join(options.ir_dir, f"{net}.current.csv")
        voltage_file = os.path.join(options.ir_dir, f"{net}.voltage.csv")
        for path in (current_file, voltage_file):
            if not os.path.isfile(path):
                sys.exit(f"missing {path}")
        segments = read_segments(current_file)
        nodes = read_nodes(voltage_file, set(options.instances))
        found = {node[0] for node in nodes}
        missing = [name for name in options.instances if name not in found]
        if missing:
            sys.exit(f"{voltage_file}: no node for {', '.join(missing)}")

        print(f"{net}")
        for name, layer, x, y, volts in sorted(nodes):
            drop = volts if net == "VSS" else options.supply - volts
            print(f"  {name:8s} drawn at ({x:.2f}, {y:.2f}) on {layer}, {100 * drop / options.supply:.3f}% drop")
        for cut in options.cuts:
            crossing = {}
            for layer0, ax, ay, layer1, bx, by, current in segments:
                if layer0 != layer1 or min(ay, by) >= cut or max(ay, by) <= cut:
                    continue
                if x0 <= ax <= x1:
                    place = "spine"
                elif ax < options.core[0] or ax > options.core[1]:
                    place = "ring"
                else:
                    place = "beside the spine"
                key = (layer0, place)
                crossing[key] = crossing.get(key, 0.0) + abs(current)
            total = sum(crossing.values())
            if total <= 0:
                sys.exit(f"{net}: no current crosses y = {cut}")
            parts = ", ".join(f"{layer} {place} {1000 * amps:.2f} mA ({100 * amps / total:.0f}%)"
                              for (layer, place), amps in sorted(crossing.items(), key=lambda item: -item[1]))
            print(f"  cut y = {cut:.1f} um: {1000 * total:.2f} mA, {parts}")


if __name__ == "__main__":
    main()
