#!/usr/bin/env python3
"""Worst setup and hold slack of the flat sessions, by mode and corner; fails on negative slack, a session
that left no summary, or a clock whose port budgets have no reference register once the tree is built."""
import argparse
import os
import re
import sys

PATHS_SHOWN = 3
KEYS = ("parasitics_top", "parasitics_partition", "clock_tree", "setup_slack", "hold_slack", "unannotated_loads",
        "unannotated_first")


def read_summary(path):
    values = {}
    with open(path) as summary:
        for line in summary:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}: unread line {line.strip()}")
            values[words[0]] = words[1]
    missing = [key for key in KEYS if key not in values]
    if not any(key.startswith("reference_") for key in values):
        missing.append("reference_CLOCK")
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    for key in ("setup_slack", "hold_slack"):
        values[key] = float(values[key])
    return values


def first_error(prefix):
    """The first error line of the session's logs, the top alone's first."""
    for path in (f"{prefix}.top.log", f"{prefix}.log"):
        try:
            with open(path) as log:
                for line in log:
                    if line.startswith(("Error", "[ERROR")):
                        return line.strip()
        except OSError:
            continue
    return None


def top_references(path):
    """The reference pin of each clock that the top alone took, one 'CLOCK PIN' line each."""
    pins = {}
    with open(path) as listing:
        for line in listing:
            words = line.split()
            if len(words) != 2:
                raise ValueError(f"{path}: unread line {line.strip()}")
            pins[words[0]] = words[1]
    if not pins:
        raise ValueError(f"{path}: no reference pin")
    return pins


def worst_paths(path, count):
    """The first paths of a report_checks file, each from its Startpoint to its slack line."""
    with open(path) as report:
        text = report.read()
    paths = re.findall(r"^Startpoint:.*?(-?[0-9.]+)\s+slack \((?:VIOLATED|MET)\)", text, re.S | re.M)
    blocks = re.findall(r"^Startpoint:.*?slack \((?:VIOLATED|MET)\)", text, re.S | re.M)
    if not paths or len(paths) != len(blocks):
        raise ValueError(f"{path}: no path or an unread slack")
    # the report lists each path group apart, so the worst are picked across groups
    ranked = sorted(zip((float(slack) for slack in paths), blocks), key=lambda pair: pair[0])
    return [block for _, block in ranked[:count]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    args = parser.parse_args()

    errors = []
    failing = []
    rows = []
    parasitics = set()
    trees = set()
    references = {}
    for mode in args.modes.split():
        for corner in args.corners.split():
            prefix = os.path.join(args.dir, f"{mode}_{corner}")
            try:
                values = read_summary(f"{prefix}.summary")
            except (OSError, ValueError) as error:
                errors.append(f"{mode} {corner}: the session gave no result ({error}); see {prefix}.log")
                cause = first_error(prefix)
                if cause:
                    errors.append(f"{mode} {corner}: {cause}")
                continue
            parasitics.add(f"top {values['parasitics_top']}, partition {values['parasitics_partition']}")
            trees.add(values["clock_tree"])
            if values["clock_tree"] == "1":
                try:
                    top_references(f"{prefix}.reference")
                except (OSError, ValueError) as error:
                    errors.append(f"{mode} {corner}: the top alone gave no reference registers ({error}); "
                                  f"see {prefix}.top.log")
                    cause = first_error(prefix)
                    if cause:
                        errors.append(f"{mode} {corner}: {cause}")
            for key, pin in values.items():
                if not key.startswith("reference_"):
                    continue
                clock = key[len("reference_"):]
                if pin == "-" and values["clock_tree"] == "1":
                    errors.append(f"{mode} {corner}: {clock} has no reference register with the clock tree built, "
                                  f"so its port budgets leave the tree out")
                references.setdefault((clock, pin), []).append(f"{mode} {corner}")
            rows.append((mode, corner, values["setup_slack"], values.get("setup_tns", "-"),
                         values["hold_slack"], values.get("hold_tns", "-"), values.get("unannotated_drivers", "-")))
            if values["unannotated_loads"] != "0":
                errors.append(f"{mode} {corner}: {values['unannotated_loads']} loaded drivers have no wires, such as "
                              f"{values['unannotated_first']}, so a SPEF does not match its netlist")
            for check in ("setup", "hold"):
                if values[f"{check}_slack"] < 0:
                    failing.append((mode, corner, check, f"{prefix}.{check}.rpt"))

    print(f"{'mode':<8}{'corner':<8}{'setup ps':>10}{'setup tns':>13}{'hold ps':>10}{'hold tns':>12}{'unannotated':>13}")
    for row in rows:
        print(f"{row[0]:<8}{row[1]:<8}{row[2]:>10.2f}{row[3]:>13}{row[4]:>10.2f}{row[5]:>12}{row[6]:>13}")
    for wires in sorted(parasitics):
        print(f"flat timing: wires {wires}")
    for (clock, pin), sessions in sorted(references.items()):
        start = "its ideal edge" if pin == "-" else pin.replace("\\/", "/")
        print(f"flat timing: {clock} ports count from {start} in {', '.join(sessions)}")
    if any("estimated" in wires for wires in parasitics):
        print("flat timing: note: estimated wires are placement estimates of a level with no routed layout yet")
    if "0" in trees:
        print("flat timing: note: clocks are ideal, since the layout has no clock tree yet")
    print("flat timing: unannotated drivers have no wires in the SPEF; only tie cells and unloaded outputs may")

    for mode, corner, check, report in failing:
        errors.append(f"{mode} {corner}: negative {check} slack")
        try:
            paths = worst_paths(report, PATHS_SHOWN)
        except (OSError, ValueError) as error:
            errors.append(f"{mode} {corner}: cannot read the {check} paths ({error})")
            continue
        print(f"\nflat timing: worst {check} paths, {mode} {corner} ({report})")
        for path in paths:
            print(path)
            print()
    for error in errors:
        print(f"flat timing: {error}")
    if errors:
        print(f"flat timing: FAIL, {len(errors)} faults")
        sys.exit(1)
    print(f"flat timing: PASS, {len(rows)} sessions with no negative slack")


if __name__ == "__main__":
    main()
