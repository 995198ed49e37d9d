#!/usr/bin/env python3
"""SLVT share of the standard cells of both levels, held to the specification's limit."""
import argparse
import re
import sys
from collections import Counter

import netlist

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
# physical-only cells carry no logic and are left out of the count
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="LEVEL=FILE, one per level")
    parser.add_argument("--max-pct", type=float, required=True)
    args = parser.parse_args()

    totals = Counter()
    failed = False
    print(f"{'level':<12}{'cells':>9}{'RVT':>9}{'LVT':>9}{'SLVT':>9}{'SLVT %':>9}{'physical':>10}{'other':>7}")
    for entry in args.netlist:
        level, _, path = entry.partition("=")
        if not path:
            sys.exit(f"vt: --netlist takes LEVEL=FILE, not {entry}")
        try:
            modules = netlist.read(path)
        except (OSError, netlist.NetlistError) as error:
            print(f"vt: FAIL, cannot read {path}: {error}")
            sys.exit(1)
        if level not in modules:
            print(f"vt: FAIL, {path} has no module {level}")
            sys.exit(1)
        counts = Counter()
        for cell in modules[level].cells.values():
            flavour = KIT_CELL.search(cell)
            if PHYSICAL.match(cell):
                counts["physical"] += 1
            elif flavour:
                counts[flavour.group(1)] += 1
            else:
                counts["other"] += 1
        cells = counts["R"] + counts["L"] + counts["SL"]
        if not cells:
            print(f"vt: FAIL, no kit cell in {path}")
            sys.exit(1)
        totals.update(counts)
        share = 100.0 * counts["SL"] / cells
        print(f"{level:<12}{cells:>9}{counts['R']:>9}{counts['L']:>9}{counts['SL']:>9}{share:>9.2f}"
              f"{counts['physical']:>10}{counts['other']:>7}")
    cells = totals["R"] + totals["L"] + totals["SL"]
    share = 100.0 * totals["SL"] / cells
    print(f"{'both':<12}{cells:>9}{totals['R']:>9}{totals['L']:>9}{totals['SL']:>9}{share:>9.2f}"
          f"{totals['physical']:>10}{totals['other']:>7}")
    print("vt: cells are the kit's logic cells; tap, fill and decap cells are left out, and so are the "
          "SRAM macros and the partition instance (column other)")
    if share > args.max_pct:
        print(f"vt: FAIL, SLVT is {share:.2f}% of the cells, over the limit of {args.max_pct:g}%")
        failed = True
    else:
        print(f"vt: PASS, SLVT is {share:.2f}% of the cells, limit {args.max_pct:g}%")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
