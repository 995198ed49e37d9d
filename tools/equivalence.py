#!/usr/bin/env python3
"""Prove a layout netlist equal to the RTL with eqcheck, against a reference written by gatesyn ref.

The scan outputs are taken off both sides, since the RTL ties them low until
the chains are stitched, and scan_en is held low. eqcheck refuses inputs in its
working folder and paths through links, so it runs in the real folder with
its inputs one folder below. Only exit 0 of eqcheck passes.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys


def drop_output_ports(text, top, ports):
    """Turn the named outputs of module top into plain wires."""
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit(f"equivalence: no module {top} in the netlist")
    end = text.index(");", start.end())
    names = [name.strip() for name in text[start.end():end].split(",")]
    kept = [name for name in names if name.strip("\\ ") not in ports]
    if len(kept) != len(names) - len(ports):
        sys.exit(f"equivalence: the netlist's port list lacks one of {ports}")
    body = text[end:]
    for port in ports:
        body, count = re.subn(r"\boutput\s+((?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"wire \1%s;" % port, body, count=1)
        if count != 1:
            sys.exit(f"equivalence: no output declaration of {port}")
    return text[:start.end()] + ",\n    ".join(kept) + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=900)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses a path through a link
    out = os.path.realpath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    inputs = os.path.join(out, "in")
    os.makedirs(inputs)

    reference = os.path.join(inputs, "ref.v")
    command = ["gatesyn", "ref", "--top", args.top, "-o", reference, "--findings", os.path.join(inputs, "ref.findings")]
    for lib in args.lib:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += args.sources
    with open(os.path.join(out, "ref.log"), "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(reference):
        sys.exit(f"equivalence: the reference of {args.top} was not written (exit {status}, see {out}/ref.log)")

    # an x in the reference, or a case that is declared full or parallel,
    # needs dont_care: synthesis was free to give it any value
    kinds = set()
    with open(os.path.join(inputs, "ref.findings")) as findings:
        for line in findings:
            if line.strip():
                kinds.add(line.split()[0])
    if "stop" in kinds:
        sys.exit("equivalence: gatesyn ref stopped; see ref.findings")
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    with open(args.netlist) as source:
        netlist = source.read()
    with open(os.path.join(inputs, "net.v"), "w") as copy:
        copy.write(drop_output_ports(netlist, args.top, args.remove_port))
    shutil.copytree(args.stages, os.path.join(inputs, "stages"))

    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{os.path.realpath(lib)}'" for lib in args.lib) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
        "hints: ['in/stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
    ]
    # with several clocks the pulse and crossing guards cannot hold, so
    # glitches and crossings stay unchecked here
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    with open(os.path.join(out, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    with open(os.path.join(out, "run.log"), "w") as log:
        status = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out, stdout=log, stderr=subprocess.STDOUT).returncode
    with open(os.path.join(out, "run.log")) as log:
        tail = log.read().strip().splitlines()[-15:]
    print("\n".join(tail))
    if status != 0:
        sys.exit(f"equivalence: {args.top} not proved (eqcheck exit {status}: 1 differs, 2 no answer, 3-5 refused or failed; see {out})")
    print(f"equivalence: {args.top} proved equal to its RTL ({golden_x} on x of the reference)")


if __name__ == "__main__":
    main()
