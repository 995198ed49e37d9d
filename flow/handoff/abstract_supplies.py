#!/usr/bin/env python3
"""Makes the supply straps of the top layer the supply pins of an abstract, and obstructs the rest of that layer."""
import argparse
import re
import sys

import klayout.db as db

DBU = 1000


def read_straps(path, layer):
    nets = {}
    for line in open(path):
        fields = line.split("\t")
        if len(fields) != 7:
            sys.exit(f"abstract supplies: unread line in {path}: {line.strip()}")
        net, strap_layer = fields[0], fields[2]
        if strap_layer != layer:
            continue
        x0, y0, x1, y1 = (round(float(value) * DBU) for value in fields[3:])
        nets.setdefault(net, db.Region()).insert(db.Box(x0, y0, x1, y1))
    return nets


def rectangles(region):
    boxes = []
    for polygon in region.merged().decompose_trapezoids_to_region(db.Polygon.TD_htrapezoids).each():
        box = polygon.bbox()
        if not polygon.is_box():
            sys.exit(f"abstract supplies: a piece that is no rectangle at {box}")
        boxes.append(box)
    return sorted(boxes, key=lambda box: (box.left, box.bottom))


def rect_line(box, indent):
    values = (box.left, box.bottom, box.right, box.top)
    return indent + "RECT  " + " ".join(f"{value / DBU:g}" for value in values) + " ;"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--straps", required=True, help="net, use, layer and box in um, one strap a line")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    nets = read_straps(args.straps, args.layer)
    if not nets:
        sys.exit(f"abstract supplies: no strap on {args.layer} in {args.straps}")
    lines = open(args.lef).read().split("\n")
    size = next((re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line) for line in lines if " SIZE " in line), None)
    if size is None:
        sys.exit(f"abstract supplies: no SIZE in {args.lef}")
    die = db.Box(0, 0, round(float(size.group(1)) * DBU), round(float(size.group(2)) * DBU))

    free = db.Region(die)
    for region in nets.values():
        free -= region
    obstruction = [f"    LAYER {args.layer} ;"] + [rect_line(box, "     ") for box in rectangles(free)]

    # each supply pin keeps its header and gets the straps as its one port
    output = []
    pin = None
    in_port = False
    in_obs = False
    obs_seen = False
    macro = None
    skip_layer = False
    written = set()
    for line in lines:
        stripped = line.strip()
        if pin is None and stripped.startswith("PIN "):
            pin = stripped.split()[1]
        elif pin is not None and stripped == f"END {pin}":
            if pin in nets:
                output.append("    PORT")
                output.append(f"      LAYER {args.layer} ;")
                output.extend(rect_line(box, "        ") for box in rectangles(nets[pin]))
                output.append("    END")
                written.add(pin)
            pin = None
        elif pin in nets:
            if stripped == "PORT":
                in_port = True
            if in_port:
                in_port = stripped != "END"
                continue

        # the layer's own obstruction is replaced by the die less the pins
        if stripped == "OBS":
            in_obs = obs_seen = True
        elif in_obs and stripped == "END":
            output.extend(obstruction)
            in_obs = skip_layer = False
        elif in_obs and stripped.startswith("LAYER"):
            skip_layer = stripped.split()[1] == args.layer
        elif stripped.startswith("MACRO "):
            macro = stripped.split()[1]
        elif macro and stripped == f"END {macro}" and not obs_seen:
            output.extend(["  OBS"] + obstruction + ["  END"])
            obs_seen = True
        if in_obs and skip_layer:
            continue
        output.append(line)

    missing = sorted(set(nets) - written)
    if missing:
        sys.exit(f"abstract supplies: no pin in {args.lef} for {', '.join(missing)}")
    open(args.out, "w").write("\n".join(output))
    counts = ", ".join(f"{net} {len(rectangles(nets[net]))}" for net in sorted(nets))
    print(f"abstract supplies: pins on {args.layer} from the straps ({counts})")


if __name__ == "__main__":
    main()
