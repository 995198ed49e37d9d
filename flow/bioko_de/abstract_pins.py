#!/usr/bin/env python3
"""Moves the partition's own metal at each pin from the abstract's obstructions into the pin."""
import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def in_band(rect, width, height, band):
    return rect[2] <= band or rect[3] <= band or rect[0] >= width - band or rect[1] >= height - band


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--band", type=float, default=1.0, help="open band at the edge, um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.lef).read().split("\n")
    size = next((re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in lines if " SIZE " in line), None)
    if size is None:
        sys.exit(f"abstract pins: no SIZE in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))

    # pin shapes, and where each pin's PORT ends
    pins = {}
    port_end = {}
    obstructions = []
    supplies = set()
    pin = None
    layer = None
    in_obs = False
    for number, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith("PIN "):
            pin = stripped.split()[1]
            pins[pin] = []
            continue
        if pin is not None and stripped == f"END {pin}":
            pin = None
            continue
        # supply pins keep their straps as they are
        if pin is not None and re.match(r"USE\s+(POWER|GROUND)", stripped):
            supplies.add(pin)
            continue
        if stripped == "OBS":
            in_obs = True
            continue
        if in_obs and stripped == "END":
            in_obs = False
            continue
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
            continue
        match = RECT.match(line)
        if match:
            rect = tuple(float(value) for value in match.groups())
            if pin is not None:
                pins[pin].append((layer, rect))
            elif in_obs:
                obstructions.append((number, layer, rect))
            continue
        if pin is not None and stripped == "END":
            port_end[pin] = number

    # Obstructions in the band and signal pin shapes, joined where they touch
    # on one layer. A group with one pin is that pin's own wire. A group with
    # several is the abstract's merge of their wires across the gaps between
    # them: each pin takes the part of it on its own track, and the rest
    # stays an obstruction.
    nodes = [("obs", number, layer, rect) for number, layer, rect in obstructions
             if in_band(rect, width, height, args.band)]
    for name, shapes in pins.items():
        if name not in supplies:
            nodes += [("pin", name, layer, rect) for layer, rect in shapes]
    parent = list(range(len(nodes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if nodes[first][2] == nodes[second][2] and touches(nodes[first][3], nodes[second][3]):
                parent[root(first)] = root(second)
    groups = {}
    for index, node in enumerate(nodes):
        groups.setdefault(root(index), []).append(node)

    moved = {}
    by_pin = {}
    kept = {}
    shared = 0
    for members in groups.values():
        names = sorted({node[1] for node in members if node[0] == "pin"})
        if not names:
            continue
        parts = [node for node in members if node[0] == "obs"]
        if len(names) == 1:
            for _, number, layer, rect in parts:
                moved[number] = names[0]
                by_pin.setdefault(names[0], []).append((layer, rect))
            continue
        shared += len(parts)
        for _, number, layer, rect in parts:
            across_x = rect[2] <= args.band or rect[0] >= width - args.band
            axis = 1 if across_x else 0
            spans = []
            for name in names:
                own = [shape for pin_layer, shape in pins[name] if pin_layer == layer]
                low = max(rect[axis], min(shape[axis] for shape in own))
                high = min(rect[axis + 2], max(shape[axis + 2] for shape in own))
                if low < high:
                    piece = list(rect)
                    piece[axis], piece[axis + 2] = low, high
                    by_pin.setdefault(name, []).append((layer, tuple(piece)))
                    spans.append((low, high))
            rest = []
            cursor = rect[axis]
            for low, high in sorted(spans) + [(rect[axis + 2], rect[axis + 2])]:
                if low > cursor:
                    piece = list(rect)
                    piece[axis], piece[axis + 2] = cursor, low
                    rest.append(tuple(piece))
                cursor = max(cursor, high)
            moved[number] = None
            kept[number] = [(layer, piece) for piece in rest]

    # the moved shapes go at the end of their pin's PORT
    final = []
    inserts = {port_end[name]: shapes for name, shapes in by_pin.items() if name in port_end}
    for number, line in enumerate(lines):
        if number in moved:
            for _, piece in kept.get(number, []):
                final.append("     RECT  {:g} {:g} {:g} {:g} ;".format(*piece))
            continue
        if number in inserts:
            for layer, rect in inserts[number]:
                final.append(f"      LAYER {layer} ;")
                final.append("        RECT  {:g} {:g} {:g} {:g} ;".format(*rect))
        final.append(line)
    # an obstruction layer left with no shape loses its header
    cleaned = [line for index, line in enumerate(final)
               if not (LAYER.match(line) and index + 1 < len(final)
                       and (LAYER.match(final[index + 1]) or final[index + 1].strip() == "END"))]
    open(args.out, "w").write("\n".join(cleaned))
    print(f"abstract pins: {len(moved)} edge shapes moved into {len(by_pin)} pins, {shared} of them split between pins")


if __name__ == "__main__":
    main()
