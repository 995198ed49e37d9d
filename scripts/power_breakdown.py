#!/usr/bin/env python3
"""Power of a top and its partition by unit and group, from their sign-off outputs."""
import argparse
import gzip
import itertools
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "period_clk_ns",
           "clock_slew_ps"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
CELL_START = re.compile(r'^[ \t]*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*(\{|;)?|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;', re.S)
UNIT = re.compile(r"(\d*\.?\d+)\s*(\w*)")
SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}
LARGE_BANK = 16
ROWS = 12
TOLERANCE_MW = 0.01


class BreakdownError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    return path


def read_report(folder):
    path = need(os.path.join(folder, "report.json"))
    with open(path) as source:
        try:
            report = json.load(source)
        except json.JSONDecodeError as error:
            raise BreakdownError(f"{path}: not JSON, {error}")
    for key in ("name", "top", "figures"):
        if key not in report:
            raise BreakdownError(f"{path}: no section {key}")
    missing = [name for name in FIGURES if name not in report["figures"]]
    if missing:
        raise BreakdownError(f"{path}: no figure {', '.join(missing)}")

    # refuse nan, which passes every sum check
    for name in FIGURES:
        value = report["figures"][name]
        if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
            raise BreakdownError(f"{path}: figure {name} is {value!r}, not a finite number")
    for name in ("workload_ns", "period_clk_ns"):
        if report["figures"][name] <= 0:
            raise BreakdownError(f"{path}: figure {name} is {report['figures'][name]!r}, not above zero")
    return report


def read_instances(folder):
    path = need(os.path.join(folder, "power", "instances.tsv"))
    rows = []
    first = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(word) for word in words[2:])
            except ValueError:
                raise BreakdownError(f"{path} line {number}: unparsed line {line.strip()[:80]!r}")
            for value in (internal, switching, leakage, total):
                if not math.isfinite(value):
                    raise BreakdownError(f"{path} line {number}: power {value} is not finite")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise BreakdownError(f"{path} line {number}: total is not the sum of its parts")
            name = words[0].replace("\\", "")
            if name in first:
                raise BreakdownError(f"{path} line {number}: second row of {name}, the first on line {first[name]}")
            first[name] = number
            rows.append((name, words[1], internal, switching, leakage, total))
    if not rows:
        raise BreakdownError(f"{path}: no instance")
    return rows


def read_activity(folder):
    path = need(os.path.join(folder, "activity", "activity.tcl"))
    activity = {}
    depth = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if depth is None:
                match = ACTIVITY.match(line)
                if match:
                    try:
                        density, duty = float(match.group(2)), float(match.group(3))
                    except ValueError:
                        raise BreakdownError(f"{path} line {number}: unparsed line {line[:80]!r}")
                    if not (density >= 0 and math.isfinite(density) and 0 <= duty <= 1):
                        raise BreakdownError(f"{path} line {number}: density {density} or duty {duty} out of range")
                    activity[TCL_ESCAPE.sub(r"\1", match.group(1))] = (density, duty)
                    continue
                if not line.startswith("foreach {objects setter} "):
                    raise BreakdownError(f"{path} line {number}: unparsed line {line[:80]!r}")
                depth = 0

            # the loop that applies the table closes the file
            depth += line.count("{") - line.count("}")
            if depth < 0:
                raise BreakdownError(f"{path} line {number}: unbalanced braces")
    if depth != 0:
        raise BreakdownError(f"{path}: the table is not closed by its applying loop")
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def liberty_files(folder):
    path = need(os.path.join(folder, "power", "power.tcl"))
    with open(path) as source:
        text = source.read()
    match = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not match:
        raise BreakdownError(f"{path}: no Liberty list")
    return [need(name) for name in re.findall(r'"([^"]+)"', match.group(1))]


def numbers(text):
    return [float(word) for word in text.replace("\\", " ").replace('"', " ").replace(",", " ").split()]


def unit_value(text, path, what):
    match = UNIT.fullmatch(text.strip().strip('"'))
    prefix = match.group(2)[:-1].lower() if match else None
    if prefix not in SCALE:
        raise BreakdownError(f"{path}: unread {what} {text}")
    return float(match.group(1)) * SCALE[prefix]


