#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_spares.py")
FAULT = re.compile(r"^FAIL  (\S+): (\w+): (.*)$", re.M)


def option(arguments, name):
    return arguments[arguments.index(name) + 1] if name in arguments else None


def replace_option(arguments, name, value):
    copy = list(arguments)
    copy[copy.index(name) + 1] = value
    return copy


def spare_rows(text):
    lines = text.rstrip("\n").split("\n")
    return [dict(zip(lines[0].split("\t"), line.split("\t"))) for line in lines[1:]]


def instance_statement(name):
    return re.compile(rf"^ \S+ {re.escape(name)} \((.*?)\);\n", re.M | re.S)


def edit_components(layout, edit):
    """Apply edit to the COMPONENTS section of a DEF alone, since nets can bear a spare's name."""
    match = re.search(r"^COMPONENTS \d+ ;\n.*?^END COMPONENTS\n", layout, re.M | re.S)
    assert match, "no COMPONENTS section in the DEF"
    return layout[:match.start()] + edit(match.group(0)) + layout[match.end():]


def first_gate(inputs):
    return next(row for row in spare_rows(inputs["--spares"]) if row["kind"] == "gate")


def remove_group(inputs):
    """Delete the first group's cells from the DEF and the netlist."""
    group = spare_rows(inputs["--spares"])[0]["group"]
    names = [row["instance"] for row in spare_rows(inputs["--spares"]) if row["group"] == group]
    pattern = "|".join(re.escape(name) for name in names)

    def remove(section):
        section, count = re.subn(rf"^ *- (?:{pattern}) [^;]*;\n", "", section, flags=re.M)
        assert count == len(names), f"{count} of the {len(names)} components of {group} in the DEF"
        return re.sub(r"^COMPONENTS (\d+)", lambda match: f"COMPONENTS {int(match.group(1)) - count}", section)

    layout = edit_components(inputs["--def"], remove)
    netlist = inputs["--netlist"]
    for name in names:
        netlist, count = instance_statement(name).subn("", netlist)
        assert count == 1, f"no instance {name} in the netlist"
    pattern = rf"^FAIL  spare_{re.escape(group)}_\w+: missing: not in the DEF or the netlist$"
    return {"--def": layout, "--netlist": netlist}, pattern, len(names), None, "missing"


def float_input(inputs):
    """Leave the first input of the first spare gate unconnected."""
    name = first_gate(inputs)["instance"]
    netlist, count = instance_statement(name).subn(
        lambda match: re.sub(r"\.(\w+)\(\w+\)", r".\1()", match.group(0), count=1), inputs["--netlist"], count=1)
    assert count == 1, f"no instance {name} in the netlist"
    pin = re.search(r"\.(\w+)\(\)", instance_statement(name).search(netlist).group(0)).group(1)
    return {"--netlist": netlist}, rf"^FAIL  {re.escape(name)}: untied: {pin} floating$", 1, name, "untied"


def load_output(inputs):
    """Move one input of a buffer or inverter of the design onto the first spare gate's output."""
    name = first_gate(inputs)["instance"]
    netlist = inputs["--netlist"]
    loads = re.finditer(r"^ (?:INV|BUF)x\w+ ([A-Za-z_]\w*) \(\.A\(([A-Za-z_]\w*)\),$", netlist, re.M)
    victim = next(match for match in loads if not match.group(1).startswith("spare_")
                  and not match.group(2).startswith("spare_"))
    netlist = netlist[:victim.start(2)] + "spare_fault_load" + netlist[victim.end(2):]
    netlist, count = instance_statement(name).subn(
        lambda match: match.group(0)[:-3] + ",\n    .Y(spare_fault_load));\n", netlist, count=1)
    assert count == 1, f"no instance {name} in the netlist"
    netlist = re.sub(r"^ wire ", " wire spare_fault_load;\n wire ", netlist, count=1, flags=re.M)
    pattern = (rf"^FAIL  {re.escape(name)}: connected: Y on spare_fault_load, "
               rf"which reaches {re.escape(victim.group(1))}/A$")
    return {"--netlist": netlist}, pattern, 1, name, "connected"


