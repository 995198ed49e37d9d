#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_spares.py")
FAULT = re.compile(r"^FAIL  (\S+): (\w+): (.*)$", re.M)
PLAIN = re.compile(r"[A-Za-z_]\w*")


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


def used_rows(inputs):
    return spare_rows(inputs["--used"]) if inputs.get("--used") else []


def used_names(inputs):
    return {row["instance"] for row in used_rows(inputs)}


def first_gate(inputs):
    used = used_names(inputs)
    return next(row for row in spare_rows(inputs["--spares"]) if row["kind"] == "gate" and row["instance"] not in used)


def move_pin(inputs, name, pin, net):
    """Put one pin of an instance on another net, in the netlist and in the DEF's NETS section, and make the net
    where it is new."""
    assert PLAIN.fullmatch(net), f"{net} needs escaping"
    statement = instance_statement(name).search(inputs["--netlist"])
    assert statement, f"no instance {name} in the netlist"
    text = statement.group(0)
    if re.search(rf"\.{pin}\(", text):
        text = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}({net})", text)
    else:
        text = text[:-3] + f",\n    .{pin}({net}));\n"
    netlist = inputs["--netlist"][:statement.start()] + text + inputs["--netlist"][statement.end():]
    if not re.search(rf"^\s*(wire|input|output) {net};$", netlist, re.M):
        netlist = re.sub(r"^ wire ", f" wire {net};\n wire ", netlist, count=1, flags=re.M)

    match = re.search(r"^NETS \d+ ;\n.*?^END NETS\n", inputs["--def"], re.M | re.S)
    assert match, "no NETS section in the DEF"
    section, count = re.subn(rf" \( {re.escape(name)} {pin} \)", "", match.group(0))
    assert count <= 1, f"{count} connections of {name}/{pin} in the DEF"
    section, count = re.subn(rf"^( *- {net}) ", rf"\g<1> ( {name} {pin} ) ", section, flags=re.M)
    if not count:
        section = re.sub(r"^NETS (\d+) ;\n", lambda found: f"NETS {int(found.group(1)) + 1} ;\n"
                         f"    - {net} ( {name} {pin} ) + USE SIGNAL ;\n", section)
    layout = inputs["--def"][:match.start()] + section + inputs["--def"][match.end():]
    return netlist, layout


def edit_plan(inputs, instance, pin, column, value):
    """The plan with one column changed in the rows of an instance, or in its row of one pin."""
    lines = inputs["--used"].rstrip("\n").split("\n")
    columns = lines[0].split("\t")
    count = 0
    for index, line in enumerate(lines[1:], 1):
        fields = line.split("\t")
        if fields[0] == instance and pin in (None, fields[2]):
            fields[columns.index(column)] = value
            lines[index] = "\t".join(fields)
            count += 1
    assert count, f"no row of {instance} in the plan"
    return "\n".join(lines) + "\n"


def remove_group(inputs):
    """Delete the first group's cells from the DEF and the netlist."""
    used = used_names(inputs)
    group = next(row["group"] for row in spare_rows(inputs["--spares"])
                 if not any(other["instance"] in used for other in spare_rows(inputs["--spares"])
                            if other["group"] == row["group"]))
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


def listed_inputs(inputs):
    """Listed input pins of spares whose nets before the change need no escaping."""
    spares = {row["instance"]: row for row in spare_rows(inputs["--spares"])}
    return [row for row in used_rows(inputs) if row["instance"] in spares and PLAIN.fullmatch(row["before"])]


def new_nets(inputs):
    """Nets that the change makes: the listed outputs of its spares."""
    return [row["after"] for row in used_rows(inputs) if not row["before"] and PLAIN.fullmatch(row["after"])]


def rewire_unlisted(inputs):
    """Move the first input of a spare gate of a group the change does not use from its tie onto a net of the
    change, without listing it."""
    rows = spare_rows(inputs["--spares"])
    used = {row["group"] for row in rows if row["instance"] in used_names(inputs)}
    name = next(row["instance"] for row in rows if row["kind"] == "gate" and row["group"] not in used)
    pin = re.search(r"\.(\w+)\(\w+\)", instance_statement(name).search(inputs["--netlist"]).group(1)).group(1)
    net = new_nets(inputs)[0]
    netlist, layout = move_pin(inputs, name, pin, net)
    pattern = rf"^FAIL  {re.escape(name)}: untied: {pin} on {net}, not on \w+ or \w+$"
    return {"--netlist": netlist, "--def": layout}, pattern, 1, name, "untied"


