#!/usr/bin/env python3
"""Bad inputs of the flat timing check: the functional constraints with clk at 500 ps, and a missing
partition netlist."""
import argparse
import os
import re
import shlex
import shutil

from faults import Outcome


def fast_clock(source, target):
    if os.path.exists(target):
        shutil.rmtree(target)
    shutil.copytree(source, target)
    path = os.path.join(target, "bioko_dce.func.sdc")
    with open(path) as sdc:
        text = sdc.read()
    text, count = re.subn(r"^set clk_period \d+", "set clk_period 500", text, flags=re.M)
    if count != 1:
        raise RuntimeError(f"no clk_period in {path}")
    with open(path, "w") as sdc:
        sdc.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--make", required=True, help="the make command that runs check-flat-timing")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("levels", nargs="*", help="VARIABLE=VALUE settings of the levels' netlists and layouts")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    outcome = Outcome()
    make = shlex.split(args.make) + ["check-flat-timing", "FLAT_MODES=func", "FLAT_CORNERS=ss"] + args.levels

    constraints = os.path.join(args.work, "constraints")
    fast_clock(args.constraints, constraints)
    outcome.expect_failure("clk at 500 ps", make + [f"FLAT_DIR={args.work}/fast_clock", f"FLAT_SDC_DIR={constraints}"],
                           [r"flat timing: func ss: negative setup slack", r"worst setup paths, func ss",
                            r"^Startpoint:", r"slack \(VIOLATED\)"])

    outcome.expect_failure("missing netlist", make + [f"FLAT_DIR={args.work}/missing",
                                                      f"CHECK_DE_NETLIST={args.work}/no_such_netlist.v"],
                           [r"flat timing: func ss: the session gave no result"])
    outcome.finish("bad flat timing inputs")


if __name__ == "__main__":
    main()
