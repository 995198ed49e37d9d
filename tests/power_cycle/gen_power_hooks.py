#!/usr/bin/env python3
"""Write the power-off forces of the partition and the always-on unknown check
of the power-cycle testbench, as a SystemVerilog include.

RTL: the hierarchy comes from the header of a VCD of the elaborated design.
Every variable below dut.u_de that is not shared with logic outside it is
forced to X, every memory word below it is set to X, and every variable
outside it is checked, except the nets that carry the partition's outputs up
to the isolation clamps.

Netlist: the hierarchy comes from the netlists themselves. Every output of
u_de and the output pin of every sequential cell inside it is forced to X,
each such cell's notifier is toggled so that its state is X when the force
is released, and every macro word inside it is set to X. The output pin of
every sequential cell outside u_de is checked.
"""

import argparse
import pathlib
import re
import sys

PARTITION = "dut.u_de"
CHECK_GROUP = 32
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")
MACRO = re.compile(r"^fakeram")
OUTPUT_PINS = ("QN", "Q", "GCLK", "rd_out")
MACRO_WORDS = {"fakeram_256x128": 256, "fakeram7_256x256": 256, "fakeram7_128x64": 128, "fakeram7_64x28": 64}
VARIABLE_KINDS = ("reg", "wire", "integer", "logic", "bit", "int")
IDENTIFIER = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])*$")


def escape(name):
    return name if IDENTIFIER.match(name) else "\\" + name + " "


def join(*parts):
    return ".".join(parts)


# vcd header

def read_vcd_header(path):
    """(hierarchical path, kind, code, is array word) of every variable."""
    variables = []
    scope = []
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                break
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                kind, code, name = words[1], words[3], words[4]
                if kind not in VARIABLE_KINDS:
                    continue
                variables.append((scope + [name], kind, code, bool(re.search(r"\[\d+\]$", name))))
    return variables


def output_ports(source, module):
    text = pathlib.Path(source).read_text()
    header = re.search(r"module\s+" + module + r"\b(.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module {module} in {source}")
    body = re.sub(r"//[^\n]*", "", header.group(1))
    return re.findall(r"output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", body)


def clamp_instances(source):
    text = re.sub(r"//[^\n]*", "", pathlib.Path(source).read_text())
    return re.findall(r"\bbioko_clamp_(?:and|or)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*\(",
                      text)


def rtl_hooks(args):
    variables = read_vcd_header(args.vcd)
    top = ["tb", "dut"]
    partition = top + ["u_de"]
    outputs = set(output_ports(args.partition_rtl, "bioko_de"))
    clamps = set(clamp_instances(args.top_rtl))
    if not clamps:
        sys.exit(f"no isolation clamp instance in {args.top_rtl}")

    def inside(path, scope):
        return path[:len(scope)] == scope and len(path) > len(scope)

    outside_codes = {code for path, _, code, _ in variables
                     if inside(path, top) and not inside(path, partition)}
    output_codes = {code for path, _, code, _ in variables
                    if path[:-1] == partition and path[-1] in outputs}
    missing = outputs - {path[-1] for path, _, _, _ in variables if path[:-1] == partition}
    if missing:
        sys.exit("partition outputs not in the VCD: " + ", ".join(sorted(missing)))

    forced = []
    words = []
    checked = []
    excluded = []
    seen = set()
    for path, kind, code, word in variables:
        name = join(*[escape(part) for part in path[1:]])
        if inside(path, partition):
            if word:
                words.append(name)
                continue
            if path[:-1] == partition and path[-1] in outputs:
                forced.append(name)
            elif kind != "wire" and code not in outside_codes:
                forced.append(name)
            continue
        if not inside(path, top) or path[-1] == "notifier":
            continue
        if code in output_codes or (len(path) > 2 and path[2] in clamps
                                    and path[-1] not in ("data_out", "pass", "Y", "B")):
            excluded.append(name)
            continue
        if name in seen:
            continue
        seen.add(name)
        checked.append(name)
    forced = list(dict.fromkeys(forced))
    return forced, words, [], checked, excluded


# netlists

def netlist_modules(paths):
    """module name -> (ports with direction, instances (cell, name, pins))"""
    modules = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        for match in re.finditer(r"\bmodule\s+([^\s(]+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule",
                                 text, re.S):
            name, body = match.group(1), match.group(3)
            ports = {}
            instances = []
            for statement in body.split(";"):
                statement = statement.strip()
                declaration = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?(.*)$",
                                       statement, re.S)
                if declaration:
                    for port in declaration.group(2).split(","):
                        ports[port.strip()] = declaration.group(1)
                    continue
                instance = re.match(r"^(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$",
                                    statement, re.S)
                if instance and instance.group(1) not in ("wire", "assign", "reg", "supply0",
                                                          "supply1"):
                    pins = re.findall(r"\.(\w+)\s*\(", instance.group(3))
                    instances.append((instance.group(1).lstrip("\\"),
                                      instance.group(2).lstrip("\\"), pins))
            modules[name] = (ports, instances)
    return modules


