#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "compare_endpoint_slacks.py")
ROW = re.compile(r"^(\S+) (\(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+)(-?[\d.]+)( \((?:MET|VIOLATED)\))$")


def option(arguments, name):
    return arguments[arguments.index(name) + 1]


def replace_option(arguments, name, value):
    copy = list(arguments)
    copy[copy.index(name) + 1] = value
    return copy


def run(arguments):
    result = subprocess.run([sys.executable, CHECK] + arguments, capture_output=True, text=True)
    return result.returncode, result.stdout


def untouched_row(lines, touched, section):
    """Index of the first endpoint row off the change in the given section."""
    inside = False
    for index, line in enumerate(lines):
        if line.startswith(("max_delay/setup group", "min_delay/hold group")):
            inside = line.startswith(section)
            continue
        match = ROW.match(line.strip())
        if inside and match and match.group(1) not in touched:
            return index
    raise SystemExit(f"bad endpoint slacks test: no endpoint off the change under {section}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("arguments", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    arguments = [word for word in args.arguments if word != "--"]
    os.makedirs(args.work, exist_ok=True)
    after = open(option(arguments, "--after")).read().splitlines()
    touched = {line.strip() for line in open(option(arguments, "--touched")) if line.strip()}

    failures = 0
    status, output = run(arguments)
    if status != 0:
        print(output)
        print("bad endpoint slacks test: FAIL, the clean inputs do not pass")
        return 1

    def case(name, lines, expected, flag="--after"):
        nonlocal failures
        path = os.path.join(args.work, f"{name}.txt")
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        status, output = run(replace_option(arguments, flag, path))
        if status == 0 or not re.search(expected, output):
            failures += 1
            print(f"case {name}: not failed as expected ({expected!r})\n{output}")
        else:
            print(f"case {name}: fails as expected")

    # setup slack of one endpoint off the change 3 ps lower
    moved = list(after)
    index = untouched_row(moved, touched, "max_delay/setup")
    match = ROW.match(moved[index].strip())
    moved[index] = f"{match.group(1)} {match.group(2)}{float(match.group(3)) - 3.0:.2f}{match.group(4)}"
    case("setup_moved", moved, r"FAIL  max_delay/setup .*ps after")

    # hold slack of one endpoint off the change 3 ps higher
    moved = list(after)
    index = untouched_row(moved, touched, "min_delay/hold")
    match = ROW.match(moved[index].strip())
    moved[index] = f"{match.group(1)} {match.group(2)}{float(match.group(3)) + 3.0:.2f}{match.group(4)}"
    case("hold_moved", moved, r"FAIL  min_delay/hold .*ps after")

    # an endpoint off the change no longer timed
    dropped = list(after)
    del dropped[untouched_row(dropped, touched, "max_delay/setup")]
    case("endpoint_dropped", dropped, r"no longer timed")

    # a line that the report reader does not know
    case("unparsed_line", after[:20] + ["garbled endpoint line"] + after[20:], r"unparsed line")

    # the hold section missing
    setup_only = [line for line in after if line.startswith("min_delay/hold group")][:1]
    cut = after.index(setup_only[0]) if setup_only else len(after)
    case("hold_section_missing", after[:cut], r"no min_delay/hold section")

    # an empty list of endpoints on the change
    case("touched_empty", [], r"no endpoint listed", flag="--touched")

    if failures:
        print(f"bad endpoint slacks test: FAIL, {failures} faulted inputs passed")
        return 1
    print("bad endpoint slacks test: PASS (6 cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
