#!/usr/bin/env python3
"""Design description of a patched copy of the RTL and bench; data, documents and flow stay in place."""
import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--copy", required=True, help="folder that holds the patched copy")
    parser.add_argument("--folders", default="rtl tb")
    parser.add_argument("--period", action="append", default=[], help="PORT=NS, a clock period of the copy")
    parser.add_argument("--sdc", action="append", default=[], help="the flow's constraints of the copy, if not the design's")
    parser.add_argument("--add", action="append", default=[], help="AFTER:PATH, a file that the copy adds, listed after AFTER")
    parser.add_argument("--replace", action="append", default=[], help="OLD:NEW, a file that the copy has in place of another")
    parser.add_argument("--macro", action="append", default=[], help="OLD:NEW:MODEL, a macro that the copy has in place of another")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    copy = pathlib.Path(args.copy)
    folders = args.folders.split()
    design = json.loads(pathlib.Path(args.design).read_text())
    moved = 0

    def in_copy(path):
        nonlocal moved
        if path.split("/")[0] not in folders:
            return path
        copied = copy / path
        if not copied.is_file():
            sys.exit(f"eco design: {copied} is missing from the copy")
        moved += 1
        return copied.as_posix()

    for entry in args.add:
        after, _, path = entry.partition(":")
        if after not in design["files"] or not path or path in design["files"]:
            sys.exit(f"eco design: cannot list {path} after {after}")
        design["files"].insert(design["files"].index(after) + 1, path)

    for entry in args.replace:
        old, _, new = entry.partition(":")
        if old not in design["files"] or not new or new in design["files"]:
            sys.exit(f"eco design: cannot put {new} in place of {old}")
        design["files"][design["files"].index(old)] = new

    for entry in args.macro:
        old, new, model = (entry.split(":") + ["", ""])[:3]
        macros = [macro for macro in design["macros"] if macro["name"] == old]
        if len(macros) != 1 or not new or not model:
            sys.exit(f"eco design: cannot put macro {new} in place of {old}")
        macros[0]["name"] = new
        macros[0]["model"] = [model]

    design["files"] = [in_copy(path) for path in design["files"]]
    design["bench"]["files"] = [in_copy(path) for path in design["bench"]["files"]]
    for macro in design["macros"]:
        if macro.get("model"):
            macro["model"] = [in_copy(path) for path in macro["model"]]

    for entry in args.period:
        port, _, period = entry.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"eco design: no clock {port} to take period {period}")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)

    if args.sdc:
        design["flow"]["sdc"] = args.sdc

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco design: {moved} files named in {copy}")


if __name__ == "__main__":
    main()
