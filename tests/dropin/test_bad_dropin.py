#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from decimal import Decimal

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_dropin.py")
PIN = re.compile(r"^(\s*PIN\s+(\S+)\s*\n)(.*?)(^\s*END\s+\2\s*\n)", re.M | re.S)
RECT = re.compile(r"^(\s*RECT\s+)(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)(\s*;)", re.M)
LAYER = re.compile(r"^(\s*LAYER\s+)(\S+)", re.M)


def option(arguments, name):
    return arguments[arguments.index(name) + 1]


def replace_option(arguments, name, value):
    copy = list(arguments)
    copy[copy.index(name) + 1] = value
    return copy


def routing_layers(tech_lef):
    """Name, preferred direction and pitch of each routing layer, from the bottom up."""
    layers = []
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", open(tech_lef).read(), re.M | re.S):
        body = match.group(2)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M) and direction and pitch:
            layers.append((match.group(1), direction.group(1), Decimal(pitch.group(1))))
    assert layers, f"no routing layer with a pitch in {tech_lef}"
    return layers


def first_signal_pin(text, layers):
    """The first signal pin whose shapes are all on one routing layer."""
    names = {name for name, _, _ in layers}
    for match in PIN.finditer(text):
        body = match.group(3)
        pin_layers = {layer for _, layer in LAYER.findall(body)}
        if re.search(r"^\s*USE\s+SIGNAL\s*;", body, re.M) and len(pin_layers) == 1 and pin_layers <= names and RECT.search(body):
            return match, pin_layers.pop()
    raise AssertionError("no signal pin on one routing layer in the abstract")


def move_pin_one_track(text, layers):
    """Shift a pin across its layer's preferred direction by one pitch, onto the next track."""
    match, layer = first_signal_pin(text, layers)
    _, direction, pitch = next(entry for entry in layers if entry[0] == layer)
    along_y = direction == "HORIZONTAL"

    def shift(rect):
        values = [Decimal(value) for value in rect.group(2, 3, 4, 5)]
        for index in ((1, 3) if along_y else (0, 2)):
            values[index] += pitch
        return rect.group(1) + " ".join(format(value.normalize(), "f") for value in values) + rect.group(6)

    body = RECT.sub(shift, match.group(3))
    name = match.group(2)
    text = text[:match.start(3)] + body + text[match.end(3):]
    return text, {"pins"}, rf"^FAIL  pins: {re.escape(name)}: {layer} rect .*, reference {layer} rect "


def move_pin_layer(text, layers):
    """Put a pin on the next routing layer above with the same preferred direction."""
    match, layer = first_signal_pin(text, layers)
    position = next(index for index, entry in enumerate(layers) if entry[0] == layer)
    target = next(entry[0] for entry in layers[position + 1:] if entry[1] == layers[position][1])
    body = LAYER.sub(lambda found: found.group(1) + target, match.group(3))
    name = match.group(2)
    text = text[:match.start(3)] + body + text[match.end(3):]
    return text, {"pins"}, rf"^FAIL  pins: {re.escape(name)}: layers {target}, reference {layer}$"


def remove_supply_pin(text, layers):
    """Drop the switched supply's pin from the abstract."""
    match = next((found for found in PIN.finditer(text) if found.group(2) == "VDD_DE"), None)
    assert match and re.search(r"^\s*USE\s+POWER\s*;", match.group(3), re.M), "no supply pin VDD_DE in the abstract"
    text = text[:match.start()] + text[match.end():]
    return text, {"pins", "supplies"}, r"^FAIL  supplies: VDD_DE missing$"


def bump_to_switched(text, layers):
    """Give the first VDD bump to VDD_DE."""
    lines = text.split("\n")
    index = next((number for number, line in enumerate(lines[1:], 1) if line.split("\t")[1:2] == ["VDD"]), None)
    assert index, "no VDD bump in the bump map"
    fields = lines[index].split("\t")
    fields[1] = "VDD_DE"
    lines[index] = "\t".join(fields)
    return "\n".join(lines), {"bumps"}, rf"^FAIL  bumps: {fields[0]}: net VDD_DE, reference VDD$"


