#!/usr/bin/env python3
"""Moves the partition's own metal at each pin from the abstract's obstructions into the pin."""
import argparse
import re
import sys

RECT = re.compile(r"^\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)")


def via_shapes(def_path):
    """The metal of each via that the DEF defines, per layer, as offsets from
    the via's point in um."""
    vias = {}
    units = 1000.0
    text = ""
    with open(def_path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            if words[:1] == ["VIAS"]:
                text = ""
            elif words[:2] == ["END", "VIAS"]:
                break
            else:
                text += line
    for entry in text.split(";"):
        words = entry.split()
        if words[:1] != ["-"]:
            continue
        name = words[1]
        shapes = []
        for layer, x0, y0, x1, y1 in re.findall(r"RECT\s+(M\d+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            shapes.append((layer, float(x0) / units, float(y0) / units, float(x1) / units, float(y1) / units))
        rule = re.search(r"CUTSIZE\s+(\d+)\s+(\d+).*LAYERS\s+(M\d+)\s+V\d+\s+(M\d+).*CUTSPACING\s+(\d+)\s+(\d+)"
                         r".*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+).*ROWCOL\s+(\d+)\s+(\d+)", entry)
        if rule:
            cut_x, cut_y, bottom, top, space_x, space_y, bx, by, tx, ty, rows, columns = rule.groups()
            half_x = (int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)) / 2 / units
            half_y = (int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)) / 2 / units
            for layer, ex, ey in ((bottom, int(bx), int(by)), (top, int(tx), int(ty))):
                shapes.append((layer, -half_x - ex / units, -half_y - ey / units, half_x + ex / units, half_y + ey / units))
        vias[name] = shapes
    return vias


def net_spans(def_path, names, patches=False):
    """Each net's wire extents on each layer, from the DEF's routing, as
    (layer, axis, across, low, high, half_width): a segment along x has axis 0
    and its y as across, one along y has axis 1 and its x. Supply straps come
    from the special nets with their own widths, signal wires take the
    layer's width."""
    spans = {}
    units = 1000.0
    net = None
    section = None
    vias = via_shapes(def_path)
    special_via = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*(?:;|$)")
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")
    for line in open(def_path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] in (["NETS"], ["SPECIALNETS"]):
            section = words[0]
        elif words[:1] == ["END"] and words[1:2] in (["NETS"], ["SPECIALNETS"]):
            section = None
        elif section:
            if words[:1] == ["-"]:
                net = words[1] if names is None or words[1] in names else None
            if net is None:
                continue
            if section == "SPECIALNETS":
                # a supply via's metal on each layer, as spans of its box
                for x, y, name in special_via.findall(line):
                    for layer, x0, y0, x1, y1 in vias.get(name, []):
                        x_at, y_at = float(x) / units, float(y) / units
                        half = (y1 - y0) / 2
                        spans.setdefault(net, []).append((layer, 0, y_at + (y0 + y1) / 2, x_at + x0 + half, x_at + x1 - half, half))
                match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+(.*)", line)
                if not match:
                    continue
                layer, half, rest = match.group(1), float(match.group(2)) / units / 2, match.group(3)
                if half == 0:
                    continue
            else:
                match = re.search(r"(?:ROUTED|NEW)\s+(M\d+)\s+(.*)", line)
                if not match:
                    continue
                layer, rest = match.group(1), match.group(2)
                half = WIDTH.get(layer, 0.024) / 2
            # a patch of metal at a point, such as the router leaves at a pin
            patch = patches and re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest)
            if patch:
                x, y, x0, y0, x1, y1 = (float(value) / units for value in patch.groups())
                spans.setdefault(net, []).append((layer, 0, y + (y0 + y1) / 2, x + x0 + half, x + x1 - half, (y1 - y0) / 2))
                continue
            points = point.findall(rest)
            previous = None
            for x, y in points:
                x = previous[0] if x == "*" else float(x) / units
                y = previous[1] if y == "*" else float(y) / units
                if previous is not None:
                    if previous[1] == y:
                        spans.setdefault(net, []).append((layer, 0, y, min(previous[0], x), max(previous[0], x), half))
                    elif previous[0] == x:
                        spans.setdefault(net, []).append((layer, 1, x, min(previous[1], y), max(previous[1], y), half))
                elif len(points) == 1:
                    # a via or patch alone marks its point on both axes; with
                    # patches counted, a via's metal is taken as a square
                    # larger than any of the kit's via enclosures
                    if patches and re.search(r"\)\s*VIA\d", rest):
                        VIA_SQUARES.setdefault(net, []).append((layer, (x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF)))
                    spans.setdefault(net, []).append((layer, 0, y, x, x, half))
                    spans.setdefault(net, []).append((layer, 1, x, y, y, half))
                previous = (x, y)
    return spans


