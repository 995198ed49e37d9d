#!/usr/bin/env python3
"""Draw the placed design as a PNG: standard cells by level, SRAM macros and
the partition's outline, with no routing or supply grid.

The top's DEF places the partition as a block; its own DEF is drawn into that
block's place, so that the cells of both levels show. Cell sizes come from
the LEFs. Each pixel takes the colour of the level whose cells cover most of
it, dimmed where the cells are sparse. Cells whose names start with the
highlight prefix, such as the spare groups, are drawn solid over the rest.
With a change's plan, the spares that it uses are drawn in a colour of their
own and the wires of the nets it changes over everything, and the picture
may be cut to a window of the die.
"""
import argparse
import re
import struct
import sys
import zlib

import numpy as np

TOP = np.array([70, 130, 220], dtype=float)
PARTITION = np.array([60, 170, 90], dtype=float)
MACRO = np.array([150, 150, 150], dtype=float)
HIGHLIGHT = np.array([250, 150, 30], dtype=float)
USED = np.array([230, 30, 30], dtype=float)
WIRE = np.array([255, 240, 60], dtype=float)
OUTLINE = np.array([255, 255, 255], dtype=float)
BACKGROUND = np.array([20, 20, 20], dtype=float)


def read_sizes(paths):
    sizes = {}
    kinds = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"]:
                kinds[name] = words[1]
    return sizes, kinds