def walk(modules, module, prefix, stop=None):
    """(path, cell, pins) of every leaf cell below module, not entering stop."""
    ports, instances = modules[module]
    for cell, name, pins in instances:
        path = prefix + [name]
        if cell in modules:
            if path == stop:
                continue
            yield from walk(modules, cell, path, stop)
        else:
            yield path, cell, pins


def output_pin(cell, pins):
    for pin in OUTPUT_PINS:
        if pin in pins:
            return pin
    sys.exit(f"sequential cell {cell} has no known output pin among {pins}")


def netlist_hooks(args):
    modules = netlist_modules(args.netlist)
    if "bioko_dce" not in modules or "bioko_de" not in modules:
        sys.exit("the netlists must hold bioko_dce and bioko_de")
    top_instances = modules["bioko_dce"][1]
    if not any(cell == "bioko_de" and name == "u_de" for cell, name, _ in top_instances):
        sys.exit("bioko_dce has no instance u_de of bioko_de")

    forced = [join("dut", "u_de", escape(port))
              for port, direction in modules["bioko_de"][0].items() if direction == "output"]
    words = []
    notifiers = []
    for path, cell, pins in walk(modules, "bioko_de", []):
        name = join("dut", "u_de", *[escape(part) for part in path])
        if SEQUENTIAL.match(cell):
            forced.append(join(name, output_pin(cell, pins)))
            notifiers.append(join(name, "notifier"))
        elif MACRO.match(cell):
            forced.append(join(name, "rd_out"))
            words += [f"{name}.memory[{index}]" for index in range(MACRO_WORDS[cell])]

    checked = []
    for path, cell, pins in walk(modules, "bioko_dce", [], stop=["u_de"]):
        if SEQUENTIAL.match(cell) or MACRO.match(cell):
            checked.append(join("dut", *[escape(part) for part in path], output_pin(cell, pins)))
    return forced, words, notifiers, checked, []


def write(out, forced, words, notifiers, checked, excluded, source):
    lines = [f"// generated by tests/power_cycle/gen_power_hooks.py from {source}; do not edit",
             f"// {len(forced)} forced, {len(words)} memory words, {len(notifiers)} notifiers, "
             f"{len(checked)} checked, {len(excluded)} excluded as pre-clamp nets",
             ""]
    for name in excluded:
        lines.append(f"// pre-clamp: {name}")
    lines += ["", "localparam int FORCED_COUNT = %d;" % len(forced),
              "localparam int CHECKED_COUNT = %d;" % len(checked),
              "localparam int SHOWN_UNKNOWNS = 8;", ""]

    lines.append("task automatic partition_power_off();")
    for name in forced:
        lines.append(f"  force {name} = type({name})'('x);")
    for name in words:
        lines.append(f"  {name} = 'x;")
    for name in notifiers:
        lines.append(f"  {name} = 1'b0;")
    if notifiers:
        lines.append("  #1ps;")
        for name in notifiers:
            lines.append(f"  {name} = 1'b1;")
    lines += ["endtask", ""]

    lines.append("task automatic partition_power_on();")
    for name in forced:
        lines.append(f"  release {name};")
    lines += ["endtask", ""]

    lines.append("function automatic int always_on_unknown();")
    lines.append("  int count = 0;")
    for start in range(0, len(checked), CHECK_GROUP):
        group = checked[start:start + CHECK_GROUP]
        lines.append("  if ($isunknown({" + ", ".join(group) + "})) begin")
        for name in group:
            quoted = name.replace("\\", "\\\\")
            lines.append(f"    if ($isunknown({name})) begin")
            lines.append("      count++;")
            lines.append(f"      if (count <= SHOWN_UNKNOWNS) $display(\"unknown at always-on %s: %b\", \"{quoted}\", {name});")
            lines.append("    end")
        lines.append("  end")
    lines += ["  if (count > SHOWN_UNKNOWNS) $display(\"unknown at %0d always-on signals in all\", count);",
              "  return count;", "endfunction", ""]
    pathlib.Path(out).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--vcd", help="VCD of the RTL, read up to its definitions")
    parser.add_argument("--partition-rtl", default="rtl/bioko_de.sv")
    parser.add_argument("--top-rtl", default="rtl/bioko_dce.sv")
    parser.add_argument("--netlist", nargs="+", help="top and partition netlists")
    args = parser.parse_args()
    if bool(args.vcd) == bool(args.netlist):
        sys.exit("give either --vcd or --netlist")
    if args.vcd:
        hooks = rtl_hooks(args)
        source = args.vcd
    else:
        hooks = netlist_hooks(args)
        source = " ".join(args.netlist)
    forced, words, notifiers, checked, excluded = hooks
    if not forced or not checked:
        sys.exit("nothing to force or nothing to check")
    write(args.out, forced, words, notifiers, checked, excluded, source)
    print(f"{len(forced)} forced, {len(words)} memory words, {len(notifiers)} notifiers, "
          f"{len(checked)} checked, {len(excluded)} pre-clamp nets excluded")


if __name__ == "__main__":
    main()