def listed_missing(inputs):
    """Leave the first listed input of a spare on its net before the change."""
    row = listed_inputs(inputs)[0]
    netlist, layout = move_pin(inputs, row["instance"], row["pin"], row["before"])
    pattern = (rf"^FAIL  {re.escape(row['instance'])}: used: {row['pin']} on {row['before']}, "
               rf"listed on {re.escape(row['after'])}$")
    return {"--netlist": netlist, "--def": layout}, pattern, 1, row["instance"], "used"


def listed_other_net(inputs):
    """Put the second listed input of a spare on another net of the change."""
    row = listed_inputs(inputs)[1]
    own = {other["after"] for other in used_rows(inputs) if other["instance"] == row["instance"]}
    net = next(net for net in new_nets(inputs) if net not in own)
    netlist, layout = move_pin(inputs, row["instance"], row["pin"], net)
    pattern = rf"^FAIL  {re.escape(row['instance'])}: used: {row['pin']} on {net}, listed on {re.escape(row['after'])}$"
    return {"--netlist": netlist, "--def": layout}, pattern, 1, row["instance"], "used"


def listed_clock(inputs):
    """Move the clock of a used spare flop onto another spare flop's clock net, and list the move."""
    spares = {row["instance"]: row for row in spare_rows(inputs["--spares"])}
    row = next(row for row in used_rows(inputs) if spares.get(row["instance"], {}).get("kind") == "flop")
    name = row["instance"]

    def clock(flop):
        return re.search(r"\.CLK\((\w+)\)", instance_statement(flop).search(inputs["--netlist"]).group(1)).group(1)

    # the group's other flop first
    before = clock(name)
    flops = sorted((spare["group"] != spares[name]["group"], flop) for flop, spare in spares.items()
                   if spare["kind"] == "flop" and flop != name)
    net = next(after for after in (clock(flop) for _, flop in flops) if after != before)
    netlist, layout = move_pin(inputs, name, "CLK", net)
    plan = inputs["--used"].rstrip("\n") + f"\n{name}\t{row['cell']}\tCLK\t{before}\t{net}\tclock\n"
    pattern = rf"^FAIL  {re.escape(name)}: used: CLK is not a pin that release 2.1 ties or leaves open$"
    return {"--netlist": netlist, "--def": layout, "--used": plan}, pattern, 1, name, "used"


def short_listed_output(inputs):
    """Put the output of an unused gate on the net of the first listed output of a spare in its group."""
    spares = {row["instance"]: row for row in spare_rows(inputs["--spares"])}
    used = used_names(inputs)
    row = next(row for row in used_rows(inputs) if row["instance"] in spares and not row["before"])
    group = spares[row["instance"]]["group"]
    name = next(other for other, spare in spares.items()
                if spare["group"] == group and spare["kind"] == "gate" and other not in used)
    netlist, layout = move_pin(inputs, name, "Y", row["after"])
    net = re.escape(row["after"])
    pattern = (rf"^FAIL  (?:{re.escape(row['instance'])}: used: {row['pin']} on {net}, which has 2 drivers|"
               rf"{re.escape(name)}: connected: Y on {net}, which reaches \S+)$")
    return {"--netlist": netlist, "--def": layout}, pattern, 2, row["instance"], "used"


def undriven_listed_net(inputs):
    """Put the second listed input of a spare on a new net that nothing drives, and list it there."""
    row = listed_inputs(inputs)[1]
    netlist, layout = move_pin(inputs, row["instance"], row["pin"], "spare_fault_undriven")
    plan = edit_plan(inputs, row["instance"], row["pin"], "after", "spare_fault_undriven")
    pattern = rf"^FAIL  {re.escape(row['instance'])}: used: {row['pin']} on spare_fault_undriven, which nothing drives$"
    return {"--netlist": netlist, "--def": layout, "--used": plan}, pattern, 1, row["instance"], "used"


def plan_before_not_tie(inputs):
    """List the first listed input of a spare as on its new net before the change as well."""
    row = listed_inputs(inputs)[0]
    plan = edit_plan(inputs, row["instance"], row["pin"], "before", row["after"])
    pattern = (rf"^FAIL  {re.escape(row['instance'])}: used: {row['pin']} listed as on {re.escape(row['after'])} "
               rf"before the change, release 2.1 ties it to \w+ or \w+$")
    return {"--used": plan}, pattern, 1, row["instance"], "used"


def plan_other_cell(inputs):
    """List the first used spare as another cell of the spare list."""
    row = listed_inputs(inputs)[0]
    other = next(spare["cell"] for spare in spare_rows(inputs["--spares"]) if spare["cell"] != row["cell"])
    plan = edit_plan(inputs, row["instance"], None, "cell", other)
    pattern = rf"^FAIL  {re.escape(row['instance'])}: used: listed as {other}, {row['cell']} in the netlist$"
    return {"--used": plan}, pattern, 1, row["instance"], "used"


