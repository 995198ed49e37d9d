#!/usr/bin/env python3
"""Writes the power intent of the hand-off from the RTL's UPF and the final netlist.

Every instance, pin and net that the RTL's file names is written under its
name in the netlist. A name that synthesis flattened keeps its hierarchy
dividers as part of one name, so they are escaped (u_a\\/g_bit\\[0\\].u_b), and
an unescaped divider always steps into a module instance of the netlist.
The isolation signal of a strategy with existing clamps is the net that
drives the clamps' enables, found through buffers and inverters. Where
synthesis built the enables of some clamps apart, those clamps form a strategy
of their own, and each strategy lists the partition ports that it isolates.
"""
import argparse
import gzip
import itertools
import os
import re
import sys
import tkinter

import netlist

# UPF commands and the options of each that name objects of the design
UPF_NAMES = {
    "create_power_domain": {"-elements": "instance", "-exclude_elements": "instance"},
    "set_isolation": {"-elements": "element", "-exclude_elements": "element", "-isolation_signal": "signal",
                      "-instance": "pairs"},
    "set_level_shifter": {"-elements": "instance", "-exclude_elements": "instance", "-instance": "pairs"},
    "set_retention": {"-elements": "instance", "-exclude_elements": "instance"},
    "connect_supply_net": {"-ports": "supply_port", "-pins": "pin"},
}
UPF_OTHER = ["upf_version", "create_supply_port", "create_supply_net", "create_supply_set", "add_port_state",
             "create_pst", "add_pst_state", "use_interface_cell"]
SPECIAL = "\\/[]"


class UpfError(Exception):
    pass


# names as written in the UPF

def escape(name):
    return "".join("\\" + char if char in SPECIAL else char for char in name)


def split_path(text):
    """Parts of a written name, split at the unescaped dividers and unescaped."""
    parts, part, index = [], "", 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            part += text[index + 1]
            index += 2
            continue
        if char == "/":
            parts.append(part)
            part = ""
        else:
            part += char
        index += 1
    parts.append(part)
    return parts


def net_exists(module, name):
    if name in module.widths:
        return True
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if match and module.widths.get(match.group(1)):
        high, low = module.widths[match.group(1)]
        return min(high, low) <= int(match.group(2)) <= max(high, low)
    return False


def write_net(module, name):
    """A net of a module as written: the bit of a bus keeps its index unescaped."""
    match = re.match(r"(.*)\[(\d+)\]$", name)
    if name not in module.widths and match and module.widths.get(match.group(1)):
        return escape(match.group(1)) + f"[{match.group(2)}]"
    return escape(name)


def port_bits(module):
    found = set()
    for port in module.ports:
        width = module.widths.get(port)
        if width is None:
            found.add(port)
        else:
            found |= {f"{port}[{index}]" for index in range(min(width), max(width) + 1)}
    return found


def walk(modules, top, parts):
    """The module that a path of module instances reaches, or None."""
    module = modules[top]
    for part in parts:
        if part not in module.instances or module.cells[part] not in modules:
            return None
        module = modules[module.cells[part]]
    return module


def resolve(modules, top, kind, text):
    """Whether a written name is an object of that kind in the netlist."""
    parts = split_path(text)
    if kind == "element":
        return resolve(modules, top, "instance", text) or resolve(modules, top, "pin", text)
    if kind == "instance":
        module = walk(modules, top, parts[:-1])
        return module is not None and parts[-1] in module.instances
    if kind in ("pin", "signal"):
        if len(parts) > 1:
            module = walk(modules, top, parts[:-2])
            owner = parts[-2]
            if module is not None and owner in module.instances:
                cell = module.cells[owner]
                pin = parts[-1]
                if cell in modules:
                    if pin in port_bits(modules[cell]) or pin in modules[cell].ports:
                        return True
                elif re.sub(r"\[\d+\]$", "", pin) in module.instances[owner]:
                    return True
        if kind == "signal":
            module = walk(modules, top, parts[:-1])
            return module is not None and net_exists(module, parts[-1])
        return len(parts) == 1 and (text in port_bits(modules[top]) or text in modules[top].ports)
    raise UpfError(f"no way to resolve a {kind}")


