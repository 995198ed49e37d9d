#!/usr/bin/env python3
"""Bad inputs of the clock tree check: a placed layout with no tree, arrival tables with one late sink
(skew) and with every sink late (insertion), and a missing table."""
import argparse
import os
import shlex
import sys

from faults import Outcome

SINKS = 400


def write_table(path, arrivals):
    with open(path, "w") as table:
        table.write("pin\tearly\tlate\tfanout\n")
        for index, arrival in enumerate(arrivals):
            level = "u_de/" if index % 2 else ""
            table.write(f"{level}u_unit/bits[{index}]$_DFF_P_/CLK\t{arrival * 0.95:.2f}\t{arrival * 1.05:.2f}\t16\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--make", required=True, help="the make command that runs check-clock")
    parser.add_argument("--max-insertion-ps", required=True)
    parser.add_argument("--max-skew-ps", required=True)
    parser.add_argument("levels", nargs="*", help="VARIABLE=VALUE settings of placed netlists and layouts")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    outcome = Outcome()

    outcome.expect_failure("placement without a tree", shlex.split(args.make) + [
        "check-clock", "FLAT_MODES=func", "FLAT_CORNERS=ss", "FLAT_CLOCK_TREE=0",
        f"FLAT_DIR={args.work}/placed"] + args.levels, [r"clock: ss: no clock tree"])

    limit = float(args.max_insertion_ps)
    skew = float(args.max_skew_ps)
    check = [sys.executable, "scripts/check_clock.py", "--dir", args.work, "--mode", "bad", "--corners", "ss",
             "--max-insertion-ps", args.max_insertion_ps, "--max-skew-ps", args.max_skew_ps]
    arrivals = [limit - skew / 2 + (index % 10) for index in range(SINKS)]
    arrivals[SINKS // 2] = limit - skew / 2 - skew
    write_table(os.path.join(args.work, "bad_ss.clock.tsv"), arrivals)
    outcome.expect_failure("one early sink", check, [r"clock: ss: skew \d+\.\d ps over", r"clock: FAIL"])

    arrivals = [limit + 20 + (index % 10) for index in range(SINKS)]
    write_table(os.path.join(args.work, "bad_ss.clock.tsv"), arrivals)
    outcome.expect_failure("late tree", check, [r"clock: ss: insertion delay \d+\.\d ps over", r"clock: FAIL"])

    os.remove(os.path.join(args.work, "bad_ss.clock.tsv"))
    outcome.expect_failure("missing table", check, [r"clock: ss: no clock arrivals", r"clock: FAIL"])
    outcome.finish("bad clock inputs")


if __name__ == "__main__":
    main()