def unparsed_plan_line(inputs):
    """A line of the change's plan with a field missing."""
    text = inputs["--used"].rstrip("\n") + "\n" + "\t".join(inputs["--used"].split("\n")[1].split("\t")[:-1]) + "\n"
    return {"--used": text}, r"^spares: FAIL, cannot read the inputs: .*:\d+: unparsed line: ", 1, None, None


def reg_clk_flops(inputs):
    return [row for row in spare_rows(inputs["--spares"]) if row["kind"] == "flop" and row.get("clock") == "reg_clk"]


def pin_text(netlist, name, pin):
    """The net of one pin of an instance as the netlist writes it, escaped names with their space."""
    statement = instance_statement(name).search(netlist)
    assert statement, f"no instance {name} in the netlist"
    found = re.search(rf"\.{pin}\(([^()]*)\)", statement.group(1))
    assert found, f"{name} has no {pin}"
    return found.group(1)


def set_pin(netlist, name, pin, net):
    """Put one pin of an instance on a net, given as the netlist writes it; the netlist alone, which is what the check
    reads connections from."""
    statement = instance_statement(name).search(netlist)
    text = re.sub(rf"\.{pin}\([^()]*\)", lambda match: f".{pin}({net})", statement.group(0))
    return netlist[:statement.start()] + text + netlist[statement.end():]


def move_loads(netlist, net, other, keep):
    """Move every pin on a net but the pin keep onto another net."""
    loads = [(match.group(1), match.group(2)) for match in re.finditer(
        r"^ \S+ (\S+) \((.*?)\);\n", netlist, re.M | re.S) if f"({net})" in match.group(2)]
    moved = 0
    for name, pins in loads:
        for pin in re.findall(rf"\.(\w+)\({re.escape(net)}\)", pins):
            if (name, pin) != keep:
                netlist = set_pin(netlist, name, pin, other)
                moved += 1
    assert moved, f"no load on {net}"
    return netlist


def bypass(netlist, name, row):
    """Take a reg_clk spare flop out of its chain: its successors take its predecessor, and its multiplexer's shift
    input goes to the group's low tie."""
    before = pin_text(netlist, f"{name}__scan_mux", "B1")
    after = pin_text(netlist, name, "QN")
    netlist = move_loads(netlist, after, before, (name, "QN"))
    return set_pin(netlist, f"{name}__scan_mux", "B1", row["tie_low"]), after


def reg_clk_on_clk(inputs):
    """Clock the first reg_clk spare flop from its group's clk spare flop's clock net."""
    row = reg_clk_flops(inputs)[0]
    name = row["instance"]
    net = pin_text(inputs["--netlist"], f"spare_{row['group']}_rsff", "CLK")
    netlist, layout = move_pin(inputs, name, "CLK", net)
    pattern = rf"^FAIL  {re.escape(name)}: clock: CLK from port clk through \d+ inverters, not reg_clk$"
    return {"--netlist": netlist, "--def": layout}, pattern, 1, name, "clock"


def reg_clk_reset_tied(inputs):
    """Tie the reset of the first reg_clk spare flop high, as a clk spare reset flop has it."""
    row = reg_clk_flops(inputs)[0]
    name = row["instance"]
    netlist, layout = move_pin(inputs, name, "RESETN", row["tie_high"])
    pattern = (rf"^FAIL  {re.escape(name)}: reset: RESETN from spare_{re.escape(row['group'])}_tiehi/H through 0 "
               rf"inverters, not from the register port host's reset ")
    return {"--netlist": netlist, "--def": layout}, pattern, 1, name, "reset"


def reg_clk_off_chain(inputs):
    """Take the first reg_clk spare flop out of its chain."""
    row = reg_clk_flops(inputs)[0]
    name = row["instance"]
    netlist, _ = bypass(inputs["--netlist"], name, row)
    pattern = rf"^FAIL  {re.escape(name)}: chain: on no chain from scan_in to scan_out$"
    return {"--netlist": netlist}, pattern, 1, name, "chain"


def reg_clk_in_clk_chain(inputs):
    """Move the first reg_clk spare flop from its chain into a clk chain, behind a clk spare scan flop."""
    row = reg_clk_flops(inputs)[0]
    name = row["instance"]
    netlist, own = bypass(inputs["--netlist"], name, row)
    host = next(spare["instance"] for spare in spare_rows(inputs["--spares"])
                if spare["kind"] == "flop" and spare["cell"].startswith("SDF") and spare["group"] != row["group"])
    before = pin_text(netlist, host, "QN")
    netlist = move_loads(netlist, before, own, (host, "QN"))
    netlist = set_pin(netlist, f"{name}__scan_mux", "B1", before)
    pattern = rf"^FAIL  {re.escape(name)}: chain: on chain \d+, whose registers are on clk, not reg_clk$"
    return {"--netlist": netlist}, pattern, 1, name, "chain"


