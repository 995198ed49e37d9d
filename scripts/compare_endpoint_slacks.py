#!/usr/bin/env python3
"""Compare the endpoint slacks of a metal-only change with those of the layout it starts from.

Both reports hold, for each path group, one line per endpoint with its worst slack, setup first and hold second.
Endpoints that a path through a changed net reaches are listed apart and reported on their own; every other
endpoint must keep its slack within the limit, and the worst of them is printed beside the start's.
"""
import argparse
import re
import sys

GROUP = re.compile(r"^(max_delay/setup|min_delay/hold) group (.+)$")
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
PORT = re.compile(r"^(\S+) \((?:input|output)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


class ReportError(Exception):
    pass


def read_report(path):
    """Slack by (check, group, endpoint), in ps."""
    slacks = {}
    check = group = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            text = line.strip()
            header = GROUP.match(text)
            if header:
                check, group = header.groups()
                continue
            row = ENDPOINT.match(text) or PORT.match(text)
            if row:
                if check is None:
                    raise ReportError(f"{path}:{number}: endpoint before any group")
                key = (check, group, row.group(1))
                slack = float(row.group(4))
                slacks[key] = min(slack, slacks.get(key, slack))
                continue
            if text and not (text.startswith(("Endpoint", "Required", "-----")) or set(text) <= {"-"}):
                raise ReportError(f"{path}:{number}: unparsed line: {text}")
    if not slacks:
        raise ReportError(f"{path}: no endpoint")
    for check in ("max_delay/setup", "min_delay/hold"):
        if not any(key[0] == check for key in slacks):
            raise ReportError(f"{path}: no {check} section")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="endpoint report of the start layout")
    parser.add_argument("--after", required=True, help="endpoint report of the changed layout")
    parser.add_argument("--touched", required=True, help="endpoints that a path through a changed net reaches")
    parser.add_argument("--plan", help="the change's plan, whose cells' own pins count as on the change")
    parser.add_argument("--limit-ps", type=float, default=2.0)
    args = parser.parse_args()
    try:
        before = read_report(args.before)
        after = read_report(args.after)
        with open(args.touched) as listing:
            touched = {line.strip() for line in listing if line.strip()}
        if not touched:
            raise ReportError(f"{args.touched}: no endpoint listed")
        if args.plan:
            with open(args.plan) as plan:
                rows = [line.rstrip("\n").split("\t") for line in plan][1:]
            if not rows or any(len(row) != 6 for row in rows):
                raise ReportError(f"{args.plan}: unparsed plan")
            cells = {row[0] for row in rows}
            touched |= {key[2] for key in list(before) + list(after) if key[2].rsplit("/", 1)[0] in cells}
    except (OSError, ReportError) as error:
        print(f"endpoint slacks: FAIL, cannot read the inputs: {error}")
        return 1

    faults = 0
    for key in sorted(set(before) - set(after)):
        if key[2] not in touched:
            print(f"FAIL  {key[0]} {key[1]} {key[2]}: no longer timed")
            faults += 1
    for key in sorted(set(after) - set(before)):
        if key[2] not in touched:
            print(f"FAIL  {key[0]} {key[1]} {key[2]}: timed only after the change")
            faults += 1

    for check in ("max_delay/setup", "min_delay/hold"):
        common = [key for key in before if key in after and key[0] == check]
        kept = [key for key in common if key[2] not in touched]
        moved = [key for key in kept if abs(after[key] - before[key]) > args.limit_ps]
        largest = max(kept, key=lambda key: abs(after[key] - before[key]))
        worst_before = min(before[key] for key in kept)
        worst_after = min(after[key] for key in kept)
        print(f"{check}: {len(kept)} endpoints off the change, largest move {after[largest] - before[largest]:+.2f} ps "
              f"at {largest[2]}; worst slack {worst_after:.2f} ps, against {worst_before:.2f} ps before")
        for key in moved:
            print(f"FAIL  {check} {key[1]} {key[2]}: {before[key]:.2f} ps before, {after[key]:.2f} ps after")
        faults += len(moved)
        changed = [key for key in common if key[2] in touched]
        if changed:
            worst = min(changed, key=lambda key: after[key])
            print(f"{check}: {len(changed)} endpoints on the change, worst {after[worst]:.2f} ps at {worst[2]} "
                  f"({before[worst]:.2f} ps before)")
        new = [key for key in after if key not in before and key[0] == check]
        if new:
            worst = min(new, key=lambda key: after[key])
            print(f"{check}: {len(new)} endpoints timed only after the change, worst {after[worst]:.2f} ps at {worst[2]}")

    if faults:
        print(f"endpoint slacks: FAIL, {faults} endpoints off the change moved by more than {args.limit_ps} ps or "
              f"changed their timing")
        return 1
    print(f"endpoint slacks: PASS, every endpoint off the change within {args.limit_ps} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