def parse_group(text, path, cell):
    root = {"type": "cell", "name": cell, "attrs": {}, "complex": {}, "children": []}
    stack = []
    node = None
    for match in LIBERTY_TOKEN.finditer(text):
        name, argument, opener, closer, key, value = match.groups()
        if name is not None and opener == "{":
            child = {"type": name, "name": argument.strip().strip('"'), "attrs": {}, "complex": {}, "children": []}
            if node is None:
                node = root
            else:
                node["children"].append(child)
                stack.append(node)
                node = child
        elif name is not None:
            if node is not None:
                node["complex"][name] = argument
        elif closer is not None:
            if not stack:
                return root
            node = stack.pop()
        elif node is not None:
            node["attrs"][key] = value.strip().strip('"')
    raise BreakdownError(f"{path}: cell {cell} is not closed")


def table_energy(group, slew):
    """Energy of one power table at the given input slew, in the library's units."""
    values = numbers(group["complex"].get("values", ""))
    if not values:
        return 0.0
    index = numbers(group["complex"].get("index_1", ""))
    if len(values) == 1 or not index:
        return values[0]
    values = values[:len(index)]
    if slew <= index[0]:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return first + (second - first) * (slew - low) / (high - low)
    return values[-1]


def when_function(text):
    expression = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    expression = expression.replace("+", " or ").replace("|", " or ")
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"not", "and", "or"})
    try:
        code = compile(expression.strip(), "when", "eval")
    except SyntaxError:
        raise BreakdownError(f"unread power condition {text}")
    satisfying = []
    for values in itertools.product((False, True), repeat=len(names)):
        if eval(code, {}, dict(zip(names, values))):
            satisfying.append(values)
    return names, satisfying


class Cell:
    def __init__(self, group, energy_j, time_s):
        self.name = group["name"]
        self.directions = {}
        self.clocks = []
        self.functions = {}
        self.powers = {}
        self.sequential = False
        self.gate = "clock_gating_integrated_cell" in group["attrs"]
        for child in group["children"]:
            if child["type"] in ("ff", "latch", "ff_bank", "latch_bank"):
                self.sequential = True
            if child["type"] not in ("pin", "bus"):
                continue
            direction = child["attrs"].get("direction", "")
            self.directions[child["name"]] = direction
            if child["attrs"].get("clock") == "true" and direction == "input":
                self.clocks.append(child["name"])
            if "function" in child["attrs"]:
                self.functions[child["name"]] = child["attrs"]["function"]
            groups = []
            for power in child["children"]:
                if power["type"] != "internal_power":
                    continue
                tables = {table["type"]: table for table in power["children"]}
                when = when_function(power["attrs"]["when"]) if "when" in power["attrs"] else ([], [()])
                groups.append((when, tables.get("rise_power"), tables.get("fall_power")))
            self.powers[child["name"]] = groups
        self.energy_j = energy_j
        self.time_s = time_s
        inputs = [pin for pin, direction in self.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in self.directions.items() if direction == "output"]
        self.buffer = None
        if len(inputs) == 1 and len(outputs) == 1 and not self.sequential and not self.gate:
            function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
            if function in (inputs[0], "!" + inputs[0], "(!" + inputs[0] + ")"):
                self.buffer = (inputs[0], outputs[0])

    def pin_power_w(self, pin, density, slew_s, duty):
        """Internal power of one input pin, weighted by its when states at the given pin duties."""
        slew = slew_s / self.time_s
        total = 0.0
        for (names, satisfying), rise, fall in self.powers.get(pin, []):
            share = 0.0
            for values in satisfying:
                product = 1.0
                for name, value in zip(names, values):
                    product *= duty(name) if value else 1.0 - duty(name)
                share += product
            energy = sum(table_energy(table, slew) for table in (rise, fall) if table is not None)
            total += share * energy * self.energy_j * density / 2
        return total