def read_def(path):
    units = 1000.0
    die = None
    components = []
    in_components = False
    entry = ""
    for line in open(path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [float(word) for word in words if word.lstrip("-").isdigit()]
            die = (numbers[2] - numbers[0]) / units, (numbers[3] - numbers[1]) / units
        elif words[:1] == ["COMPONENTS"]:
            in_components = True
        elif words[:2] == ["END", "COMPONENTS"]:
            in_components = False
        elif in_components:
            entry += " " + line.strip()
            if entry.rstrip().endswith(";"):
                match = re.search(r"-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, float(x) / units, float(y) / units, orient))
                entry = ""
    if die is None:
        sys.exit(f"layout picture: no DIEAREA in {path}")
    return die, components


def read_wires(path, nets, units):
    """Wire segments of the named nets, as (x0, y0, x1, y1) in um, from the DEF's NETS section."""
    wires = []
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"layout picture: no NETS in {path}")
    found = set()
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-" or words[1].replace("\\", "") not in nets:
            continue
        found.add(words[1].replace("\\", ""))
        for segment in re.finditer(r"M\d+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
            x0, y0 = float(segment.group(1)), float(segment.group(2))
            x1 = x0 if segment.group(3) == "*" else float(segment.group(3))
            y1 = y0 if segment.group(4) == "*" else float(segment.group(4))
            wires.append((x0 / units, y0 / units, x1 / units, y1 / units))
    missing = sorted(set(nets) - found)
    if missing:
        sys.exit(f"layout picture: no net {missing[0]} in {path}")
    return wires


def read_net_names(path):
    text = open(path).read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    return [match.group(1).replace("\\", "") for match in re.finditer(r"^\s*-\s+(\S+)", section.group(1), re.M)]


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
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--partition", default="u_de", help="the partition's instance in the top")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    parser.add_argument("--highlight", help="name prefix of cells drawn solid in a colour of their own, such as spare_")
    parser.add_argument("--plan", help="a change's plan: its spares are drawn in red and its nets' wires in yellow")
    parser.add_argument("--before", help="the DEF that the change starts from: only wires that it lacks are drawn")
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="the part of the die to draw, in um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set()
    changed = set()
    if args.plan:
        rows = [line.rstrip("\n").split("\t") for line in open(args.plan)][1:]
        if not rows or any(len(row) != 6 for row in rows):
            sys.exit(f"layout picture: unparsed plan {args.plan}")
        used = {row[0] for row in rows if row[0].startswith("spare_")}
        changed = {net for row in rows for net in row[3:5] if net}

    sizes, kinds = read_sizes(args.lef)
    (die_width, die_height), top_cells = read_def(args.top_def)
    _, partition_cells = read_def(args.partition_def)
    width, height = int(round(die_width * args.scale)), int(round(die_height * args.scale))
    cover = {"top": np.zeros((height, width)), "partition": np.zeros((height, width))}
    macros = []
    outlines = []
    highlighted = []
    used_boxes = []

    def add(level, master, x, y, orient, name):
        if master not in sizes:
            sys.exit(f"layout picture: no LEF size for {master}")
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        box = (x, y, x + cell_width, y + cell_height)
        if kinds.get(master) == "BLOCK":
            macros.append(box)
            return None
        if name in used:
            used_boxes.append(box)
        elif args.highlight and name.startswith(args.highlight):
            highlighted.append(box)
        # area of the cell in each pixel it covers, so that density shows
        x0, x1 = box[0] * args.scale, box[2] * args.scale
        y0, y1 = (die_height - box[3]) * args.scale, (die_height - box[1]) * args.scale
        for row in range(max(int(y0), 0), min(int(np.ceil(y1)), height)):
            span_y = min(y1, row + 1) - max(y0, row)
            for column in range(max(int(x0), 0), min(int(np.ceil(x1)), width)):
                cover[level][row, column] += span_y * (min(x1, column + 1) - max(x0, column))
        return box

    origin = None
    for name, master, x, y, orient in top_cells:
        if name == args.partition:
            origin = (x, y)
            partition_width, partition_height = sizes[master]
            outlines.append((x, y, x + partition_width, y + partition_height))
            continue
        if kinds.get(master) in ("CORE", "BLOCK") and not master.startswith(("TAPCELL", "FILLER")):
            add("top", master, x, y, orient, name)
    if origin is None:
        sys.exit(f"layout picture: no instance {args.partition} in {args.top_def}")
    for name, master, x, y, orient in partition_cells:
        if kinds.get(master) in ("CORE", "BLOCK") and not master.startswith(("TAPCELL", "FILLER")):
            add("partition", master, origin[0] + x, origin[1] + y, orient, name)

    image = np.tile(BACKGROUND, (height, width, 1))
    for level, tone in (("top", TOP), ("partition", PARTITION)):
        share = np.clip(cover[level], 0, 1)[..., None]
        image = image * (1 - share) + tone * share
    for box in macros:
        x0, x1 = int(box[0] * args.scale), int(box[2] * args.scale)
        y0, y1 = int((die_height - box[3]) * args.scale), int((die_height - box[1]) * args.scale)
        image[max(y0, 0):y1, max(x0, 0):x1] = MACRO
        image[max(y0, 0):y1, [max(x0, 0), min(x1, width) - 1]] = BACKGROUND
        image[[max(y0, 0), min(y1, height) - 1], max(x0, 0):x1] = BACKGROUND
    for boxes, tone in ((highlighted, HIGHLIGHT), (used_boxes, USED)):
        for box in boxes:
            x0, x1 = int(box[0] * args.scale), max(int(np.ceil(box[2] * args.scale)), int(box[0] * args.scale) + 1)
            y0 = int((die_height - box[3]) * args.scale)
            y1 = max(int(np.ceil((die_height - box[1]) * args.scale)), y0 + 1)
            image[max(y0, 0):min(y1, height), max(x0, 0):min(x1, width)] = tone
    if changed:
        units = 1000.0
        for line in open(args.top_def):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
        wires = read_wires(args.top_def, changed, units)
        if args.before:
            kept = set(read_wires(args.before, changed & set(read_net_names(args.before)), units))
            wires = [wire for wire in wires if wire not in kept]
        for x0, y0, x1, y1 in wires:
            c0, c1 = sorted((int(x0 * args.scale), int(x1 * args.scale)))
            r0, r1 = sorted((int((die_height - y0) * args.scale), int((die_height - y1) * args.scale)))
            image[max(r0, 0):min(r1 + 1, height), max(c0, 0):min(c1 + 1, width)] = WIRE
    for box in outlines:
        x0, x1 = int(box[0] * args.scale), min(int(box[2] * args.scale), width - 1)
        y0, y1 = max(int((die_height - box[3]) * args.scale), 0), min(int((die_height - box[1]) * args.scale), height - 1)
        image[y0:y1 + 1, [x0, x1]] = OUTLINE
        image[[y0, y1], x0:x1 + 1] = OUTLINE
    if args.window:
        x0, y0, x1, y1 = args.window
        image = image[max(int((die_height - y1) * args.scale), 0):int((die_height - y0) * args.scale),
                      max(int(x0 * args.scale), 0):int(x1 * args.scale)]
        height, width = image.shape[:2]
    image[[0, height - 1], :] = OUTLINE
    image[:, [0, width - 1]] = OUTLINE
    write_png(args.out, image.astype(np.uint8))
    print(f"layout picture: {len(top_cells)} top and {len(partition_cells)} partition components, "
          f"{len(macros)} macros{f', {len(highlighted)} cells named {args.highlight}*' if args.highlight else ''}"
          f"{f', {len(used_boxes)} used spares and the wires of {len(changed)} nets' if args.plan else ''}, wrote {args.out}")


if __name__ == "__main__":
    main()