def joins(parts):
    """Every way of joining leading parts into one flattened name, with the rest."""
    for count in range(1, len(parts) + 1):
        for dividers in itertools.product("/.", repeat=count - 1):
            name = parts[0] + "".join(divider + part for divider, part in zip(dividers, parts[1:count]))
            yield name, parts[count:]


def rtl_matches(modules, module, parts, leaf):
    """Paths of netlist names that an RTL path can have become, the flattened
    scopes joined with '/' or '.'; leaf(module, name) tells the last one."""
    found = []
    for name, rest in joins(parts):
        if not rest:
            if leaf(module, name):
                found.append([name])
        elif name in module.instances and module.cells[name] in modules:
            found += [[name] + path for path in rtl_matches(modules, modules[module.cells[name]], rest, leaf)]
    return found


def netlist_name(modules, top, kind, rtl):
    """The written netlist name of an RTL instance, pin or net; fails unless exactly one fits."""
    parts = split_path(rtl)
    if kind == "element":
        written = netlist_names(modules, top, "instance", rtl) or netlist_names(modules, top, "pin", rtl)
        if written:
            return written[0]
        raise UpfError(f"element {rtl} is no instance or pin of the netlist")
    if kind == "instance":
        paths = rtl_matches(modules, modules[top], parts, lambda module, name: name in module.instances)
        written = ["/".join(escape(part) for part in path) for path in paths]
    elif kind == "pin" and len(parts) > 1:
        written = [name + "/" + parts[-1] for name in netlist_names(modules, top, "instance", "/".join(parts[:-1]))]
        written = [name for name in written if resolve(modules, top, "pin", name)]
    elif kind == "pin":
        written = [rtl] if resolve(modules, top, "pin", rtl) else []
    else:
        paths = rtl_matches(modules, modules[top], parts, net_exists)
        written = []
        for path in paths:
            module = walk(modules, top, path[:-1])
            written.append("/".join([escape(part) for part in path[:-1]] + [write_net(module, path[-1])]))
    if len(written) != 1:
        raise UpfError(f"{kind} {rtl} is {'ambiguous in' if written else 'not in'} the netlist"
                       + (f" ({', '.join(written)})" if written else ""))
    return written[0]


def netlist_names(modules, top, kind, rtl):
    try:
        return [netlist_name(modules, top, kind, rtl)]
    except UpfError:
        return []


# reading the RTL's power intent

def upf_calls(path):
    """The UPF commands that a file runs, with their arguments after Tcl has evaluated them."""
    tcl = tkinter.Tcl()
    tcl.eval("set ::upf_calls {}; set ::upf_unknown {}")
    for command in list(UPF_NAMES) + UPF_OTHER:
        tcl.eval(f"proc {command} args {{lappend ::upf_calls [list {command} $args]}}")
    tcl.eval("proc unknown args {lappend ::upf_unknown [lindex $args 0]}")
    tcl.eval(f"source {{{path}}}")
    unknown = list(tcl.splitlist(tcl.eval("set ::upf_unknown")))
    calls = [(call[0], list(tcl.splitlist(call[1]))) for call in
             (tcl.splitlist(item) for item in tcl.splitlist(tcl.eval("set ::upf_calls")))]
    return calls, unknown, tcl


def written_names(tcl, command, arguments):
    """(kind, name) of every design object that a UPF command names."""
    options = UPF_NAMES.get(command, {})
    names = []
    for index, argument in enumerate(arguments[:-1]):
        kind = options.get(argument)
        value = arguments[index + 1]
        if kind in ("instance", "element", "pin", "supply_port"):
            names += [(kind, name) for name in tcl.splitlist(value)]
        elif kind == "signal":
            names.append((kind, value))
        elif kind == "pairs":
            for pair in tcl.splitlist(value):
                instance, pin = tcl.splitlist(pair)
                names += [("instance", instance), ("pin", pin)]
    return names


def option_value(arguments, name):
    return arguments[arguments.index(name) + 1] if name in arguments[:-1] else None


# library cells

LIBERTY = re.compile(r"(?<![\w])(cell|pin|bus)\s*\(\s*\"?([^)\"\s]+)\"?\s*\)"
                     r"|(?<![\w])(direction|function)\s*:\s*\"?([^;\"]*?)\"?\s*;")