def read_liberty(paths, wanted, cache):
    cells = {}
    for path in paths:
        if path not in cache:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source:
                text = source.read()
            starts = list(CELL_START.finditer(text))
            if not starts:
                raise BreakdownError(f"{path}: no cell")
            head = text[:starts[0].start()]
            time = re.search(r'time_unit\s*:\s*"?([^";]+)"?\s*;', head)
            capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", head)
            voltage = re.search(r'voltage_unit\s*:\s*"?([^";]+)"?\s*;', head)
            if not (time and capacitance and voltage):
                raise BreakdownError(f"{path}: no time, capacitance or voltage unit")
            time_s = unit_value(time.group(1), path, "time unit")
            volts = unit_value(voltage.group(1), path, "voltage unit")
            farads = unit_value(capacitance.group(1) + capacitance.group(2), path, "capacitance unit")
            spans = {}
            for match, following in zip(starts, starts[1:] + [None]):
                spans[match.group(1)] = (match.start(), following.start() if following else len(text))
            cache[path] = (text, spans, farads * volts * volts, time_s)
        text, spans, energy_j, time_s = cache[path]
        for name in wanted:
            if name in spans and name not in cells:
                begin, end = spans[name]
                cells[name] = Cell(parse_group(text[begin:end], path, name), energy_j, time_s)
    return cells


def read_budgets(report, configuration):
    path = configuration or os.path.join(REPOSITORY, "signoff", report["name"] + ".toml")
    budgets = {}
    seen = set()

    def load(name):
        if name in seen:
            return
        seen.add(name)
        with open(need(name), "rb") as source:
            try:
                table = tomllib.load(source)
            except tomllib.TOMLDecodeError as error:
                raise BreakdownError(f"{name}: not TOML, {error}")
        includes = table.get("include", [])
        for include in [includes] if isinstance(includes, str) else includes:
            load(include if os.path.isabs(include) else os.path.join(REPOSITORY, include))
        budgets.update(table.get("power", {}).get("macro_mw", {}))

    load(path)
    return budgets, path


class Level:
    def __init__(self, folder, netlist_path, configuration, cache, label, prefix):
        self.folder = folder
        self.label = label
        self.prefix = prefix
        self.report = read_report(folder)
        self.figures = self.report["figures"]
        self.rows = read_instances(folder)
        self.activity = read_activity(folder)
        self.budget_table, self.configuration = read_budgets(self.report, configuration)
        self.netlist_path = need(netlist_path or os.path.join(folder, "layout", "final.v"))
        try:
            modules = netlist.read(self.netlist_path)
        except netlist.NetlistError as error:
            raise BreakdownError(f"{self.netlist_path}: {error}")
        if self.report["top"] not in modules:
            raise BreakdownError(f"{self.netlist_path}: no module {self.report['top']}")
        self.module = modules[self.report["top"]]
        self.module.instances = {name.replace("\\", ""): pins for name, pins in self.module.instances.items()}
        self.module.cells = {name.replace("\\", ""): cell for name, cell in self.module.cells.items()}
        self.cells = read_liberty(liberty_files(folder), set(self.module.cells.values()), cache)
        unknown = sorted(set(self.module.cells.values()) - set(self.cells))
        if unknown:
            raise BreakdownError(f"{self.netlist_path}: no Liberty for {', '.join(unknown[:5])}")
        self.period_s = self.figures["period_clk_ns"] * 1e-9
        self.cycles = self.figures["workload_ns"] / self.figures["period_clk_ns"]
        self.slew_s = self.figures["clock_slew_ps"] * 1e-12
        self.fallbacks = 0

    def pin(self, instance, pin):
        return self.activity.get(instance.replace("/", ".") + "." + pin)

    def duty(self, instance, pin):
        value = self.pin(instance, pin)
        if value is None:
            self.fallbacks += 1
            return 0.5
        return value[1]

    def clock_pin_power_w(self, instance, pin):
        value = self.pin(instance, pin)
        if value is None:
            raise BreakdownError(f"{self.folder}: no activity for the clock pin {instance}/{pin}")
        cell = self.cells[self.module.cells[instance]]
        return cell.pin_power_w(pin, value[0], self.slew_s, lambda name: self.duty(instance, name))

    def trace(self):
        """Root of every clock pin: the clock gate, port or other cell that drives it through buffers."""
        drivers = {}
        for instance, pins in self.module.instances.items():
            cell = self.cells[self.module.cells[instance]]
            for pin, bits in pins.items():
                if cell.directions.get(pin) == "output":
                    for bit in bits:
                        drivers[bit] = (instance, pin)
        aliases = self.aliases = dict(self.module.assigns)
        self.tree = set()
        roots = {}

        def root(net):
            path = []
            while True:
                if net in roots:
                    found = roots[net]
                    break
                path.append(net)
                if net in aliases:
                    net = aliases[net]
                    continue
                if net not in drivers:
                    found = ("port", net) if self.module.directions.get(net.split("[")[0]) == "input" else ("none", net)
                    break
                instance, pin = drivers[net]
                cell = self.cells[self.module.cells[instance]]
                if cell.buffer:
                    self.tree.add(instance)
                    bits = self.module.instances[instance].get(cell.buffer[0], [])
                    if len(bits) != 1:
                        found = ("none", net)
                        break
                    net = bits[0]
                    continue
                found = ("gate", instance) if cell.gate else ("cell", instance)
                break
            for step in path:
                roots[step] = found
            return found

        self.clock_roots = {}
        for instance, pins in self.module.instances.items():
            cell = self.cells[self.module.cells[instance]]
            for pin in cell.clocks:
                bits = pins.get(pin, [])
                if len(bits) == 1:
                    self.clock_roots[instance] = (pin, root(bits[0]))

    def classify(self, partition_cell):
        self.trace()
        netlist_names = set(self.module.instances)
        self.groups = {}
        for name, cell_name, internal, switching, leakage, total in self.rows:
            if name not in netlist_names:
                if total != 0.0:
                    raise BreakdownError(f"{self.netlist_path}: no instance {name}, which draws power")
                continue
            if cell_name != self.module.cells[name]:
                raise BreakdownError(f"{self.netlist_path}: {name} is {cell_name} in the instance table, "
                                     f"{self.module.cells[name]} in the netlist")
            cell = self.cells[cell_name]
            if cell_name == partition_cell:
                group = "partition"
            elif cell_name in self.budget_table:
                group = "sram"
            elif cell.gate:
                group = "gate"
            elif cell.sequential:
                group = "gated" if self.clock_roots.get(name, (None, ("none",)))[1][0] == "gate" else "ungated"
            elif name in self.tree:
                group = "tree"
            else:
                group = "logic"
            self.groups[name] = group
        missing = netlist_names - {row[0] for row in self.rows}
        if missing:
            raise BreakdownError(f"{self.folder}: {len(missing)} netlist instances have no power, e.g. {sorted(missing)[0]}")

    def unit(self, name):
        if "/" in name:
            return self.prefix + name.split("/")[0]
        group = self.groups[name]
        own = {"tree": "clock tree", "gate": "clock gates"}.get(group, "level logic")
        return f"{self.prefix.rstrip('/')} {own}" if self.prefix else own