# half side of the square taken for a signal via's metal, um, and those
# squares of each net
VIA_HALF = 0.024
VIA_SQUARES = {}

# cut of each single-cut via, half width and half height, um
CUT = {"VIA12": ("V1", 0.009, 0.009), "VIA23": ("V2", 0.009, 0.009), "VIA34": ("V3", 0.009, 0.012),
       "VIA45": ("V4", 0.012, 0.012), "VIA56": ("V5", 0.012, 0.016), "VIA67": ("V6", 0.016, 0.016)}


def edge_cuts(def_path, width, height, band):
    """The cuts of the signal vias within the band, from the DEF's routing."""
    cuts = []
    units = 1000.0
    in_nets = False
    via = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(VIA\d\d)\s*(?:;|$)")
    for line in open(def_path):
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = float(words[3])
        elif words[:1] == ["NETS"]:
            in_nets = True
        elif words[:2] == ["END", "NETS"]:
            break
        elif in_nets:
            for x, y, name in via.findall(line):
                if name not in CUT:
                    continue
                layer, half_x, half_y = CUT[name]
                x, y = float(x) / units, float(y) / units
                rect = (x - half_x, y - half_y, x + half_x, y + half_y)
                if reaches_band(rect, width, height, band):
                    cuts.append((layer, rect))
    return cuts


# wire widths of the signal layers, um
WIDTH = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}
# room left between a pin and another net's wire in line with it
KEEP_OUT = 0.096


def overlaps(a, b):
    return a[0] < b[2] - 0.001 and b[0] < a[2] - 0.001 and a[1] < b[3] - 0.001 and b[1] < a[3] - 0.001


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(a, b):
    return b[0] <= a[0] and b[1] <= a[1] and a[2] <= b[2] and a[3] <= b[3]


def reaches_band(rect, width, height, band):
    return rect[0] <= band or rect[1] <= band or rect[2] >= width - band or rect[3] >= height - band