def reg_clk_missing(inputs):
    """Delete the first reg_clk spare flop and its multiplexer from the DEF and the netlist."""
    name = reg_clk_flops(inputs)[0]["instance"]
    names = [name, f"{name}__scan_mux"]
    pattern = "|".join(re.escape(found) for found in names)

    def remove(section):
        section, count = re.subn(rf"^ *- (?:{pattern}) [^;]*;\n", "", section, flags=re.M)
        assert count == 2, f"{count} of the 2 components of {name} in the DEF"
        return re.sub(r"^COMPONENTS (\d+)", lambda match: f"COMPONENTS {int(match.group(1)) - count}", section)

    layout = edit_components(inputs["--def"], remove)
    netlist = inputs["--netlist"]
    for found in names:
        netlist, count = instance_statement(found).subn("", netlist)
        assert count == 1, f"no instance {found} in the netlist"
    pattern = rf"^FAIL  {re.escape(name)}(__scan_mux)?: missing: not in the DEF or the netlist$"
    return {"--def": layout, "--netlist": netlist}, pattern, 2, name, "missing"


def reg_clk_too_few(inputs):
    """List one reg_clk spare flop alone, the others and their multiplexers left out of the list."""
    dropped = {row["instance"] for row in reg_clk_flops(inputs)[1:]}
    dropped |= {f"{name}__scan_mux" for name in dropped}
    lines = inputs["--spares"].rstrip("\n").split("\n")
    text = "\n".join(line for line in lines if line.split("\t")[1] not in dropped) + "\n"
    return {"--spares": text}, r"^FAIL  reg_clk: 1 reg_clk spare flops in the layout, 2 at least$", 1, None, None


CASES = [
    ("group_removed", remove_group),
    ("gate_input_floating", float_input),
    ("gate_output_loaded", load_output),
    ("spare_outside_domain", leave_domain),
    ("unparsed_list_line", unparsed_list_line),
]
# with reg_clk spare flops in the list
REG_CLK_CASES = [
    ("reg_clk_spare_on_clk", reg_clk_on_clk),
    ("reg_clk_spare_reset_tied", reg_clk_reset_tied),
    ("reg_clk_spare_off_chain", reg_clk_off_chain),
    ("reg_clk_spare_in_clk_chain", reg_clk_in_clk_chain),
    ("reg_clk_spare_missing", reg_clk_missing),
    ("reg_clk_spares_too_few", reg_clk_too_few),
]
# with a change's plan
USED_CASES = [
    ("unlisted_spare_rewired", rewire_unlisted),
    ("listed_connection_missing", listed_missing),
    ("listed_connection_other_net", listed_other_net),
    ("listed_clock_moved", listed_clock),
    ("listed_output_shorted", short_listed_output),
    ("listed_net_undriven", undriven_listed_net),
    ("plan_before_not_tie", plan_before_not_tie),
    ("plan_other_cell", plan_other_cell),
    ("unparsed_plan_line", unparsed_plan_line),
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
    parser = argparse.ArgumentParser(description="Run the spare check on faulted copies of one level's spare list, "
                                                 "DEF, netlist and, with --used, a change's plan, and expect each to "
                                                 "fail with its own message.")
    parser.add_argument("--work", required=True)
    parser.add_argument("arguments", nargs=argparse.REMAINDER, help="-- and the arguments of the check")
    args = parser.parse_args()
    arguments = args.arguments[1:] if args.arguments[:1] == ["--"] else args.arguments
    os.makedirs(args.work, exist_ok=True)
    targets = ("--spares", "--def", "--netlist") + (("--used",) if "--used" in arguments else ())
    inputs = {target: open(option(arguments, target)).read() for target in targets}
    cases = CASES + (REG_CLK_CASES if reg_clk_flops(inputs) else []) + (USED_CASES if "--used" in arguments else [])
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
    for name, mutate in cases:
        texts, pattern, expected, spare, kind = mutate(inputs)
        copies = list(arguments)
        for target, text in texts.items():
            assert text != inputs[target], f"{name} left {target} unchanged"
            path = os.path.join(args.work, f"{name}.{target[2:]}{os.path.splitext(option(arguments, target))[1]}")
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

    total = len(cases) + 1
    if failures:
        print(f"bad spares test: FAIL ({failures} of {total} cases)")
        return 1
    print(f"bad spares test: PASS ({total} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
