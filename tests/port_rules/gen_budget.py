#!/usr/bin/env python3
"""Chunks of the port-rule test effort_budget, from the reference model.

The reference is a 128-byte block repeated to 8 KB, and each target is the
same with two bytes XORed with 0x3C. The first change ends a zone whose
pairings are rejected; the second ends a copy that reads the last window of
the target's budget (kept) or needs one window past it (cut). The script finds
the second change and prints the test's constants; with --check FILE it fails
unless FILE holds the same constants.
"""

import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
import bioko_model as model  # noqa: E402

MIN_COPY = 2000
FIRST_CHANGE = 1500
FLIP = 0x3C


def block_byte(x):
    value = (x * 0x9E3779B1 + 0x85EBCA6B) & 0xFFFFFFFF
    value ^= value >> 15
    value = (value * 0x85EBCA6B) & 0xFFFFFFFF
    value ^= value >> 13
    return value & 0xFF


def chunks(second_change):
    reference = bytes(block_byte(x % 128) for x in range(model.MAX_CHUNK))
    target = bytearray(reference)
    target[FIRST_CHANGE] ^= FLIP
    target[second_change] ^= FLIP
    return reference, bytes(target)


def copies(second_change, budget=model.EFFORT_WINDOWS):
    reference, target = chunks(second_change)
    saved = model.EFFORT_WINDOWS
    model.EFFORT_WINDOWS = budget
    try:
        result = model.Engine(cut_mask=0, min_copy=MIN_COPY).run(
            [model.Offer(False, bytes(16)), model.Offer(True, reference), model.Offer(False, target)])
    finally:
        model.EFFORT_WINDOWS = saved
    return result.packets[-1].copies


def constants():
    # the last change that keeps the copy, and the first that cuts it: a
    # window is 16 bytes, so steps of 16 find the window and single bytes the
    # boundary inside it
    def kept_copy(second):
        found = copies(second)
        return found[0] if len(found) == 1 and found[0][0] + found[0][2] == second else None

    start = FIRST_CHANGE + MIN_COPY
    while start < model.MAX_CHUNK - MIN_COPY and kept_copy(start) is None:
        start += 16
    if kept_copy(start) is None:
        raise SystemExit("gen_budget: no change keeps the copy")
    coarse = start
    while coarse + 16 < model.MAX_CHUNK - MIN_COPY and kept_copy(coarse + 16) is not None:
        coarse += 16
    second = coarse
    while kept_copy(second + 1) is not None:
        second += 1
    cut = second + 1
    if copies(cut):
        raise SystemExit(f"gen_budget: a change at {cut} leaves a copy")
    kept = (second, kept_copy(second))
    second, (copy_target, copy_reference, copy_length) = kept
    for change in (second, cut):
        if len(copies(change, budget=10**6)) < 2:
            raise SystemExit("gen_budget: without the budget the target must give two copies")
    return {
        "BUDGET_MIN_COPY": MIN_COPY,
        "BUDGET_FIRST_CHANGE": FIRST_CHANGE,
        "BUDGET_KEPT_CHANGE": second,
        "BUDGET_CUT_CHANGE": cut,
        "BUDGET_COPY_TARGET": copy_target,
        "BUDGET_COPY_REFERENCE": copy_reference,
        "BUDGET_COPY_LENGTH": copy_length,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", type=pathlib.Path)
    args = parser.parse_args()
    values = constants()
    if args.check is None:
        for name, value in values.items():
            print(f"  localparam int {name} = {value};")
        return 0
    text = args.check.read_text()
    status = 0
    for name, value in values.items():
        match = re.search(rf"localparam int {name} = (\d+);", text)
        if match is None or int(match.group(1)) != value:
            print(f"gen_budget: {args.check} gives {name} {match.group(1) if match else 'nothing'}, "
                  f"the model {value}")
            status = 1
    print(f"gen_budget: {'FAIL' if status else 'PASS'}, {len(values)} constants")
    return status


if __name__ == "__main__":
    sys.exit(main())
