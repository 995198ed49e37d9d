#!/usr/bin/env python3
"""Moves the partition's own metal at each pin from the abstract's obstructions into the pin."""
import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")


def net_spans(def_path, names):
    """Each net's wire extents on each layer, from the DEF's routing, as
    (layer, axis, across, low, high): a segment along x has axis 0 and its
    y as across, one along y has axis 1 and its x."""
    spans = {}
    units = 1000.0
    net = None
    in_nets = False
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")
    for line in open(def_path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            break
        elif in_nets:
            if words[:1] == ["-"]:
                net = words[1] if words[1] in names else None
            if net is None:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", line)
            if not match:
                continue
            layer = match.group(1)
            points = point.findall(match.group(2))
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else float(x) / units
                y = previous[1] if y == "*" else float(y) / units
                if previous is not None:
                    if previous[1] == y:
                        spans.setdefault(net, []).append((layer, 0, y, min(previous[0], x), max(previous[0], x)))
                    elif previous[0] == x:
                        spans.setdefault(net, []).append((layer, 1, x, min(previous[1], y), max(previous[1], y)))
                elif len(points) == 1:
                    # a via or patch alone marks its point on both axes
                    spans.setdefault(net, []).append((layer, 0, y, x, x))
                    spans.setdefault(net, []).append((layer, 1, x, y, y))
                previous = (x, y)
    return spans


def own_extent(spans, layer, axis, across, edge, half_width, far_edge):
    """How far in from the edge the net's own wires on this track reach
    without a gap; far_edge is true for the north and east edges."""
    pieces = sorted((low - half_width, high + half_width) for span_layer, span_axis, span_across, low, high in spans
                    if span_layer == layer and span_axis == axis and abs(span_across - across) < 0.002)
    reach = edge
    changed = True
    while changed:
        changed = False
        for low, high in pieces:
            if far_edge and low < reach <= high + 0.001:
                reach, changed = low, True
            elif not far_edge and low - 0.001 <= reach < high:
                reach, changed = high, True
    return reach


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def in_band(rect, width, height, band):
    return rect[2] <= band or rect[3] <= band or rect[0] >= width - band or rect[1] >= height - band


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--band", type=float, default=1.0, help="open band at the edge, um")
    parser.add_argument("--def", dest="def_file", required=True, help="the partition's routed DEF, for each pin net's own wires")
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

    # Only obstructions in line with a pin, exactly as wide as the pin across
    # the edge and joined to it end to end, are taken as the pin's own wire,
    # and only as far as the pin net's own wires reach on that track. The
    # abstract merges neighbouring shapes across their gaps, so an in-line
    # shape can hold another net's wire further in: joined to the pin, it
    # gave the top's router metal that was not the pin's (shorts in LVS).
    # The rest of such a shape stays an obstruction.
    spans = net_spans(args.def_file, set(pins) - supplies)
    moved = {}
    by_pin = {}
    kept = {}
    for name, shapes in pins.items():
        if name in supplies:
            continue
        for pin_layer, shape in shapes:
            across_x = shape[2] <= args.band or shape[0] >= width - args.band
            along = 0 if across_x else 1
            across = (shape[1] + shape[3]) / 2 if across_x else (shape[0] + shape[2]) / 2
            half_width = (shape[3] - shape[1]) / 2 if across_x else (shape[2] - shape[0]) / 2
            at_far_edge = shape[along + 2] >= (width if across_x else height) - 0.001
            edge = shape[along + 2] if at_far_edge else shape[along]
            reach = own_extent(spans.get(name, []), pin_layer, along, across, edge, half_width, at_far_edge)
            axis = 1 - along
            for number, layer, rect in obstructions:
                if number in moved or layer != pin_layer or not in_band(rect, width, height, args.band):
                    continue
                if rect[axis] != shape[axis] or rect[axis + 2] != shape[axis + 2] or not touches(rect, shape):
                    continue
                piece = list(rect)
                rest = list(rect)
                if at_far_edge:
                    piece[along] = max(rect[along], reach)
                    rest[along + 2] = piece[along]
                else:
                    piece[along + 2] = min(rect[along + 2], reach)
                    rest[along] = piece[along + 2]
                if piece[along + 2] <= piece[along]:
                    continue
                moved[number] = name
                by_pin.setdefault(name, []).append((layer, tuple(piece)))
                if rest[along + 2] > rest[along]:
                    kept[number] = [(layer, tuple(rest))]

    # the moved shapes go at the end of their pin's PORT
    final = []
    inserts = {port_end[name]: shapes for name, shapes in by_pin.items() if name in port_end}
    for number, line in enumerate(lines):
        if number in moved:
            for _, piece in kept.get(number, []):
                final.append("        RECT  {:g} {:g} {:g} {:g} ;".format(*piece))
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
    print(f"abstract pins: {len(moved)} edge shapes in line with {len(by_pin)} pins moved into them, "
          f"{len(kept)} of them cut where another net's wire lies further in")


if __name__ == "__main__":
    main()