def check_sums(top, partition, partition_count):
    def close(value, expected, what, level):
        if abs(value - expected) > TOLERANCE_MW:
            raise BreakdownError(f"{level.folder}: {what} is {expected:.3f} mW in report.json, "
                                 f"but the parts add up to {value:.3f} mW")

    for level, inner in ((partition, 0.0), (top, partition_count * partition.figures["power_mw"])):
        totals = [sum(row[index] for row in level.rows) * 1e3 for index in (2, 3, 4, 5)]
        for value, figure in zip(totals[:3], ("internal_power_mw", "switching_power_mw", "leakage_power_mw")):
            close(value, level.figures[figure], figure, level)
        counts = {}
        for name, group in level.groups.items():
            if group == "sram":
                cell = next(row[1] for row in level.rows if row[0] == name)
                counts[cell] = counts.get(cell, 0) + 1
        level.budget_rows = [(cell, counts[cell], level.budget_table[cell]) for cell in sorted(counts)]
        level.budgets = sum(count * budget for _, count, budget in level.budget_rows)
        level.instances_mw = totals[3]
        level.sram_mw = sum(row[5] for row in level.rows if level.groups.get(row[0]) == "sram") * 1e3
        close(level.instances_mw + inner + level.budgets, level.figures["power_mw"], "power_mw", level)
        close(level.sram_mw + inner + level.budgets, level.figures["macro_power_mw"], "macro_power_mw", level)
        parts = sum(level.figures[name] for name in ("clock_power_mw", "sequential_power_mw",
                                                     "combinational_power_mw", "macro_power_mw"))
        close(parts, level.figures["power_mw"], "power_mw by clock, sequential, combinational and macro", level)


