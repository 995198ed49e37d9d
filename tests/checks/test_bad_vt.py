#!/usr/bin/env python3
"""Bad inputs of the SLVT share check: netlists with LVT cells renamed to SLVT until the share passes the
limit, and a missing netlist."""
import argparse
import os
import re
import sys

from faults import Outcome


def to_slvt(source, target, share):
    """Renames the first RVT and LVT cells to their SLVT twins until they are the given share of the cells."""
    with open(source) as text_file:
        lines = text_file.readlines()
    cell = re.compile(r"^(\s*\w+_ASAP7_75t_)(R|L|SL)(\s)")
    total = sum(1 for line in lines if cell.match(line))
    wanted = int(total * share) + 1
    renamed = 0
    with open(target, "w") as out:
        for line in lines:
            if renamed < wanted and cell.match(line):
                line = cell.sub(r"\1SL\3", line, count=1)
                renamed += 1
            out.write(line)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--max-pct", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    outcome = Outcome()
    check = [sys.executable, "scripts/check_vt.py", "--max-pct", args.max_pct]

    share = float(args.max_pct) / 100 + 0.01
    top = os.path.join(args.work, "bioko_dce_slvt.v")
    partition = os.path.join(args.work, "bioko_de_slvt.v")
    to_slvt(args.top_netlist, top, share)
    to_slvt(args.partition_netlist, partition, share)
    outcome.expect_failure("SLVT over the limit", check + [
        "--netlist", f"bioko_dce={top}", "--netlist", f"bioko_de={partition}"],
        [r"vt: FAIL, SLVT is 2\d\.\d\d% of the cells, over the limit"])

    outcome.expect_failure("missing netlist", check + [
        "--netlist", f"bioko_dce={args.top_netlist}", "--netlist", f"bioko_de={args.work}/no_such_netlist.v"],
        [r"vt: FAIL, cannot read .*no_such_netlist"])
    outcome.finish("bad vt inputs")


if __name__ == "__main__":
    main()
