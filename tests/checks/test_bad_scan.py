#!/usr/bin/env python3
"""Bad inputs of the scan shift check: a partition netlist whose chain skips one flop, a cut stream, and a
missing netlist."""
import argparse
import os
import re
import shlex
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
import netlist  # noqa: E402
from faults import Outcome  # noqa: E402

PLAIN = re.compile(r"^[A-Za-z_][\w$]*$")


def skip_flop(source, target):
    """Feeds a scan flop from the scan input of the flop before it, so that its chain is one flop shorter."""
    module = netlist.read(source)["bioko_de"]
    drivers = {}
    for name, pins in module.instances.items():
        if module.cells[name].startswith("SDFH") and "QN" in pins:
            drivers[pins["QN"][0]] = name
    for name, pins in sorted(module.instances.items()):
        if not module.cells[name].startswith("SDFH"):
            continue
        before = drivers.get(pins["SI"][0])
        if before is None:
            continue
        skipped_input = module.instances[before]["SI"][0]
        if not PLAIN.match(pins["SI"][0]) or not PLAIN.match(skipped_input):
            continue
        with open(source) as text_file:
            text = text_file.read()
        written = name if PLAIN.match(name) else "\\" + name + " "
        start = text.index(f" {written} (") if f" {written} (" in text else text.index(f" {written}(")
        end = text.index(";", start)
        statement = text[start:end]
        changed = statement.replace(f".SI({pins['SI'][0]})", f".SI({skipped_input})")
        if changed == statement:
            continue
        with open(target, "w") as out:
            out.write(text[:start] + changed + text[end:])
        return name, before
    raise RuntimeError(f"no scan flop fed by another in {source}")


def cut_stream(source, target):
    with open(source) as stream:
        lines = stream.readlines()
    with open(target, "w") as out:
        out.writelines(lines[:len(lines) // 2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--make", required=True, help="the make command that runs check-scan")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    outcome = Outcome()
    make = shlex.split(args.make)
    chains = [f"CHECK_TOP_CHAINS={args.top_chains}", f"CHECK_DE_CHAINS={args.partition_chains}"]

    faulted = os.path.join(args.work, "skipped_flop.v")
    flop, before = skip_flop(args.partition_netlist, faulted)
    print(f"skipped flop: {flop} now takes the scan input of {before}")
    outcome.expect_failure("skipped flop", make + [
        "check-scan", f"SCAN_DIR={args.work}/skipped_flop", f"CHECK_TOP_NETLIST={args.top_netlist}",
        f"CHECK_DE_NETLIST={faulted}"] + chains,
        [r"scan trace: bioko_de chain \d+: \d+ flops in the netlist, \d+ in the report",
         r"scan shift: bioko_de chain \d+: shifts as \d+",
         r"scan shift: bioko_dce chain 1\d: shifts as \d+"])

    # the stream of that run, cut in half
    cut = os.path.join(args.work, "cut.stream")
    cut_stream(os.path.join(args.work, "skipped_flop", "top.stream"), cut)
    outcome.expect_failure("cut stream", [
        sys.executable, "scripts/check_scan_shift.py", "--stream", cut, "--level", "bioko_dce",
        "--trace", os.path.join(args.work, "skipped_flop", "chains.tsv"), "--report", args.top_chains,
        "--report", args.partition_chains], [r"scan shift: FAIL, .*stops after"])

    outcome.expect_failure("missing netlist", make + [
        "check-scan", f"SCAN_DIR={args.work}/missing", f"CHECK_TOP_NETLIST={args.top_netlist}",
        f"CHECK_DE_NETLIST={args.work}/no_such_netlist.v"] + chains,
        [r"cannot stat .*no_such_netlist", r"scan trace: FAIL, .*de\.v", r"scan shift: FAIL"])
    outcome.finish("bad scan inputs")


if __name__ == "__main__":
    main()
