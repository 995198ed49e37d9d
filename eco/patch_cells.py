#!/usr/bin/env python3
"""Cells of a functional ECO on a routed netlist, found by simulation of both syntheses."""
import argparse
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import netlist  # noqa: E402

WORDS = 1024
MASK = (1 << WORDS) - 1


class PatchError(Exception):
    pass


# liberty

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                character = text[index]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(", body)) \
                or "clock_gating_integrated_cell" in body
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                pin_index = pin_start
                while depth:
                    character = body[pin_index]
                    if character == "{":
                        depth += 1
                    elif character == "}":
                        depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"\n\s*direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            # macros and cells whose outputs have no function are taken as registers
            if any(direction == "output" and function is None for direction, function in pins.values()):
                sequential = True
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def compile_function(text):
    """Python code of a Liberty function over masked integers."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*+^()&|']", text.replace(" ", ""))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M^{primary()})"
        if token == "(":
            inner = expression()
            if take() != ")":
                raise PatchError(f"unread function {text}")
            value = inner
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, "+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{primary()})"
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = f"({value}^{product()})"
        return value

    def expression():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{exclusive()})"
        return value

    code = expression()
    if position != len(tokens):
        raise PatchError(f"unread function {text}")
    return eval(f"lambda v, M: {code}")


# flat view of a netlist

class Flat:
    """Cells of a netlist with flat instance names, and nets as sets of pins."""

    def __init__(self, modules, top, library):
        self.library = library
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.sinks = {}
        self.top_inputs = []
        self.top_outputs = []
        self.parent = {}
        module = modules[top]
        for port in module.ports:
            bits = netlist.expand(module, [port]) if module.widths.get(port) else [port]
            for bit in bits:
                if module.directions.get(port) == "input":
                    self.top_inputs.append(bit)
                elif module.directions.get(port) == "output":
                    self.top_outputs.append(bit)
        self._walk(modules, module, "", {})
        for name, net in list(self.parent.items()):
            self._find(name)
        for instance, pins in self.pins.items():
            master = self.cells[instance]
            for pin, net in pins.items():
                pins[pin] = self._find(net)
                if self.direction(master, pin) == "output":
                    if pins[pin] in self.driver and not pins[pin].startswith("1'b"):
                        raise PatchError(f"net {pins[pin]} has two drivers")
                    self.driver[pins[pin]] = (instance, pin)
                else:
                    self.sinks.setdefault(pins[pin], []).append((instance, pin))
        self.top_inputs = [self._find(bit) for bit in self.top_inputs]
        self.top_outputs = [self._find(bit) for bit in self.top_outputs]

    def direction(self, master, pin):
        cell = self.library.get(master)
        if cell is None:
            return self.blackbox_directions.get(master, {}).get(pin, "input")
        return cell["pins"].get(pin, ("input", None))[0]

    blackbox_directions = {}

    def _find(self, name):
        root = name
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(name, name) != root:
            self.parent[name], name = root, self.parent[name]
        return root

    def _join(self, first, second):
        first, second = self._find(first), self._find(second)
        if first == second:
            return
        # constants and top-level names win
        if second.startswith("1'b") or ("/" not in second and "/" in first):
            first, second = second, first
        self.parent[second] = first

    def _walk(self, modules, module, prefix, port_map):
        def flat(bit):
            if bit.startswith("1'b"):
                return bit
            if bit in port_map:
                return port_map[bit]
            return prefix + bit

        for left, right in module.assigns:
            self._join(flat(left), flat(right))
        for instance, pins in module.instances.items():
            master = module.cells[instance]
            name = prefix + instance
            if master in modules and master not in Flat.blackbox_directions:
                child = modules[master]
                child_map = {}
                for pin, bits in pins.items():
                    width = child.widths.get(pin)
                    child_bits = netlist.expand(child, [pin]) if width else [pin]
                    if len(child_bits) != len(bits):
                        raise PatchError(f"width of {name}.{pin} differs from its module")
                    for child_bit, bit in zip(child_bits, bits):
                        child_map[child_bit] = flat(bit)
                for port in child.ports:
                    for child_bit in (netlist.expand(child, [port]) if child.widths.get(port) else [port]):
                        child_map.setdefault(child_bit, name + "/" + child_bit)
                self._walk(modules, child, name + "/", child_map)
                continue
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = flat(bits[0])
                else:
                    width = len(bits)
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{width - 1 - index}]"] = flat(bit)
            for net in connections.values():
                self.parent.setdefault(net, net)
            self.cells[name] = master
            self.pins[name] = connections


def leaf_cell(flat, instance):
    cell = flat.library.get(flat.cells[instance])
    return cell is None or cell["sequential"]


def simulate(flat, seed, held):
    """Value of every net, from random values on registers, macro outputs and inputs."""
    values = {"1'b0": 0, "1'b1": MASK}

    def random_of(key):
        state = random.Random(f"{seed}:{key}")
        return state.getrandbits(WORDS)

    for net in flat.top_inputs:
        values[net] = held[net] if net in held else random_of("port:" + net)
    compiled = {}
    for instance, master in flat.cells.items():
        if not leaf_cell(flat, instance):
            continue
        cell = flat.library.get(master)
        for pin, net in flat.pins[instance].items():
            if flat.direction(master, pin) != "output":
                continue
            if cell is not None and pin.upper() in ("QN", "Q") and cell["sequential"]:
                state = random_of("state:" + instance)
                values[net] = (MASK ^ state) if pin.upper() == "QN" else state
            else:
                values[net] = random_of(f"pin:{instance}/{pin}")

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = flat.driver.get(current)
            if driver is None:
                values[current] = random_of("undriven:" + current)
                stack.pop()
                continue
            instance, pin = driver
            master = flat.cells[instance]
            inputs = {p: n for p, n in flat.pins[instance].items() if flat.direction(master, p) != "output"}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in compiled:
                function = flat.library[master]["pins"][pin][1]
                if function is None:
                    raise PatchError(f"{master} pin {pin} has no function")
                compiled[key] = compile_function(function)
            values[current] = compiled[key]({p: values[n] for p, n in inputs.items()}, MASK) & MASK
            stack.pop()
        return values[net]

    return values, evaluate


def checked_points(flat):
    """Register data and control inputs, macro inputs and output ports, by a name both netlists share."""
    points = {}
    for instance, master in flat.cells.items():
        if not leaf_cell(flat, instance):
            continue
        cell = flat.library.get(master)
        for pin, net in flat.pins[instance].items():
            if flat.direction(master, pin) == "output":
                continue
            if cell is not None and cell["sequential"] and pin.upper() in ("CLK", "SE", "SI"):
                continue
            if cell is None or not cell["sequential"] or pin.upper() in ("D", "RESETN", "SETN"):
                points[f"{instance}/{pin}"] = net
    for net in flat.top_outputs:
        points["port:" + net] = net
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release netlist from synthesis")
    parser.add_argument("--new", required=True, help="patched RTL's netlist from the same synthesis")
    parser.add_argument("--routed", required=True, help="routed netlist of the release")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF, for the cells' places")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--blackbox", action="append", default=[], help="MODULE=LEF with its pin directions")
    parser.add_argument("--hold", action="append", default=[], help="PORT=0|1, held in every netlist")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--lef", action="append", required=True, help="LEF of cells and macros, for sizes")
    parser.add_argument("--filler", action="append", required=True, help="filler cell that new cells may replace")
    parser.add_argument("--seed", type=int, default=11)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        run(args)
    except (PatchError, netlist.NetlistError) as error:
        print(f"eco patch: {error}")
        sys.exit(1)


def read_blackboxes(specs):
    directions = {}
    for spec in specs:
        module, lef = spec.split("=", 1)
        text = open(lef).read()
        macro = re.search(rf"MACRO {re.escape(module)}\b(.*?)END {re.escape(module)}\b", text, re.S)
        if not macro:
            raise PatchError(f"no macro {module} in {lef}")
        pins = {}
        for pin in re.finditer(r"PIN (\S+)(.*?)END \1", macro.group(1), re.S):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            pins[pin.group(1).replace("\\", "")] = direction.group(1).lower() if direction else "input"
        directions[module] = pins
    return directions


def read_places(path):
    places = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", macro.group(2))
            if size:
                sizes[macro.group(1)] = (round(float(size.group(1)) * 1000), round(float(size.group(2)) * 1000))
    return sizes


def read_layout(path):
    """Rows and placed components of a DEF, in database units."""
    rows = []
    components = {}
    inside = False
    with open(path) as source:
        for line in source:
            if line.startswith("ROW "):
                match = re.match(r"ROW (\S+) (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", line)
                if not match:
                    raise PatchError(f"unread row: {line.strip()}")
                rows.append({"x": int(match.group(3)), "y": int(match.group(4)), "orient": match.group(5),
                             "count": int(match.group(6)), "step": int(match.group(7))})
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if match:
                    components[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(4)),
                                                                    int(match.group(5)), match.group(6))
    return rows, components


def place_cells(added, removed, layout, sizes, fillers, prefix):
    """Sites for the new cells among filler cells and the removed cells' places."""
    rows, components = layout
    height = sizes[sorted(fillers)[0]][1]
    row_of = {row["y"]: row for row in rows}
    removed_names = {instance for instance, _ in removed}
    occupied = {}
    for name, (master, x, y, orient) in components.items():
        if master not in sizes:
            raise PatchError(f"no size for {master}")
        width, cell_height = sizes[master]
        free = master in fillers or name in removed_names
        for row_y in range(y, y + cell_height, height):
            if row_y in row_of:
                occupied.setdefault(row_y, []).append((x, x + width, name, free))
    for intervals in occupied.values():
        intervals.sort()

    placements = []
    taken = []
    for name, master, near in added:
        width = sizes[master][0]
        best = None
        for row in rows:
            if abs(row["y"] - near[1]) > 20 * height:
                continue
            intervals = occupied.get(row["y"], [])
            starts = {row["x"] + ((near[0] - row["x"]) // row["step"]) * row["step"]}
            starts.update(start for start, _, _, free in intervals if free)
            for start in sorted(starts):
                end = start + width
                if start < row["x"] or end > row["x"] + row["count"] * row["step"]:
                    continue
                if any(not (end <= left or start >= right) and free is False
                       for left, right, _, free in intervals):
                    continue
                if any(row_y == row["y"] and not (end <= left or start >= right) for left, right, row_y in taken):
                    continue
                covered = [(left, right, other) for left, right, other, free in intervals
                           if free and not (end <= left or start >= right)]
                fillers_hit = [other for left, right, other in covered if other not in removed_names]
                # every site of the span must be covered by a filler or a removed cell
                spans = sorted((max(left, start), min(right, end)) for left, right, _ in covered)
                reach = start
                for left, right in spans:
                    if left > reach:
                        break
                    reach = max(reach, right)
                if reach < end:
                    continue
                cost = abs(start - near[0]) + abs(row["y"] - near[1]) + 500 * len(fillers_hit)
                if best is None or cost < best[0]:
                    best = (cost, start, row, [other for _, _, other in covered])
        if best is None:
            raise PatchError(f"no free sites near {near} for {name}")
        _, start, row, covered = best
        taken.append((start, start + width, row["y"]))
        placements.append((name, start, row["y"], row["orient"], covered))

    # what the new cells leave of the freed sites takes filler again
    freed = {}
    for row_y, intervals in occupied.items():
        for left, right, other, free in intervals:
            if other in removed_names or any(other in covered for *_, covered in placements):
                freed.setdefault(row_y, []).append((left, right))
    gaps = []
    for row_y, spans in sorted(freed.items()):
        used = sorted((start, start + sizes_of(added, name, sizes)) for name, start, y, _, _ in placements if y == row_y)
        for left, right in sorted(spans):
            position = left
            for start, end in used + [(right, right)]:
                if end <= position or start >= right:
                    continue
                if start > position:
                    gaps.append((position, min(start, right), row_y, row_of[row_y]["orient"]))
                position = max(position, end)
                if position >= right:
                    break
    return placements, gaps


def sizes_of(added, name, sizes):
    return sizes[next(master for other, master, _ in added if other == name)][0]


# The netlists are simulated with the same random values on every register,
# macro output and input port, so a net is known by its values. The new
# logic reuses any routed net that already carries the value it needs.
def run(args):
    library = read_liberty(args.liberty)
    Flat.blackbox_directions = read_blackboxes(args.blackbox)
    old = Flat(netlist.read(args.old), args.top, library)
    new = Flat(netlist.read(args.new), args.top, library)
    routed = Flat(netlist.read(args.routed), args.top, library)
    held = {}
    for hold in args.hold:
        port, value = hold.split("=")
        held[port] = MASK if value == "1" else 0

    # registers whose next state changed
    old_values, old_eval = simulate(old, args.seed, held)
    new_values, new_eval = simulate(new, args.seed, held)
    old_points = checked_points(old)
    new_points = checked_points(new)
    if set(old_points) != set(new_points):
        only = sorted(set(old_points) ^ set(new_points))
        raise PatchError(f"the netlists differ in registers, macros or ports: {only[:5]}")
    changed = sorted(point for point in new_points if old_eval(old_points[point]) != new_eval(new_points[point]))
    if not changed:
        raise PatchError("no register, macro input or output differs between the netlists")
    for point in changed:
        if not point.endswith("/D"):
            raise PatchError(f"{point} changed, and only register data inputs are patched here")
    print(f"eco patch: {len(changed)} register inputs changed: {' '.join(changed)}")

    # the routed netlist must match the old synthesis before the patch
    routed_values, routed_eval = simulate(routed, args.seed, held)
    routed_points = checked_points(routed)
    for point, net in old_points.items():
        if point not in routed_points:
            raise PatchError(f"{point} of the synthesis is not in the routed netlist")
        if routed_eval(routed_points[point]) != old_eval(net):
            raise PatchError(f"the routed netlist differs from its synthesis at {point}")
    for net in list(routed.driver) + list(routed.sinks):
        routed_eval(net)

    # nets of the routed netlist by function; drivers next to the register first
    places = read_places(args.def_file)
    by_value = {}
    for net, value in routed_values.items():
        if net.startswith("1'b") or value in (0, MASK):
            continue
        by_value.setdefault(value, []).append(net)

    def place_of_net(net):
        driver = routed.driver.get(net)
        if driver is None:
            return None
        return places.get(driver[0])

    added = []
    connections = []
    reconnections = []
    new_nets = {}
    counter = [0]

    def realize(net, near):
        value = new_eval(net)
        if value == 0:
            return "1'b0"
        if value == MASK:
            return "1'b1"
        if value in by_value:
            def distance(candidate):
                place = place_of_net(candidate)
                if place is None:
                    return 1 << 62
                return abs(place[0] - near[0]) + abs(place[1] - near[1])
            return min(by_value[value], key=lambda candidate: (distance(candidate), candidate))
        if net in new_nets:
            return new_nets[net]
        driver = new.driver.get(net)
        if driver is None or leaf_cell(new, driver[0]):
            raise PatchError(f"net {net} of the new synthesis has no routed counterpart")
        instance, pin = driver
        master = new.cells[instance]
        counter[0] += 1
        name = f"{args.prefix}_cell{counter[0]}"
        output = f"{args.prefix}_net{counter[0]}"
        new_nets[net] = output
        by_value[value] = [output]
        pins = {}
        for input_pin, input_net in new.pins[instance].items():
            if new.direction(master, input_pin) == "output":
                continue
            pins[input_pin] = realize(input_net, near)
        pins[pin] = output
        for other_pin, other_net in new.pins[instance].items():
            if new.direction(master, other_pin) == "output" and other_pin != pin:
                pins[other_pin] = None
        added.append((name, master, near))
        for cell_pin, cell_net in pins.items():
            if cell_net is not None:
                connections.append((name, cell_pin, cell_net))
        return output

    for point in changed:
        register = point[:-2]
        if register not in routed.cells:
            raise PatchError(f"register {register} is not in the routed netlist")
        near = places.get(register)
        if near is None:
            raise PatchError(f"register {register} has no place in the DEF")

        # the deepest routed net that carries the old function into the register
        old_value = old_eval(old_points[point])
        sink = (register, "D")
        net = routed.pins[register]["D"]
        while True:
            driver = routed.driver.get(net)
            if driver is None or leaf_cell(routed, driver[0]):
                break
            instance, _ = driver
            master = routed.cells[instance]
            deeper = [(pin, input_net) for pin, input_net in routed.pins[instance].items()
                      if routed.direction(master, pin) != "output" and routed_values.get(input_net) == old_value]
            if len(deeper) != 1:
                break
            sink = (instance, deeper[0][0])
            net = deeper[0][1]
        target = realize(new_points[point], near)
        reconnections.append((sink[0], sink[1], net, target))

    # apply to a copy of the routed netlist and sweep what drives nothing
    for instance, pin, old_net, new_net in reconnections:
        routed.sinks[old_net].remove((instance, pin))
        routed.pins[instance][pin] = new_net
        routed.sinks.setdefault(new_net, []).append((instance, pin))
    for name, master, _ in added:
        routed.cells[name] = master
        routed.pins[name] = {}
    for name, pin, net in connections:
        routed.pins[name][pin] = net
        if routed.direction(routed.cells[name], pin) == "output":
            routed.driver[net] = (name, pin)
        else:
            routed.sinks.setdefault(net, []).append((name, pin))

    removed = []
    queue = [old_net for _, _, old_net, _ in reconnections]
    outputs = set(routed.top_outputs)
    while queue:
        net = queue.pop()
        if routed.sinks.get(net) or net in outputs:
            continue
        driver = routed.driver.get(net)
        if driver is None or leaf_cell(routed, driver[0]):
            continue
        instance = driver[0]
        master = routed.cells[instance]
        if any(routed.sinks.get(other) or other in outputs for p, other in routed.pins[instance].items()
               if routed.direction(master, p) == "output"):
            continue
        removed.append((instance, master))
        for pin, other in routed.pins[instance].items():
            if routed.direction(master, pin) == "output":
                routed.driver.pop(other, None)
            else:
                routed.sinks[other].remove((instance, pin))
                queue.append(other)
        del routed.cells[instance]
        del routed.pins[instance]

    # the patched routed netlist against the new synthesis
    check_values, check_eval = simulate(routed, args.seed, held)
    patched_points = checked_points(routed)
    mismatches = [point for point, net in new_points.items()
                  if point not in patched_points or check_eval(patched_points[point]) != new_eval(net)]
    if mismatches:
        raise PatchError(f"the patched netlist differs from the new synthesis at {len(mismatches)} points,"
                         f" first {mismatches[0]}")

    # sites: fillers and the removed cells' places next to each register
    sizes = read_sizes(args.lef)
    fillers = set(args.filler)
    placements, gaps = place_cells(added, removed, read_layout(args.def_file), sizes, fillers, args.prefix)
    filler_removed = sorted({other for *_, covered in placements for other in covered
                             if other not in {instance for instance, _ in removed}})

    with open(args.out, "w") as out:
        for name, master, _ in added:
            out.write(f"add\t{name}\t{master}\n")
        for name, x, y, orient, _ in placements:
            out.write(f"place\t{name}\t{x}\t{y}\t{orient}\n")
        for other in filler_removed:
            out.write(f"unfill\t{other}\n")
        for left, right, row_y, orient in gaps:
            out.write(f"fill\t{left}\t{right}\t{row_y}\t{orient}\n")
        for name, pin, net in connections:
            out.write(f"connect\t{name}\t{pin}\t{net}\n")
        for instance, pin, old_net, new_net in reconnections:
            out.write(f"reconnect\t{instance}\t{pin}\t{old_net}\t{new_net}\n")
        for instance, master in removed:
            out.write(f"remove\t{instance}\t{master}\n")
    print(f"eco patch: {len(added)} cells to add, {len(removed)} to remove, {len(reconnections)} pins to move")
    for name, master, _ in added:
        place = next(placement for placement in placements if placement[0] == name)
        print(f"eco patch: add {name} {master} at ({place[1] / 1000:.3f}, {place[2] / 1000:.3f}) {place[3]}")
    print(f"eco patch: {len(filler_removed)} filler cells give way, {len(gaps)} gaps to fill")
    for instance, master in removed:
        print(f"eco patch: remove {instance} {master}")
    for instance, pin, old_net, new_net in reconnections:
        print(f"eco patch: {instance}/{pin} from {old_net} to {new_net}")
    print(f"eco patch: the patched netlist matches the new synthesis at {len(new_points)} points")


if __name__ == "__main__":
    main()
