#!/usr/bin/env python3
"""Writes one mode's constraints as a file that stands alone, for the hand-off.

The files that the mode sources are written in place, the sign-off helper is
left out, and each clock's mean arrival is replaced by the reference pin that
the routed layout resolved it to (from write_sdc in a session with every corner).
"""
import argparse
import os
import re
import sys

SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$")
BESIDE = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")
ARRIVAL = re.compile(r"\[(?:at_mean_arrival|bioko_reference)\s+(\S+)\]")
# the constraints' own proc that picks the reference register; its result is
# the reference pin written in, so the proc itself is left out
REFERENCE_PROC = re.compile(r"^proc bioko_reference\s")
REFERENCE = re.compile(r"-clock \[get_clocks \{([^}]+)\}\].*?-reference_pin \[get_pins \{([^}]+)\}\]")


def inline(path, depth=0):
    if depth > 8:
        sys.exit(f"handoff sdc: sources nest too deep at {path}")
    lines = []
    for line in open(path):
        match = SOURCE.match(line)
        if not match:
            lines.append(line.rstrip("\n"))
            continue
        target = match.group(1)
        beside = BESIDE.match(target)
        if beside:
            included = os.path.join(os.path.dirname(path), beside.group(1))
            lines.append(f"# from {os.path.basename(included)}")
            lines.extend(inline(included, depth + 1))
            lines.append(f"# end of {os.path.basename(included)}")
        elif target.startswith("/"):
            # the installed helper; what it measures is written in below
            continue
        else:
            sys.exit(f"handoff sdc: unread source line in {path}: {line.strip()}")
    return lines


def references(path):
    pins = {}
    for line in open(path):
        for clock, pin in REFERENCE.findall(line):
            pins.setdefault(clock, set()).add(pin)
    for clock, found in pins.items():
        if len(found) != 1:
            sys.exit(f"handoff sdc: {len(found)} reference pins for {clock} in {path}: {', '.join(sorted(found))}")
    return {clock: found.pop() for clock, found in pins.items()}


def drop_procs(lines):
    kept = []
    inside = False
    for line in lines:
        if REFERENCE_PROC.match(line):
            inside = True
        elif inside and line.rstrip() == "}":
            inside = False
        elif not inside:
            kept.append(line)
    if inside:
        sys.exit("handoff sdc: the proc bioko_reference does not end")
    return kept


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--sdc", required=True, help="the mode's file in constraints/")
    parser.add_argument("--resolved", required=True, help="the same mode as write_sdc wrote it on the routed layout")
    parser.add_argument("--drop", action="append", default=[], help="a command whose lines are left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = references(args.resolved)
    lines = drop_procs(inline(args.sdc))

    def resolve(match):
        clock = match.group(1)
        if clock not in pins:
            sys.exit(f"handoff sdc: {args.resolved} has no reference pin for {clock}; is the clock tree built?")
        return f"[list -clock {clock} -reference_pin [get_pins {{{pins[clock]}}}]]"

    lines = [ARRIVAL.sub(resolve, line) for line in lines]
    lines = [line for line in lines if not line.split() or line.split()[0] not in args.drop]
    text = "\n".join(lines)
    for word in ("at_mean_arrival", "mean_clock_arrival", "clock_arrival::"):
        if word in text:
            sys.exit(f"handoff sdc: {args.sdc} still uses {word} after the reference pins are written in")

    header = [
        f"# written by scripts/write_handoff_sdc.py from {args.sdc} and the routed layout",
        "# Port budgets count from a reference register, the top's register nearest",
        "# the mean clock arrival over the top's own registers at SS, TT and FF together.",
        "",
    ]
    footer = [
        "",
        "# the routed clock tree",
        "set_propagated_clock [all_clocks]",
    ]
    with open(args.out, "w") as out:
        out.write("\n".join(header + lines + footer) + "\n")
    listed = ", ".join(f"{clock} at {pin}" for clock, pin in sorted(pins.items()))
    print(f"handoff sdc: {args.out} ({listed})")


if __name__ == "__main__":
    main()
