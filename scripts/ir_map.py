#!/usr/bin/env python3
"""Draw the static IR drop of one supply net over the die as a PNG.

Reads the sign-off command's ir/NET.voltage.csv (the voltage at every cell's
supply pin), takes the largest drop in each square of the die, and colours it
from white (no drop) through yellow and red to black (the limit or more).
Bump pads from the floorplan's bumps.tsv are drawn as outlines, in blue for
the net's own bumps.
"""
import argparse
import csv
import struct
import sys
import zlib

import numpy as np


def read_drops(path, nominal):
    xs, ys, drops = [], [], []
    with open(path) as handle:
        rows = csv.reader(handle)
        header = [name.strip() for name in next(rows)]
        x_col = header.index("X location")
        y_col = header.index("Y location")
        v_col = header.index("Voltage")
        for row in rows:
            if not row:
                continue
            xs.append(float(row[x_col]))
            ys.append(float(row[y_col]))
            drops.append(abs(nominal - float(row[v_col])))
    if not drops:
        sys.exit(f"ir_map: no voltages in {path}")
    return np.array(xs), np.array(ys), np.array(drops)


def read_die(path):
    units = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
                if units is None or len(numbers) != 4:
                    break
                return (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
    sys.exit(f"ir_map: no UNITS and DIEAREA in {path}")


def read_bumps(path):
    bumps = []
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            bumps.append((row["net"], float(row["x_um"]), float(row["y_um"])))
    return bumps


def colour(fraction):
    # white, yellow, red, black over 0 to 1 of the limit
    stops = np.array([[255, 255, 255], [255, 220, 0], [220, 0, 0], [0, 0, 0]], dtype=float)
    position = np.clip(fraction, 0, 1) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    part = (position - low)[..., None]
    return (stops[low] * (1 - part) + stops[low + 1] * part).astype(np.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltages", required=True, help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("--net", required=True)
    parser.add_argument("--nominal", type=float, required=True, help="the net's voltage, 0 for ground")
    parser.add_argument("--supply", type=float, default=0.7, help="the supply the limit is a share of")
    parser.add_argument("--limit", type=float, required=True, help="limit in percent of the supply")
    parser.add_argument("--def", dest="def_file", required=True, help="a DEF of the top, for the die's size")
    parser.add_argument("--bumps", help="bumps.tsv of the floorplan")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    xs, ys, drops = read_drops(args.voltages, args.nominal)
    die_width, die_height = read_die(args.def_file)
    width = int(round(die_width * args.scale))
    height = int(round(die_height * args.scale))
    worst = np.zeros((height, width))
    columns = np.clip((xs * args.scale).astype(int), 0, width - 1)
    rows = np.clip(((die_height - ys) * args.scale).astype(int), 0, height - 1)
    np.maximum.at(worst, (rows, columns), drops)

    # squares without a cell take the largest drop around them
    filled = worst.copy()
    for _ in range(3):
        padded = np.pad(filled, 1)
        around = np.max([padded[r:r + height, c:c + width] for r in range(3) for c in range(3)], axis=0)
        filled = np.where(filled > 0, filled, around)

    limit_volts = args.limit / 100 * args.supply
    image = colour(filled / limit_volts)

    if args.bumps:
        half = args.pad / 2
        for net, x, y in read_bumps(args.bumps):
            tone = [0, 90, 255] if net == args.net else [120, 120, 120]
            x0, x1 = int((x - half) * args.scale), int((x + half) * args.scale)
            y0, y1 = int((die_height - y - half) * args.scale), int((die_height - y + half) * args.scale)
            x0, x1 = max(x0, 0), min(x1, width - 1)
            y0, y1 = max(y0, 0), min(y1, height - 1)
            image[y0:y1 + 1, [x0, x1]] = tone
            image[[y0, y1], x0:x1 + 1] = tone

    write_png(args.out, image)
    worst_index = int(np.argmax(drops))
    print(f"ir_map: {args.net} worst {drops[worst_index] * 1000:.2f} mV "
          f"({100 * drops[worst_index] / args.supply:.2f}%) at ({xs[worst_index]:.1f}, {ys[worst_index]:.1f}) um, "
          f"limit {limit_volts * 1000:.1f} mV, wrote {args.out}")


if __name__ == "__main__":
    main()
