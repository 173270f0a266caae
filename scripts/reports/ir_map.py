#!/usr/bin/env python3
"""Drop map of one supply net from the sign-off IR run's voltage file.

Each pixel takes the worst drop of the cell pins inside it. Pixels without a
pin stay dark grey, so slices drawn as one pin show as a single hot dot at
the point where the analysis gives them their current.
"""
import argparse
import csv
import os
import subprocess
import sys
import tempfile


def colour(fraction):
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 190, 90)), (0.66, (240, 220, 40)), (1.0, (220, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + t * (b - a)) for a, b in zip(first, second))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv")
    parser.add_argument("png")
    parser.add_argument("--net", required=True)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--pixel", type=float, default=2.0, help="um per pixel")
    parser.add_argument("--scale_mv", type=float, default=0.0, help="drop at full red; default the worst")
    args = parser.parse_args()

    points = []
    with open(args.voltage_csv) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = args.volts - volts if args.net != "VSS" else volts
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit("ir_map: no pins in " + args.voltage_csv)

    width = int(max(p[0] for p in points) / args.pixel) + 2
    height = int(max(p[1] for p in points) / args.pixel) + 2
    worst = [[None] * width for _ in range(height)]
    for x, y, drop in points:
        column, line = int(x / args.pixel), int(y / args.pixel)
        if worst[line][column] is None or drop > worst[line][column]:
            worst[line][column] = drop
    top = max(p[2] for p in points)
    scale = args.scale_mv / 1000.0 if args.scale_mv > 0 else top

    ppm = tempfile.NamedTemporaryFile(suffix=".ppm", delete=False).name
    with open(ppm, "wb") as handle:
        handle.write(b"P6 %d %d 255\n" % (width, height))
        for line in reversed(range(height)):
            row = bytearray()
            for column in range(width):
                value = worst[line][column]
                row += bytes((50, 50, 50)) if value is None else bytes(colour(value / scale))
            handle.write(bytes(row))
    # The machine has no fonts for a caption, so the run record carries it
    subprocess.run(["convert", ppm, "-scale", "200%", args.png], check=True)
    os.unlink(ppm)
    print("ir_map: %s worst %.1f mV (%.2f%%), full red at %.1f mV, %d pins, %d x %d pixels" % (
        args.net, top * 1000, 100 * top / args.volts, scale * 1000, len(points), width, height))


if __name__ == "__main__":
    main()
