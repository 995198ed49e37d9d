#!/usr/bin/env python3
"""Per-unit cell counts and areas of a synthesized level, from its netlist and the LEF views."""
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                elif name and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[0] == "CLASS":
                    classes[name] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return sizes, classes


def read_netlist(path):
    modules = defaultdict(list)
    module = None
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "module":
            module = words[1].split("(")[0]
            modules[module]
            continue
        if words[0] == "endmodule":
            module = None
            words = words[1:]
            if not words or words[0] != "module":
                continue
            module = words[1].split("(")[0]
            modules[module]
            continue
        if module is None or words[0] in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        match = re.match(r"\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$\[\]\.]+)\s*\(", statement)
        if match:
            modules[module].append((match.group(1), match.group(2)))
    return modules


def count(modules, module, sizes, classes, memo, boxes=()):
    if module in memo:
        return memo[module]
    total = Counter()
    for cell, _ in modules.get(module, []):
        if cell in modules:
            total.update(count(modules, cell, sizes, classes, memo))
            continue
        if cell in boxes:
            total["blackboxes"] += 1
            continue
        if cell not in sizes:
            total["unknown"] += 1
            continue
        if classes.get(cell) == "BLOCK":
            total["macros"] += 1
            total["macro_area"] += sizes[cell]
            continue
        total["cells"] += 1
        total["area"] += sizes[cell]
        if FLOP.match(cell):
            total["flops"] += 1
        if CLOCK_GATE.match(cell):
            total["clock_gates"] += 1
    memo[module] = total
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[], help="a hardened level, counted apart")
    parser.add_argument("--json", help="totals for the floorplan")
    args = parser.parse_args()

    sizes, classes = read_lef_sizes(args.lef)
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"cell_table: no module {args.top} in {args.netlist}")
    memo = {}
    rows = []
    own = Counter()
    for cell, instance in modules[args.top]:
        if cell in modules:
            rows.append((instance, cell, count(modules, cell, sizes, classes, memo, args.blackbox)))
        elif classes.get(cell) == "BLOCK" or cell not in sizes:
            rows.append((instance, cell, Counter(macros=1)))
        else:
            own.update(count({"_": [(cell, instance)]}, "_", sizes, classes, {}))
    total = count(modules, args.top, sizes, classes, {}, args.blackbox)
    if total["unknown"]:
        sys.exit(f"cell_table: {total['unknown']} instances of cells without a LEF view")

    print(f"{'unit':<16} {'module':<24} {'cells':>8} {'flops':>7} {'gates':>6} {'area um2':>10} {'macros':>6}")
    for instance, cell, figures in sorted(rows, key=lambda row: -row[2]["cells"]):
        print(f"{instance:<16} {cell:<24} {figures['cells']:>8} {figures['flops']:>7} "
              f"{figures['clock_gates']:>6} {figures['area']:>10.1f} {figures['macros']:>6}")
    print(f"{'(top glue)':<16} {args.top:<24} {own['cells']:>8} {own['flops']:>7} "
          f"{own['clock_gates']:>6} {own['area']:>10.1f} {0:>6}")
    print(f"{'total':<16} {'':<24} {total['cells']:>8} {total['flops']:>7} "
          f"{total['clock_gates']:>6} {total['area']:>10.1f} {total['macros']:>6}")

    if args.json:
        with open(args.json, "w") as out:
            json.dump({"top": args.top, "cells": total["cells"], "flops": total["flops"],
                       "clock_gates": total["clock_gates"], "cell_area_um2": round(total["area"], 3),
                       "macros": total["macros"], "macro_area_um2": round(total["macro_area"], 3)},
                      out, indent=1)
            out.write("\n")


if __name__ == "__main__":
    main()