def table(header, rows):
    cells = [[str(value) for value in row] for row in [header] + rows]
    widths = [max(len(row[index]) for row in cells) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(value.ljust(width) for value, width in zip(cells[0], widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value:.2f}"


def register(name, whole=True):
    base = name.split("$")[0]
    return re.sub(r"\[\d+\]", "", base) if whole else re.sub(r"\[\d+\]$", "", base)


def write(top, partition, partition_name, partition_count):
    out = []
    cycles = top.cycles

    # level figures
    out.append("Figures of each level")
    out.append("---------------------\n")
    rows = []
    for label, figure in (("internal", "internal_power_mw"), ("switching", "switching_power_mw"),
                          ("leakage", "leakage_power_mw"), ("clock", "clock_power_mw"),
                          ("sequential", "sequential_power_mw"), ("combinational", "combinational_power_mw"),
                          ("macro", "macro_power_mw"), ("total (power_mw)", "power_mw")):
        rows.append([label, mw(top.figures[figure]), mw(partition.figures[figure])])
    rows.append(["instances", mw(top.instances_mw), mw(partition.instances_mw)])
    rows.append([f"{partition_name} counted at the top ({partition_count} x its power_mw)",
                 mw(partition_count * partition.figures["power_mw"]), ""])
    rows.append(["locked SRAM budgets", mw(top.budgets), mw(partition.budgets)])
    out.append(table(["figure (mW)", top.report["name"], partition.report["name"]], rows))
    locked = top.budgets + partition_count * partition.budgets
    rest = top.figures["power_mw"] - locked
    out.append("")
    budget_text = ", ".join(f"{count} x {cell} at {budget} mW" for level in (top, partition)
                            for cell, count, budget in level.budget_rows)
    out.append(f"The top's power_mw of {top.figures['power_mw']:.2f} mW holds {locked:.2f} mW of locked SRAM budgets "
               f"({budget_text}), so {rest:.2f} mW is power beyond the budgets. The window is "
               f"{top.figures['workload_ns']:.1f} ns, {cycles:.0f} cycles of {top.figures['period_clk_ns']} ns.\n")

    # power by unit
    columns = ["sram", "sram clock", "gated", "ungated", "gate", "tree", "logic"]
    units = {}
    for level in (top, partition):
        for name, cell_name, internal, switching, leakage, total in level.rows:
            group = level.groups.get(name)
            if group in (None, "partition"):
                continue
            entry = units.setdefault(level.unit(name), dict.fromkeys(columns + ["total"], 0.0))
            entry[group] += total * 1e3
            entry["total"] += total * 1e3
            if group == "sram":
                entry["sram clock"] += level.clock_pin_power_w(name, level.clock_roots[name][0]) * 1e3
    order = sorted(units, key=lambda unit: -units[unit]["total"])
    shown = order[:ROWS]
    rows = [[unit] + [mw(units[unit][column]) for column in columns + ["total"]] for unit in shown]
    if len(order) > len(shown):
        rest_units = order[len(shown):]
        rows.append([f"{len(rest_units)} more"] + [mw(sum(units[unit][column] for unit in rest_units))
                                                   for column in columns + ["total"]])
    rows.append(["all"] + [mw(sum(entry[column] for entry in units.values())) for column in columns + ["total"]])
    out.append("Power by unit")
    out.append("-------------\n")
    out.append(table(["unit (mW)", "SRAM", "of it clock pin", "flops gated", "flops ungated", "clock gates",
                      "clock tree", "other logic", "total"], rows))
    out.append(f"\nUnits under {partition_name} are the partition's. The total is the instance power of both "
               "levels, the power beyond the locked budgets. An SRAM's clock pin figure is its Liberty clock "
               "energy times the pin's transitions in the window.\n")

    # flops
    flops = {"gated": [0, 0.0, 0.0], "ungated": [0, 0.0, 0.0]}
    self_clock = {}
    for level in (top, partition):
        for name, cell_name, internal, switching, leakage, total in level.rows:
            group = level.groups.get(name)
            if group in flops and name in level.clock_roots:
                power = level.clock_pin_power_w(name, level.clock_roots[name][0]) * 1e3
                self_clock[(level.label, name)] = power
                flops[group][0] += 1
                flops[group][1] += total * 1e3
                flops[group][2] += power
    rows = [[group, flops[group][0], mw(flops[group][1]), mw(flops[group][2])] for group in ("gated", "ungated")]
    rows.append(["all", flops["gated"][0] + flops["ungated"][0], mw(flops["gated"][1] + flops["ungated"][1]),
                 mw(flops["gated"][2] + flops["ungated"][2])])
    out.append("Flops behind a clock gate and not")
    out.append("---------------------------------\n")
    out.append(table(["flops", "count", "power (mW)", "clock pins (mW)"], rows))
    out.append(f"\nA flop is gated when its clock pin's net is driven, through clock buffers only, by a clock "
               f"gate's output. Clock pin power is the Liberty internal power of the pin at a "
               f"{top.figures['clock_slew_ps']:.0f} ps (top) and {partition.figures['clock_slew_ps']:.0f} ps "
               "(partition) clock slew, weighted by the pins' states in the window.\n")

    # sram
    rows = []
    sums = [0.0] * 5
    for level in (top, partition):
        for name, cell_name, internal, switching, leakage, total in level.rows:
            if level.groups.get(name) != "sram":
                continue
            enable = level.pin(name, "ce_in")
            if enable is None:
                raise BreakdownError(f"{level.folder}: no activity for {name}/ce_in")
            clock = level.clock_pin_power_w(name, level.clock_roots[name][0]) * 1e3
            saving = clock * (1.0 - enable[1])
            budget = level.budget_table[cell_name]
            rows.append([level.prefix + name.rsplit("/", 1)[0], cell_name, f"{enable[1]:.3f}",
                         f"{enable[1] * level.cycles:.0f}", mw(total * 1e3), mw(internal * 1e3), mw(clock),
                         mw(budget), mw(saving)])
            for index, value in enumerate((total * 1e3, internal * 1e3, clock, budget, saving)):
                sums[index] += value
    rows.sort(key=lambda row: -float(row[-1]))
    rows.append(["all", "", "", "", *(mw(value) for value in sums)])
    out.append("SRAM access and clock")
    out.append("---------------------\n")
    out.append(table(["SRAM", "cell", "ce_in duty", "cycles accessed", "Liberty (mW)", "internal (mW)",
                      "clock pin (mW)", "budget (mW)", "saving gated (mW)"], rows))
    out.append("\nThe saving is the clock pin's power in the cycles in which the macro is not accessed, "
               "with its clock gated off in them.\n")

    # gated banks
    banks = []
    gate_sizes = []
    empty = []
    for level in (top, partition):
        below = {}
        for (label, name), power in self_clock.items():
            kind, source = level.clock_roots[name][1] if label == level.label else (None, None)
            if kind == "gate":
                below.setdefault(source, []).append((name, power))
        by_enable = {}
        for gate, group in level.groups.items():
            if group != "gate":
                continue
            if gate not in below:
                empty.append(level.prefix + gate)
                continue
            gate_sizes.append(len(below[gate]))
            net = level.module.instances[gate].get("ENA", [None])[0]
            while net in level.aliases:
                net = level.aliases[net]
            by_enable.setdefault(net, []).append(gate)
        for net, gates in by_enable.items():
            members = [flop for gate in gates for flop in below.get(gate, [])]
            if len(members) < LARGE_BANK:
                continue
            enable = level.pin(gates[0], "ENA")
            passed = [level.pin(gate, "GCLK") for gate in gates]
            source = [level.pin(gate, "CLK") for gate in gates]
            if enable is None or None in passed or None in source:
                raise BreakdownError(f"{level.folder}: no activity for the clock gates on {net}")
            share = sum(one[0] for one in passed) / max(1e-30, sum(one[0] for one in source))
            registers = {}
            for name, _ in members:
                registers[register(name, False)] = registers.get(register(name, False), 0) + 1
            largest = max(registers, key=registers.get)
            title = level.prefix + largest + (f" (+{len(registers) - 1})" if len(registers) > 1 else "")
            banks.append([title, level.unit(gates[0]), len(gates), len(members), enable[1], share,
                          sum(power for _, power in members),
                          sum(level.row_of[name][5] for name, _ in members) * 1e3])
    banks.sort(key=lambda bank: (-bank[3], -bank[7]))
    rows = [[bank[0], bank[1], bank[2], bank[3], f"{bank[4]:.3f}", f"{bank[5]:.3f}", mw(bank[6]), mw(bank[7])]
            for bank in banks[:ROWS]]
    if len(banks) > ROWS:
        rest_banks = banks[ROWS:]
        rows.append([f"{len(rest_banks)} more", "", sum(bank[2] for bank in rest_banks),
                     sum(bank[3] for bank in rest_banks), "", "", mw(sum(bank[6] for bank in rest_banks)),
                     mw(sum(bank[7] for bank in rest_banks))])
    flop_count = sum(bank[3] for bank in banks)
    weighted = sum(bank[4] * bank[3] for bank in banks) / max(1, flop_count)
    rows.append([f"all {len(banks)}", "", sum(bank[2] for bank in banks), flop_count, f"{weighted:.3f}", "",
                 mw(sum(bank[6] for bank in banks)), mw(sum(bank[7] for bank in banks))])
    out.append("Large gated banks")
    out.append("-----------------\n")
    out.append(table(["bank (largest register)", "unit", "gates", "flops", "ENA duty", "GCLK share",
                      "clock pins (mW)", "flops (mW)"], rows))
    sizes = ", ".join(f"{gate_sizes.count(size)} with {size}" for size in sorted(set(gate_sizes), reverse=True))
    out.append(f"\nA bank is the set of clock gates on one enable net, and a large bank has {LARGE_BANK} or more "
               f"flops below its gates. Synthesis splits a bank over gates of at most {max(gate_sizes, default=0)} "
               f"flops. The {len(gate_sizes)} gates have these flop counts: {sizes}. The ENA duty is the share of "
               "window cycles in which the bank loads, the GCLK share that of clock edges passed, and the last "
               "row weights the duty by flops.")
    if empty:
        out.append(f"No flop of its own level is below {', '.join(empty)}.")
    out.append("")

    # ungated groups
    by_unit = {}
    by_register = {}
    for level in (top, partition):
        for name, group in level.groups.items():
            if group != "ungated" or (level.label, name) not in self_clock:
                continue
            power = self_clock[(level.label, name)]
            total = level.row_of[name][5] * 1e3
            for key, store in ((level.unit(name), by_unit), (level.prefix + register(name), by_register)):
                entry = store.setdefault(key, [0, 0.0, 0.0])
                entry[0] += 1
                entry[1] += power
                entry[2] += total
    for title, store, heading in (("Ungated flops by unit", by_unit, "unit"),
                                  ("Largest ungated registers", by_register, "register")):
        order = sorted(store, key=lambda key: -store[key][1])
        rows = [[key, store[key][0], mw(store[key][1]), mw(store[key][2])] for key in order[:ROWS]]
        if len(order) > ROWS:
            rest_keys = order[ROWS:]
            rows.append([f"{len(rest_keys)} more", sum(store[key][0] for key in rest_keys),
                         mw(sum(store[key][1] for key in rest_keys)), mw(sum(store[key][2] for key in rest_keys))])
        rows.append(["all", sum(entry[0] for entry in store.values()), mw(sum(entry[1] for entry in store.values())),
                     mw(sum(entry[2] for entry in store.values()))])
        out.append(title)
        out.append("-" * len(title) + "\n")
        out.append(table([heading, "flops", "clock pins (mW)", "flops (mW)"], rows))
        out.append("")

    # inputs
    rows = []
    for level in (top, partition):
        rows.append([level.report["name"], level.folder, level.netlist_path, level.configuration])
    out.append("Inputs")
    out.append("------\n")
    out.append(table(["level", "sign-off folder", "netlist", "configuration"], rows))
    fallbacks = top.fallbacks + partition.fallbacks
    if fallbacks:
        out.append(f"\n{fallbacks} pin states in the clock pins' power conditions had no activity and were taken "
                   "as 0.5.")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--netlist-top")
    parser.add_argument("--netlist-partition")
    parser.add_argument("--config-top")
    parser.add_argument("--config-partition")
    parser.add_argument("--out")
    args = parser.parse_args()

    try:
        cache = {}
        partition = Level(args.partition, args.netlist_partition, args.config_partition, cache, "partition", "")
        top = Level(args.top, args.netlist_top, args.config_top, cache, "top", "")
        partition_cell = partition.report["top"]
        placed = [name for name, cell in top.module.cells.items() if cell == partition_cell]
        if not placed:
            raise BreakdownError(f"{top.netlist_path}: no instance of the partition {partition_cell}")
        partition_name = placed[0].replace("\\", "") if len(placed) == 1 else partition_cell
        partition.prefix = partition_name + "/"
        for level in (top, partition):
            level.classify(partition_cell)
            level.row_of = {row[0]: row for row in level.rows}
        check_sums(top, partition, len(placed))
        text = write(top, partition, partition_name, len(placed))
    except BreakdownError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    print(text, end="")
    if args.out:
        with open(args.out, "w") as output:
            output.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