def read_cells(paths):
    """Pins of every library cell, each with its direction and function."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        cell = pin = None
        for match in LIBERTY.finditer(text):
            if match.group(1) == "cell":
                cell = cells.setdefault(match.group(2), {})
                pin = None
            elif match.group(1) and cell is not None:
                pin = cell.setdefault(match.group(2), {})
            elif match.group(3) and pin is not None:
                pin.setdefault(match.group(3), match.group(4).strip())
    return cells


def evaluate(function, values):
    """Value of a Liberty function (! ' * & + | ^ and parentheses) for the given input values."""
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        raise UpfError(f"unread function {function}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def factor():
        token = take()
        if token == "!":
            value = 1 - factor()
        elif token == "(":
            value = either()
            if take() != ")":
                raise UpfError(f"unread function {function}")
        elif token in ("0", "1"):
            value = int(token)
        elif token in values:
            value = values[token]
        else:
            raise UpfError(f"function {function} names {token}, which is no input")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            value ^= factor()
        return value

    def both():
        value = exclusive()
        while peek() in ("*", "&"):
            take()
            value &= exclusive()
        return value

    def either():
        value = both()
        while peek() in ("+", "|"):
            take()
            value |= both()
        return value

    value = either()
    if position != len(tokens):
        raise UpfError(f"unread function {function}")
    return value


def inputs_and_output(cells, cell):
    pins = cells.get(cell)
    if pins is None:
        raise UpfError(f"no library cell {cell}")
    inputs = sorted(pin for pin, attributes in pins.items() if attributes.get("direction") == "input")
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    return inputs, outputs


def follower(cells, cell):
    """For a buffer, (its input, False); for an inverter, (its input, True); else None."""
    inputs, outputs = inputs_and_output(cells, cell)
    if len(inputs) != 1 or len(outputs) != 1 or not cells[cell][outputs[0]].get("function"):
        return None
    function = cells[cell][outputs[0]]["function"]
    table = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
    return {(0, 1): (inputs[0], False), (1, 0): (inputs[0], True)}.get(tuple(table))


# tracing the netlist

class Drivers:
    """The driver of every net of a module: a port, or an output pin of an instance."""

    def __init__(self, modules, module, cells):
        self.module = module
        self.modules = modules
        self.cells = cells
        self.drivers = {}
        for port in port_bits(module):
            if module.directions.get(re.sub(r"\[\d+\]$", "", port)) == "input":
                self.add(port, ("port", port, None))
        for instance, pins in module.instances.items():
            cell = module.cells[instance]
            for pin, nets in pins.items():
                if self.direction(cell, pin) != "output":
                    continue
                for index, net in enumerate(nets):
                    self.add(net, ("instance", instance, self.bit(cell, pin, len(nets), index)))
        for left, right in module.assigns:
            self.add(left, ("assign", right, None))

    def add(self, net, driver):
        if net.startswith("1'b"):
            return
        if net in self.drivers:
            raise UpfError(f"net {net} has two drivers, {self.drivers[net][1]} and {driver[1]}")
        self.drivers[net] = driver

    def direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].directions.get(pin)
        if cell not in self.cells or pin not in self.cells[cell]:
            raise UpfError(f"no direction of pin {pin} of {cell} in the libraries")
        return self.cells[cell][pin].get("direction")

    def bit(self, cell, pin, count, index):
        """The pin bit of the index-th net of a connection, most significant first."""
        if count == 1 and (cell not in self.modules or self.modules[cell].widths.get(pin) is None):
            return pin
        high, low = self.modules[cell].widths[pin] if cell in self.modules else (count - 1, 0)
        return f"{pin}[{high - index if high >= low else high + index}]"

    def trace(self, net):
        """The net that drives this one through buffers and inverters, and whether it arrives inverted."""
        inverted = False
        for _ in range(10000):
            driver = self.drivers.get(net)
            if driver is None:
                raise UpfError(f"net {net} has no driver")
            kind, name, _ = driver
            if kind == "assign":
                net = name
                continue
            if kind == "instance" and self.module.cells[name] not in self.modules:
                follows = follower(self.cells, self.module.cells[name])
                if follows is not None:
                    net = self.module.instances[name][follows[0]][0]
                    inverted ^= follows[1]
                    continue
            return net, driver, inverted
        raise UpfError(f"net {net} loops through buffers")


def clamp_groups(modules, top, cells, drivers, pairs, clamp_value):
    """The clamps grouped by their isolation signal: the net that drives their enables, and
    the level of that net at which they clamp. Every clamp must be fed by the partition
    port that it isolates on one input and by its isolation signal on the other. The
    groups come largest first."""
    module = modules[top]
    groups = {}
    for clamp, isolated in pairs:
        parts = split_path(clamp)
        owner = split_path(isolated)
        if len(parts) != 1 or len(owner) != 2:
            raise UpfError(f"clamp {clamp} or port {isolated} is not at the top")
        cell = module.cells[parts[0]]
        inputs, outputs = inputs_and_output(cells, cell)
        if len(inputs) != 2 or len(outputs) != 1:
            raise UpfError(f"clamp {clamp} is of cell {cell}, which has not two inputs and one output")
        data = enable = None
        for pin in inputs:
            root, driver, inverted = drivers.trace(module.instances[parts[0]][pin][0])
            if driver[:3] == ("instance", owner[0], owner[1]) and not inverted:
                data = pin
            else:
                enable = (pin, root, inverted, driver)
        if data is None or enable is None:
            raise UpfError(f"clamp {clamp} ({cell}) has no input fed by {isolated} alone")

        # the enable level at which the output is the clamp value for either data value
        function = cells[cell][outputs[0]]["function"]
        levels = [level for level in (0, 1) if all(
            evaluate(function, {data: value, enable[0]: level}) == clamp_value for value in (0, 1))]
        if len(levels) != 1:
            raise UpfError(f"clamp {clamp} ({cell}, {function}) holds no value {clamp_value} at one enable level")
        groups.setdefault((enable[1], levels[0] ^ enable[2]), []).append((clamp, isolated))
    return sorted(groups.items(), key=lambda group: -len(group[1]))


def output_pins(modules, top, instance):
    """The output port bits of a partition instance at the top, as pins (u_de/rec_tvalid)."""
    parts = split_path(instance)
    module = modules[top]
    if len(parts) != 1 or parts[0] not in module.instances or module.cells[parts[0]] not in modules:
        raise UpfError(f"{instance} is no module instance at the top, so its outputs are not known")
    partition = modules[module.cells[parts[0]]]
    return {f"{instance}/{bit}" for bit in port_bits(partition)
            if partition.directions.get(re.sub(r"\[\d+\]$", "", bit)) == "output"}


def coverage(outputs, strategies):
    """How the clamps of the strategies, each given as its name and its clamps with
    their ports, miss isolating every output exactly once."""
    owners = {}
    for name, pairs in strategies:
        for clamp, port in pairs:
            owners.setdefault(port, []).append(f"{clamp} in {name}")
    problems = [f"{port} is no output of the partition" for port in sorted(set(owners) - outputs)]
    problems += [f"{port} is isolated by no clamp" for port in sorted(outputs - set(owners))]
    problems += [f"{port} is isolated {len(clamps)} times ({', '.join(clamps)})"
                 for port, clamps in sorted(owners.items()) if len(clamps) > 1]
    return problems


def domain_outputs(calls, tcl, modules, top, domain):
    """The outputs of the one partition instance of a power domain, as the UPF names it."""
    elements = [tcl.splitlist(option_value(arguments, "-elements") or "") for command, arguments in calls
                if command == "create_power_domain" and arguments[0] == domain]
    if len(elements) != 1:
        raise UpfError(f"no one domain {domain}")
    instances = [netlist_name(modules, top, "instance", element) for element in elements[0]]
    if len(instances) != 1:
        raise UpfError(f"domain {domain} is not one instance, so the outputs to isolate are not known")
    return output_pins(modules, top, instances[0])


def isolation_problems(calls, tcl, modules, top):
    """What keeps the strategies of existing clamps in a written UPF from isolating every
    partition output exactly once: each strategy's -elements against its clamps' ports,
    its signal, sense and interface cells, and the outputs of each domain together."""
    problems = []
    names = [arguments[0] for command, arguments in calls if command == "set_isolation"]
    problems += [f"strategy {name} is defined {names.count(name)} times" for name in sorted(set(names))
                 if names.count(name) > 1]
    interface = {strategy for command, arguments in calls if command == "use_interface_cell"
                 for strategy in tcl.splitlist(option_value(arguments, "-strategy") or "")}
    domains = {}
    for command, arguments in calls:
        if command != "set_isolation" or "-instance" not in arguments:
            continue
        name = arguments[0]
        elements = list(tcl.splitlist(option_value(arguments, "-elements") or ""))
        pairs = [tuple(tcl.splitlist(pair)) for pair in tcl.splitlist(option_value(arguments, "-instance"))]
        problems += [f"{name} has an -instance entry that is no clamp and port: {' '.join(pair)}"
                     for pair in pairs if len(pair) != 2]
        pairs = [pair for pair in pairs if len(pair) == 2]
        ports = [port for _, port in pairs]
        if option_value(arguments, "-applies_to") != "outputs":
            problems.append(f"{name} does not apply to outputs")
        if not elements:
            problems.append(f"{name} has no -elements")
        problems += [f"{name} lists {port} more than once in -elements" for port in sorted(set(elements))
                     if elements.count(port) > 1]
        problems += [f"{name} lists {port} in -elements but has no clamp for it"
                     for port in sorted(set(elements) - set(ports))]
        problems += [f"{name} clamps {port}, which its -elements leave out" for port in sorted(set(ports) - set(elements))]
        if not option_value(arguments, "-isolation_signal"):
            problems.append(f"{name} has no -isolation_signal")
        if option_value(arguments, "-isolation_sense") not in ("high", "low"):
            problems.append(f"{name} has no -isolation_sense high or low")
        if name not in interface:
            problems.append(f"no use_interface_cell names {name}")
        domains.setdefault(option_value(arguments, "-domain"), []).append((name, pairs))
    for domain, strategies in domains.items():
        try:
            problems += coverage(domain_outputs(calls, tcl, modules, top, domain), strategies)
        except UpfError as error:
            problems.append(str(error))
    return problems, sum(len(strategies) for strategies in domains.values())


# writing

def word(text):
    if re.fullmatch(r"[\w.:+-]+", text):
        return text
    depth = 0
    for char in text:
        depth += {"{": 1, "}": -1}.get(char, 0)
        if depth < 0:
            break
    if depth != 0 or text.endswith("\\"):
        raise UpfError(f"no Tcl word for {text}")
    return "{" + text + "}"


def command_text(command, arguments):
    lines = [command]
    for argument in arguments:
        if argument.startswith("-") and len(arguments) > 6:
            lines.append(argument)
        else:
            lines[-1] += " " + argument
    return " \\\n  ".join(lines)


GROUPS = {
    "create_supply_port": "supplies", "create_supply_net": "supplies", "connect_supply_net": "supplies",
    "create_supply_set": "supplies", "create_power_domain": "domains", "add_port_state": "supply states",
    "create_pst": "supply states", "add_pst_state": "supply states", "set_level_shifter": "level shifters",
    "set_isolation": "isolation", "use_interface_cell": "isolation", "set_retention": "retention",
}


def pair_list(pairs):
    return "{\n" + "".join(f"    {{{word(instance)} {word(pin)}}}\n" for instance, pin in pairs) + "  }"


def name_list(names):
    """A braced Tcl list of names, several to a line."""
    lines, line = [], ""
    for name in names:
        element = word(name) if re.search(r'[\s{}\\"]', name) or name.startswith("#") else name
        if line and len(line) + len(element) > 96:
            lines.append(line)
            line = ""
        line += (" " if line else "") + element
    return "{\n" + "".join(f"    {text}\n" for text in lines + [line]) + "  }"


def clamp_pairs(calls, tcl, modules, top):
    """The clamps of each strategy with existing clamps, with the port that each isolates, by
    their netlist names. Fails unless the clamps of a domain isolate each of its outputs once."""
    strategies = {}
    domains = {}
    for command, arguments in calls:
        if command != "set_isolation" or "-instance" not in arguments:
            continue
        if option_value(arguments, "-applies_to") != "outputs" or "-elements" in arguments:
            raise UpfError(f"isolation {arguments[0]} has existing clamps, so it must apply to outputs "
                           "and take its elements from the clamps")
        pairs = [(netlist_name(modules, top, "instance", instance), netlist_name(modules, top, "pin", pin))
                 for instance, pin in (tcl.splitlist(pair) for pair in
                                       tcl.splitlist(option_value(arguments, "-instance")))]
        strategies[arguments[0]] = pairs
        domains.setdefault(option_value(arguments, "-domain"), []).append((arguments[0], pairs))
    for domain, listed in domains.items():
        problems = coverage(domain_outputs(calls, tcl, modules, top, domain), listed)
        if problems:
            more = f"; {len(problems) - 5} more" if len(problems) > 5 else ""
            raise UpfError(f"the clamps of {domain} do not isolate each output once: {'; '.join(problems[:5])}{more}")
    return strategies


def split_names(name, count, taken):
    names = [name] + [f"{name}_{index}" for index in range(1, count)]
    clash = sorted(set(names[1:]) & set(taken))
    if clash:
        raise UpfError(f"{name} is split into {count}, but {', '.join(clash)} is taken")
    return names


def carry(calls, tcl, modules, top, cells):
    """The commands of the RTL's power intent with the netlist's names, as lines of UPF."""
    strategies = clamp_pairs(calls, tcl, modules, top)
    taken = {command: [arguments[0] for other, arguments in calls if other == command]
             for command in ("set_isolation", "use_interface_cell")}
    drivers = None
    clamp_cells = {}
    parts = {}
    lines = []
    group = None
    for command, arguments in calls:
        options = UPF_NAMES.get(command, {})
        words = []
        index = 0
        while index < len(arguments):
            argument = arguments[index]
            kind = options.get(argument) if index + 1 < len(arguments) else None
            words.append(word(argument))
            value = arguments[index + 1] if kind else None
            index += 2 if kind else 1
            if kind in ("instance", "element", "pin"):
                words.append("{" + " ".join(word(netlist_name(modules, top, kind, name))
                                            for name in tcl.splitlist(value)) + "}")
            elif kind == "supply_port":
                words.append(word(value))
            elif kind == "pairs" and command == "set_isolation":
                words.append(pair_list(strategies[arguments[0]]))
            elif kind == "pairs":
                words.append(pair_list([(netlist_name(modules, top, "instance", instance),
                                         netlist_name(modules, top, "pin", pin))
                                        for instance, pin in (tcl.splitlist(pair) for pair in tcl.splitlist(value))]))
            elif kind == "signal" and "-instance" in arguments:
                words.append(word(value))
            elif kind == "signal":
                words.append(word(netlist_name(modules, top, "signal", value)))
        commands = [words]

        # Existing clamps take the net that reaches their enables, since
        # synthesis can merge the RTL's control into other logic. Where it
        # built the enables of some clamps apart, they form a strategy of
        # their own.
        notes = []
        if command == "set_isolation" and "-instance" in arguments:
            drivers = drivers or Drivers(modules, modules[top], cells)
            clamp_value = option_value(arguments, "-clamp_value")
            if clamp_value not in ("0", "1") or "-isolation_signal" not in arguments:
                raise UpfError(f"isolation {arguments[0]} has no -isolation_signal or no clamp value of 0 or 1")
            groups = clamp_groups(modules, top, cells, drivers, strategies[arguments[0]], int(clamp_value))
            parts[arguments[0]] = split_names(arguments[0], len(groups), taken[command])
            commands = []
            for name, ((net, level), members) in zip(parts[arguments[0]], groups):
                strategy = list(words)
                strategy[0] = word(name)
                strategy[strategy.index("-instance") + 1] = pair_list(members)
                position = strategy.index("-isolation_signal") + 1
                strategy[position] = word(write_net(modules[top], net))
                sense = "high" if level else "low"
                if "-isolation_sense" in strategy:
                    strategy[strategy.index("-isolation_sense") + 1] = sense
                else:
                    strategy[position + 1:position + 1] = ["-isolation_sense", sense]
                position = strategy.index("-applies_to") + 2
                strategy[position:position] = ["-elements", name_list([pin for _, pin in members])]
                clamp_cells[name] = sorted({modules[top].cells[split_path(clamp)[0]] for clamp, _ in members})
                commands.append(strategy)
            rtl_sense = option_value(arguments, "-isolation_sense") or "high"
            notes = [f"# in place of the RTL's {option_value(arguments, '-isolation_signal')} (isolating {rtl_sense}), "
                     "the net that reaches",
                     "# every clamp's enable through buffers and inverters"]
            if len(groups) > 1:
                notes[1:] = ["# each clamp's enable through buffers and inverters. Synthesis built the",
                             f"# enables on {len(groups)} nets, so the clamps form a strategy for each."]

        # the allowed cells of each part of a split strategy, with those of its clamps
        if command == "use_interface_cell":
            named = tcl.splitlist(option_value(arguments, "-strategy") or "")
            split = [[part] for strategy in named for part in parts.get(strategy, [strategy])]
            if len(split) == len(named):
                split = [list(named)]
            names = split_names(arguments[0], len(split), taken[command])
            listed = list(tcl.splitlist(option_value(arguments, "-lib_cells") or ""))
            commands = []
            for name, members in zip(names, split):
                interface = list(words)
                interface[0] = word(name)
                interface[interface.index("-strategy") + 1] = word(" ".join(members))
                extra = sorted({cell for member in members for cell in clamp_cells.get(member, [])} - set(listed))
                if extra:
                    interface[interface.index("-lib_cells") + 1] = word(" ".join(listed + extra))
                    notes.append(f"# {', '.join(extra)} added for {name}, the cell of some clamps in the layout")
                commands.append(interface)

        if GROUPS.get(command) != group and command != "upf_version":
            group = GROUPS.get(command)
            lines += ["", f"# {group}"] if group else [""]
        lines += notes + [command_text(command, words) for words in commands]
    return lines


def list_names(path, out):
    try:
        calls, unknown, tcl = upf_calls(path)
    except (OSError, tkinter.TclError) as error:
        sys.exit(f"handoff upf: {path} does not read: {error}")
    if unknown:
        sys.exit(f"handoff upf: {path} runs commands that are not UPF: {', '.join(sorted(set(unknown)))}")
    names = [(kind, name) for command, arguments in calls for kind, name in written_names(tcl, command, arguments)
             if kind != "supply_port"]
    names = list(dict.fromkeys(names))
    if not names or any("\t" in name or "\n" in name for _, name in names):
        sys.exit(f"handoff upf: no names to list from {path}")
    with open(out, "w") as listing:
        listing.write("".join(f"{kind}\t{name}\n" for kind, name in names))
    print(f"handoff upf: {len(names)} names of {path} listed in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--upf", help="the RTL's power intent")
    parser.add_argument("--netlist", help="the final netlist of the top")
    parser.add_argument("--partition-netlist")
    parser.add_argument("--top")
    parser.add_argument("--liberty", nargs="+", help="libraries of every cell in the netlist")
    parser.add_argument("--names-of", metavar="UPF", help="only list the design objects that a written UPF names, "
                        "a kind and a name to a line, for a session that looks them up")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.names_of:
        list_names(args.names_of, args.out)
        return
    missing = [option for option in ("upf", "netlist", "partition_netlist", "top", "liberty")
               if getattr(args, option) is None]
    if missing:
        parser.error(f"--{missing[0].replace('_', '-')} is required")

    partial = args.out + ".partial"
    try:
        modules = netlist.read(args.netlist)
        modules.update(netlist.read(args.partition_netlist))
        if args.top not in modules:
            raise UpfError(f"no module {args.top} in {args.netlist}")
        calls, unknown, tcl = upf_calls(args.upf)
        if unknown:
            raise UpfError(f"{args.upf} runs commands that are not carried over: {', '.join(sorted(set(unknown)))}")
        lines = carry(calls, tcl, modules, args.top, read_cells(args.liberty))
        header = f"# generated by scripts/write_handoff_upf.py from {args.upf} and the final netlist"
        with open(partial, "w") as out:
            out.write("\n".join([header] + lines) + "\n")

        # read back as the hand-off check reads it
        calls, unknown, tcl = upf_calls(partial)
        names = [name for command, arguments in calls for name in written_names(tcl, command, arguments)]
        wrong = [f"{kind} {name}" for kind, name in names
                 if kind != "supply_port" and not resolve(modules, args.top, kind, name)]
        if unknown or wrong:
            raise UpfError(f"{partial} names what the netlist lacks: {', '.join((unknown + wrong)[:5])}")
        problems, _ = isolation_problems(calls, tcl, modules, args.top)
        if problems:
            raise UpfError(f"{partial} does not isolate each partition output once: {'; '.join(problems[:5])}")
        os.replace(partial, args.out)
    except (UpfError, OSError, netlist.NetlistError, tkinter.TclError) as error:
        if os.path.exists(partial):
            os.remove(partial)
        sys.exit(f"handoff upf: {error}")
    print(f"handoff upf: {args.out} ({len(names)} names of the netlist)")


if __name__ == "__main__":
    main()
