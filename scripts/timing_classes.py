#!/usr/bin/env python3
"""Failing endpoints of flat timing sessions by class: the table of a closure record."""
import argparse
import os
import sys

PORTS = (("in_", "port ingest"), ("rec_", "port records"), ("sk_", "port sketch"), ("reg_", "port register"),
         ("pm_", "port power manager"), ("scan_", "port scan"))
MACROS = ("u_index/u_bucket0/u_macro", "u_index/u_bucket1/u_macro", "u_index/u_descriptor/u_macro",
          "u_de/u_banks/")


def unit(name):
    """The unit of a pin: the first instance below the top, or below u_de."""
    parts = name.split("/")
    if parts[0] == "u_de" and len(parts) > 2:
        return "u_de/" + parts[1]
    return parts[0]


def port_class(name):
    for prefix, label in PORTS:
        if name.startswith(prefix):
            return label
    return "port other"


def classify(check, start, end):
    if check == "hold":
        return "hold"
    if "/" not in start:
        return port_class(start)
    if "/" not in end:
        return port_class(end)
    if any(start.startswith(macro) for macro in MACROS) and "/u_macro/" in start:
        return "SRAM read"
    if any(end.startswith(macro) for macro in MACROS) and "/u_macro/" in end:
        return "SRAM write"
    if start.startswith("u_de/") != end.startswith("u_de/"):
        return "partition boundary"
    return "register to register " + unit(end)


def read(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["check", "slack_ps", "start", "end"]:
            raise ValueError(f"{path}: unread header")
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                raise ValueError(f"{path}:{number}: unread line")
            rows.append((words[0], float(words[1]), words[2], words[3]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", nargs="+", help="NAME=FILE, an endpoints table of one session")
    args = parser.parse_args()

    columns = []
    classes = {}
    for entry in args.tables:
        name, _, path = entry.partition("=")
        if not os.path.isfile(path):
            print(f"timing classes: no table {path}")
            return 1
        columns.append(name)
        for check, slack, start, end in read(path):
            label = classify(check, start, end)
            count, worst = classes.setdefault(label, {}).get(name, (0, 0.0))
            classes[label][name] = (count + 1, min(worst, slack))

    width = max([len(label) for label in classes] + [5])
    print(f"{'class':<{width}}  " + "  ".join(f"{name:>22}" for name in columns))
    for label in sorted(classes):
        cells = []
        for name in columns:
            count, worst = classes[label].get(name, (0, 0.0))
            cells.append(f"{count:>6} ends {worst:>8.1f} ps" if count else f"{'-':>22}")
        print(f"{label:<{width}}  " + "  ".join(cells))
    totals = []
    for name in columns:
        totals.append(sum(classes[label].get(name, (0, 0.0))[0] for label in classes))
    print(f"{'all':<{width}}  " + "  ".join(f"{total:>6} ends {'':>11}" for total in totals))
    return 0


if __name__ == "__main__":
    sys.exit(main())