def in_band(rect, width, height, band):
    return rect[2] <= band or rect[3] <= band or rect[0] >= width - band or rect[1] >= height - band


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--band", type=float, default=1.0, help="open band at the edge, um")
    parser.add_argument("--def", dest="def_file", required=True, help="the partition's routed DEF, for each pin net's own wires")
    parser.add_argument("--patches", action="store_true",
                        help="count the router's metal patches as their nets' wires, so that an edge shape that "
                             "touches two pins' metal stays an obstruction; release 1.x's views were made without")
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

    # Each edge shape is given to the nets whose wires, as the routed DEF
    # places them, lie in it. A shape that touches a pin, or metal already
    # joined to it, and holds only that pin's net becomes part of the pin, so
    # that the top's router reaches the pin's own wire and keeps off the rest.
    # The abstract merges neighbouring shapes across their gaps, so a shape in
    # line with a pin can also hold another net's wire further in: joined
    # whole, it gave the top's router metal that was not the pin's (a short in
    # LVS). Such a shape is cut: the pin takes it up to a keep-out short of the
    # other wire, and that wire alone stays an obstruction. Slivers thinner
    # than a wire that hold no net are the abstract's growth at the pin and go.
    spans = net_spans(args.def_file, None, args.patches)
    wires = {}
    for net, net_spans_list in spans.items():
        for layer, axis, across, low, high, half in net_spans_list:
            if axis == 0:
                rect = (low - half, across - half, high + half, across + half)
            else:
                rect = (across - half, low - half, across + half, high + half)
            if reaches_band(rect, width, height, args.band + 0.1):
                wires.setdefault(layer, []).append((net, rect))

    def owners(layer, rect):
        return {net for net, wire in wires.get(layer, []) if overlaps(wire, rect)}

    moved = {}
    by_pin = {}
    kept = {}
    dropped = set()
    # With patches counted, a piece of a pin's own wire that comes out of a
    # bridging obstruction joins the pin and growth goes on from it: the
    # wire's next shape in line, left as an obstruction, met the pin's end in
    # an end-of-line keep-out at the top. Passes repeat until nothing more
    # joins, so that a piece given to another pin grows that pin too. Without
    # patches, one pass as in release 1.x's views.
    kept_net = {}
    passes = 0
    changed = True
    while changed:
        changed = False
        passes += 1
        for name, shapes in pins.items():
            if name in supplies:
                continue
            for pin_layer, shape in shapes:
                # the edge that the pin's shape touches; a pin near a corner is
                # within the band of two edges
                across_x = not (shape[3] >= height - 0.001 or shape[1] <= 0.001)
                along = 0 if across_x else 1
                axis = 1 - along
                pin_width = shape[axis + 2] - shape[axis]
                at_far_edge = shape[along + 2] >= (width if across_x else height) - 0.001
                reached = [shape]
                if args.patches:
                    reached += [piece for piece_layer, piece in by_pin.get(name, []) if piece_layer == pin_layer]
                grown = True
                while grown:
                    grown = False
                    for number, layer, rect in obstructions:
                        if number in moved or number in dropped or layer != pin_layer or not in_band(rect, width, height, args.band):
                            continue
                        if not any(touches(rect, other) for other in reached):
                            continue
                        nets = owners(layer, rect)
                        if nets == {name}:
                            moved[number] = name
                            by_pin.setdefault(name, []).append((layer, rect))
                            reached.append(rect)
                            grown = True
                            changed = changed or args.patches
                        elif args.patches and name in nets and len(nets & set(pins)) > 1:
                            # The abstract's writer joins close shapes of several
                            # nets into one obstruction, which then bridges two
                            # pins where no metal lies. Only each net's own metal
                            # under it stays, in its pin or as an obstruction.
                            # A via's metal, known here only as a square larger
                            # than its enclosure, stays an obstruction.
                            moved[number] = name
                            for net in sorted(nets):
                                for wire_net, wire in wires.get(layer, []):
                                    if wire_net != net or not overlaps(wire, rect):
                                        continue
                                    piece = (max(rect[0], wire[0]), max(rect[1], wire[1]), min(rect[2], wire[2]), min(rect[3], wire[3]))
                                    own = [shape for shape_layer, shape in pins.get(net, []) + by_pin.get(net, []) if shape_layer == layer]
                                    if net in pins and net not in supplies and any(touches(piece, shape) for shape in own):
                                        if not any(inside(piece, shape) for shape in own):
                                            by_pin.setdefault(net, []).append((layer, piece))
                                            if net == name:
                                                reached.append(piece)
                                                grown = True
                                            changed = True
                                    elif (layer, piece) not in kept.get(number, []):
                                        kept.setdefault(number, []).append((layer, piece))
                                        if net in pins and net not in supplies:
                                            kept_net[(number, layer, piece)] = net
                                for via_layer, square in VIA_SQUARES.get(net, []):
                                    if via_layer == layer and overlaps(square, rect):
                                        piece = (max(rect[0], square[0]), max(rect[1], square[1]), min(rect[2], square[2]), min(rect[3], square[3]))
                                        if (layer, piece) not in kept.get(number, []):
                                            kept.setdefault(number, []).append((layer, piece))
                        elif not nets and min(rect[2] - rect[0], rect[3] - rect[1]) <= pin_width / 2:
                            dropped.add(number)
                        elif name in nets and rect[axis] == shape[axis] and rect[axis + 2] == shape[axis + 2]:
                            others = [wire for net, wire in wires.get(layer, []) if net != name and overlaps(wire, rect)]
                            piece = list(rect)
                            if at_far_edge:
                                piece[along] = max(wire[along + 2] for wire in others) + KEEP_OUT
                            else:
                                piece[along + 2] = min(wire[along] for wire in others) - KEEP_OUT
                            moved[number] = name
                            if piece[along + 2] > piece[along]:
                                by_pin.setdefault(name, []).append((layer, tuple(piece)))
                            for wire in others:
                                cut = list(rect)
                                cut[along] = max(wire[along], rect[along])
                                cut[along + 2] = min(wire[along + 2], rect[along + 2])
                                kept.setdefault(number, []).append((layer, tuple(cut)))

        # a piece of a pin net's own wire, left as an obstruction since the
        # pin had not yet reached it, joins the pin once the pin touches it
        for number, pieces in kept.items():
            for layer, piece in list(pieces):
                net = kept_net.get((number, layer, piece))
                if net is None:
                    continue
                own = [shape for shape_layer, shape in pins[net] + by_pin.get(net, []) if shape_layer == layer]
                if any(touches(piece, shape) for shape in own):
                    pieces.remove((layer, piece))
                    del kept_net[(number, layer, piece)]
                    by_pin.setdefault(net, []).append((layer, piece))
                    changed = True

    # the moved shapes go at the end of their pin's PORT
    final = []
    inserts = {port_end[name]: shapes for name, shapes in by_pin.items() if name in port_end}
    for number, line in enumerate(lines):
        if number in dropped:
            continue
        if number in moved:
            for _, piece in kept.get(number, []):
                final.append("        RECT  {:g} {:g} {:g} {:g} ;".format(*piece))
            continue
        if number in inserts:
            for layer, rect in inserts[number]:
                final.append(f"      LAYER {layer} ;")
                final.append("        RECT  {:g} {:g} {:g} {:g} ;".format(*rect))
        final.append(line)
    # The partition's own vias at the edge are obstructions on their cut
    # layers: the abstract holds no cut layer, and the top's router put a via
    # into a pin 24 nm from the partition's via on the same wire (V4 spacing
    # of 33 nm, seen only in the merged stream).
    cuts = edge_cuts(args.def_file, width, height, args.band)
    obs_start = next(index for index, line in enumerate(final) if line.strip() == "OBS")
    obs_end = next(index for index in range(obs_start + 1, len(final)) if final[index].strip() == "END")
    cut_lines = []
    for layer in sorted({layer for layer, _ in cuts}):
        cut_lines.append(f"      LAYER {layer} ;")
        cut_lines += ["        RECT  {:g} {:g} {:g} {:g} ;".format(*rect) for cut_layer, rect in cuts if cut_layer == layer]
    final[obs_end:obs_end] = cut_lines

    # an obstruction layer left with no shape loses its header
    cleaned = [line for index, line in enumerate(final)
               if not (LAYER.match(line) and index + 1 < len(final)
                       and (LAYER.match(final[index + 1]) or final[index + 1].strip() == "END"))]
    open(args.out, "w").write("\n".join(cleaned))
    print(f"abstract pins: {passes} passes; {len(moved)} edge shapes in line with {len(by_pin)} pins moved into them, "
          f"{len(kept)} of them cut where another net's wire lies further in; {len(dropped)} slivers at pins dropped; "
          f"{len(cuts)} edge vias made cut obstructions")


if __name__ == "__main__":
    main()
