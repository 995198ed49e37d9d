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

    # Only obstructions in line with a pin, exactly as wide as the pin across
    # the edge and joined to it end to end, are taken as the pin's own wire.
    # The abstract merges neighbouring shapes across their gaps, so a wider
    # shape can hold another net's via, and joining such shapes to a pin
    # gave the top's router metal that was not the pin's (shorts in LVS).
    moved = {}
    by_pin = {}
    kept = {}
    for name, shapes in pins.items():
        if name in supplies:
            continue
        for pin_layer, shape in shapes:
            across_x = shape[2] <= args.band or shape[0] >= width - args.band
            axis = 1 if across_x else 0
            reached = [shape]
            grown = True
            while grown:
                grown = False
                for number, layer, rect in obstructions:
                    if number in moved or layer != pin_layer or not in_band(rect, width, height, args.band):
                        continue
                    if rect[axis] != shape[axis] or rect[axis + 2] != shape[axis + 2]:
                        continue
                    if any(touches(rect, other) for other in reached):
                        moved[number] = name
                        by_pin.setdefault(name, []).append((layer, rect))
                        reached.append(rect)
                        grown = True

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
    print(f"abstract pins: {len(moved)} edge shapes in line with {len(by_pin)} pins moved into them")


if __name__ == "__main__":
    main()
