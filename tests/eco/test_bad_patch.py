#!/usr/bin/env python3
"""The ECO's cell finder on faulted inputs: each run must fail with its expected message."""
import argparse
import pathlib
import re
import subprocess
import sys


def run_case(name, arguments, expected, work):
    log = work / f"{name}.log"
    result = subprocess.run([sys.executable, "eco/patch_cells.py", *arguments, "--out", str(work / f"{name}.tsv")],
                            capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    caught = result.returncode != 0 and expected in result.stdout
    print(f"{'pass' if caught else 'FAIL'}  {name}: exit {result.returncode}, "
          f"{'says' if caught else 'does not say'} '{expected}' (see {log})")
    return caught


def replace_argument(arguments, option, value):
    index = arguments.index(option)
    return arguments[:index + 1] + [value] + arguments[index + 2:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("arguments", nargs=argparse.REMAINDER, help="-- and the finder's arguments, without --out")
    args = parser.parse_args()
    arguments = args.arguments[1:] if args.arguments[:1] == ["--"] else args.arguments
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    old = arguments[arguments.index("--old") + 1]
    routed = arguments[arguments.index("--routed") + 1]

    results = []

    # the release against itself: nothing to patch
    results.append(run_case("unchanged", replace_argument(arguments, "--new", old),
                            "no register, macro input or output differs", work))

    # a routed netlist with one gate of another function
    text = pathlib.Path(routed).read_text()
    faulted, count = re.subn(r"\bOA211x2_ASAP7_75t_R\b", "AO211x2_ASAP7_75t_R", text, count=1)
    if count != 1:
        print("FAIL  routed_gate: no OA211x2 cell to fault in the routed netlist")
        results.append(False)
    else:
        faulted_path = work / "routed_gate.v"
        faulted_path.write_text(faulted)
        results.append(run_case("routed_gate", replace_argument(arguments, "--routed", str(faulted_path)),
                                "the routed netlist differs from its synthesis", work))

    if all(results):
        print(f"eco patch test: PASS ({len(results)} faulted inputs caught)")
        return 0
    print("eco patch test: FAIL")
    return 1


if __name__ == "__main__":
    sys.exit(main())