def narrow_outline(text, layers):
    """Take 0.432 um off the die's width; the east pins then no longer meet the outline."""
    size = re.search(r"^(\s*SIZE\s+)([\d.]+)(\s+BY\s+)([\d.]+)", text, re.M)
    assert size, "no SIZE in the abstract"
    width = Decimal(size.group(2)) - Decimal("0.432")
    text = text[:size.start(2)] + format(width.normalize(), "f") + text[size.end(2):]
    return text, {"outline", "pins"}, rf"^FAIL  outline: size {re.escape(format(width.normalize(), 'f'))} x {re.escape(size.group(4))}, reference "


def unparsed_pin_line(text, layers):
    """A statement that the check does not read, inside a pin."""
    match, _ = first_signal_pin(text, layers)
    text = text[:match.end(1)] + "    NETEXPR \"power1 VDD\" ;\n" + text[match.end(1):]
    return text, {"read"}, r"^FAIL  read: .*:\d+: unparsed line: NETEXPR"


CASES = [
    ("pin_one_track", "--lef", move_pin_one_track),
    ("pin_other_layer", "--lef", move_pin_layer),
    ("supply_pin_removed", "--lef", remove_supply_pin),
    ("bump_vdd_to_vdd_de", "--bumps", bump_to_switched),
    ("outline_narrower", "--lef", narrow_outline),
    ("unparsed_pin_line", "--lef", unparsed_pin_line),
]


def run_check(arguments):
    run = subprocess.run([sys.executable, CHECK] + arguments, capture_output=True, text=True)
    lines = run.stdout.strip().split("\n")
    groups = set(re.findall(r"^FAIL  (\w+):", run.stdout, re.M))
    return run, lines[-1], groups


def main():
    parser = argparse.ArgumentParser(description="Run the drop-in check on faulted copies of the new side's abstract "
                                                 "and bump map, and expect each to fail for its own reason.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("arguments", nargs=argparse.REMAINDER, help="-- and the arguments of the check")
    args = parser.parse_args()
    arguments = args.arguments[1:] if args.arguments[:1] == ["--"] else args.arguments
    os.makedirs(args.work, exist_ok=True)
    layers = routing_layers(args.tech_lef)
    sources = {target: open(option(arguments, target)).read() for target in ("--lef", "--bumps")}
    failures = 0

    # unchanged copies
    copies = list(arguments)
    for target, text in sources.items():
        path = os.path.join(args.work, "unchanged" + os.path.splitext(option(arguments, target))[1])
        open(path, "w").write(text)
        copies = replace_option(copies, target, path)
    run, last, groups = run_check(copies)
    if run.returncode == 0 and last == "dropin: PASS" and not groups:
        print("pass  unchanged: the check passed on the unchanged copies")
    else:
        failures += 1
        print(f"FAIL  unchanged: exit {run.returncode}, last line '{last}'")
        print(run.stdout[-2000:] + run.stderr[-2000:])

    # one fault each
    cases = CASES + [("bumps_missing", "--bumps", None)]
    for name, target, mutate in cases:
        if mutate is None:
            path = os.path.join(args.work, f"{name}.absent")
            if os.path.exists(path):
                os.remove(path)
            expected, pattern = {"read"}, rf"^FAIL  read: cannot read {re.escape(path)}: "
        else:
            text, expected, pattern = mutate(sources[target], layers)
            assert text != sources[target], f"{name} left the input unchanged"
            path = os.path.join(args.work, name + os.path.splitext(option(arguments, target))[1])
            open(path, "w").write(text)
        run, last, groups = run_check(replace_option(arguments, target, path))
        reason = re.search(pattern, run.stdout, re.M)
        if run.returncode == 1 and last.startswith("dropin: FAIL") and groups == expected and reason:
            print(f"pass  {name}: {run.stdout[reason.start():].split(chr(10))[0]}")
            print(f"      {last}")
        else:
            failures += 1
            print(f"FAIL  {name}: exit {run.returncode}, failed groups {sorted(groups)}, expected {sorted(expected)}, "
                  f"reason {'found' if reason else 'not found'} ({pattern})")
            print(run.stdout[-2000:] + run.stderr[-2000:])

    total = len(cases) + 1
    if failures:
        print(f"bad dropin test: FAIL ({failures} of {total} cases)")
        return 1
    print(f"bad dropin test: PASS ({total} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