def leave_domain(inputs):
    """Put the first spare gate, in the DEF and the list alike, at the partition's centre at the top, or past the die's
    east edge in the partition."""
    row = first_gate(inputs)
    name = row["instance"]
    layout = inputs["--def"]
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", layout, re.M).group(1))
    partition = inputs["--partition-lef"]
    if partition:
        instance = re.escape(inputs["--partition-instance"])
        component = re.search(rf"^\s*- {instance} (\S+) .*?\( (-?\d+) (-?\d+) \)", layout, re.M)
        size = re.search(rf"^MACRO {component.group(1)}\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", open(partition).read(),
                         re.M | re.S)
        x = int(component.group(2)) + round(float(size.group(1)) * units / 2)
        y = int(component.group(3)) + round(float(size.group(2)) * units / 2)
        pattern = rf"^FAIL  {re.escape(name)}: domain: inside the partition's box "
    else:
        die = re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (\d+) (\d+) \)", layout, re.M)
        x, y = int(die.group(1)) + 10 * units, round(float(row["y_um"]) * units)
        pattern = rf"^FAIL  {re.escape(name)}: domain: outside the die "

    def move(section):
        section, count = re.subn(rf"^( *- {re.escape(name)} \S+ [^;]*?\( )-?\d+ -?\d+( \))", rf"\g<1>{x} {y}\g<2>",
                                 section, flags=re.M)
        assert count == 1, f"no placed component {name} in the DEF"
        return section

    layout = edit_components(layout, move)
    lines = inputs["--spares"].split("\n")
    index = next(number for number, line in enumerate(lines) if line.split("\t")[1:2] == [name])
    fields = lines[index].split("\t")
    fields[4:6] = [f"{x / units:.3f}", f"{y / units:.3f}"]
    lines[index] = "\t".join(fields)
    return {"--def": layout, "--spares": "\n".join(lines)}, pattern, 1, name, "domain"


def unparsed_list_line(inputs):
    """A line of the spare list with a field missing."""
    text = inputs["--spares"].rstrip("\n") + "\n" + "\t".join(inputs["--spares"].split("\n")[1].split("\t")[:-1]) + "\n"
    return {"--spares": text}, r"^spares: FAIL, cannot read the inputs: .*:\d+: unparsed line: ", 1, None, None


CASES = [
    ("group_removed", remove_group),
    ("gate_input_floating", float_input),
    ("gate_output_loaded", load_output),
    ("spare_outside_domain", leave_domain),
    ("unparsed_list_line", unparsed_list_line),
]


def run_check(arguments):
    run = subprocess.run([sys.executable, CHECK] + arguments, capture_output=True, text=True)
    lines = run.stdout.strip().split("\n")
    return run, lines[-1]


def show(run):
    """The check's output without its chain positions, and its errors."""
    lines = [line for line in run.stdout.split("\n") if not line.startswith("flop  ")]
    print("\n".join(lines)[-3000:] + run.stderr[-3000:])


def main():
    parser = argparse.ArgumentParser(description="Run the spare check on faulted copies of one level's spare list, DEF "
                                                 "and netlist, and expect each to fail with its own message.")
    parser.add_argument("--work", required=True)
    parser.add_argument("arguments", nargs=argparse.REMAINDER, help="-- and the arguments of the check")
    args = parser.parse_args()
    arguments = args.arguments[1:] if args.arguments[:1] == ["--"] else args.arguments
    os.makedirs(args.work, exist_ok=True)
    inputs = {target: open(option(arguments, target)).read() for target in ("--spares", "--def", "--netlist")}
    inputs["--partition-lef"] = option(arguments, "--partition-lef")
    inputs["--partition-instance"] = option(arguments, "--partition-instance") or "u_de"
    failures = 0

    run, last = run_check(arguments)
    if run.returncode == 0 and last.startswith("spares: PASS") and not FAULT.search(run.stdout):
        print(f"pass  unchanged: {last}")
    else:
        failures += 1
        print(f"FAIL  unchanged: exit {run.returncode}, last line '{last}'")
        show(run)

    # one fault each
    for name, mutate in CASES:
        texts, pattern, expected, spare, kind = mutate(inputs)
        copies = list(arguments)
        for target, text in texts.items():
            assert text != inputs[target], f"{name} left {target} unchanged"
            path = os.path.join(args.work, name + os.path.splitext(option(arguments, target))[1])
            with open(path, "w") as copy:
                copy.write(text)
            copies = replace_option(copies, target, path)
        run, last = run_check(copies)
        found = [match.group(0) for match in re.finditer(pattern, run.stdout, re.M)]
        # the faulted spare fails for the planted reason alone
        others = sorted({fault for instance, fault, _ in FAULT.findall(run.stdout) if instance == spare} - {kind})
        if run.returncode == 1 and last.startswith("spares: FAIL") and len(found) == expected and not others:
            line = next(line for line in run.stdout.split("\n") if line.startswith(found[0]))
            print(f"pass  {name}: {line}")
            if line != last:
                print(f"      {last}")
        else:
            failures += 1
            print(f"FAIL  {name}: exit {run.returncode}, {len(found)} of {expected} expected lines ({pattern}), "
                  f"other faults of the spare {others}")
            show(run)

    total = len(CASES) + 1
    if failures:
        print(f"bad spares test: FAIL ({failures} of {total} cases)")
        return 1
    print(f"bad spares test: PASS ({total} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
