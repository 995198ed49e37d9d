#!/usr/bin/env python3
"""Run the floorplan check on copies of the placed DEFs with one fault each, and expect each fault to fail its check alone.

Usage: test_bad_floorplan.py WORK_FOLDER -- ARGUMENTS OF check_floorplan.py
"""
import os
import re
import subprocess
import sys


def option(arguments, name):
    return arguments[arguments.index(name) + 1]


def replace_option(arguments, name, value):
    copy = list(arguments)
    copy[copy.index(name) + 1] = value
    return copy


def flip_bank(text):
    """Mirror the west bank of the first pair back, so its pins face away from the channel."""
    pattern = r"(- u_banks/u_ref_even0/u_macro fakeram_256x128 \+ \w+ \( -?\d+ -?\d+ \) )FN"
    text, count = re.subn(pattern, r"\1N", text)
    assert count == 1, "no mirrored bank u_ref_even0 in the partition's DEF"
    return text


def move_ingest_pin(text):
    """Put in_tvalid on the east edge."""
    width = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (\d+) \d+ \)", text, re.M).group(1))
    pattern = r"(- in_tvalid \+ NET in_tvalid .*?\+ PLACED \( )(-?\d+)( -?\d+ \) )\w+"
    text, count = re.subn(pattern, lambda m: f"{m.group(1)}{width}{m.group(3)}W", text, count=1, flags=re.S)
    assert count == 1, "no pin in_tvalid in the top's DEF"
    return text


def lengthen_chain(text):
    """Report the first partition chain one flop longer than it is."""
    lines = text.splitlines()
    fields = lines[1].split("\t")
    fields[1] = str(int(fields[1]) + 1)
    lines[1] = "\t".join(fields)
    return "\n".join(lines) + "\n"


CASES = [
    ("flipped_bank", "--partition-def", flip_bank, "macro_orientation"),
    ("ingest_pin_east", "--top-def", move_ingest_pin, "pins_ingest"),
    ("chain_report", "--partition-chains", lengthen_chain, "partition_chains"),
]


def main():
    work = sys.argv[1]
    arguments = sys.argv[sys.argv.index("--") + 1:]
    os.makedirs(work, exist_ok=True)
    failures = 0
    for name, target, mutate, expected in CASES:
        with open(option(arguments, target)) as source:
            text = mutate(source.read())
        path = os.path.join(work, f"{name}{os.path.splitext(option(arguments, target))[1]}")
        with open(path, "w") as copy:
            copy.write(text)
        run = subprocess.run([sys.executable, "scripts/check_floorplan.py"] + replace_option(arguments, target, path),
                             capture_output=True, text=True)
        failed = sorted(set(re.findall(r"^FAIL  (\w+):", run.stdout, re.M)))
        if run.returncode == 1 and failed == [expected]:
            print(f"pass  {name}: the check failed on {expected} alone")
        else:
            failures += 1
            print(f"FAIL  {name}: exit {run.returncode}, failed checks {failed}, expected [{expected}]")
            print(run.stdout[-2000:] + run.stderr[-2000:])
    if failures:
        print(f"bad floorplan test: FAIL ({failures} of {len(CASES)} cases)")
        return 1
    print(f"bad floorplan test: PASS ({len(CASES)} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
