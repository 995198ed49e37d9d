#!/usr/bin/env python3
"""Checks the hand-off folder: every view present and readable, and the views against the final netlist."""
import argparse
import math
import os
import re
import sys
import tkinter

import klayout.db as db

import netlist
from write_handoff_upf import (isolation_problems, netlist_names, option_value, resolve, split_path, upf_calls,
                                written_names)


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed.append(name)


def bits(module):
    """Port bit names of a netlist module, with their direction."""
    found = {}
    for port in module.ports:
        width = module.widths.get(port)
        direction = module.directions.get(port, "")
        if width is None:
            found[port] = direction
            continue
        high, low = width
        for index in range(min(high, low), max(high, low) + 1):
            found[f"{port}[{index}]"] = direction
    return found


def base(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not macro or not size:
        raise ValueError("no MACRO with a SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.split("\n"):
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[match.group(1)] = {"direction": direction.group(1).lower() if direction else "",
                                "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


def liberty_groups(path):
    """Nested groups of a Liberty file as (name, arguments, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def group(name):
        nonlocal position
        arguments = []
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position].strip('"'))
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
            return None
        if tokens[position] != "{":
            raise ValueError(f"unread group {name}")
        position += 1
        attributes, children = {}, []
        while tokens[position] != "}":
            word = tokens[position]
            if tokens[position + 1] == ":":
                attributes[word] = tokens[position + 2].strip('"')
                position += 3
                if tokens[position] == ";":
                    position += 1
            elif tokens[position + 1] == "(":
                position += 1
                child = group(word)
                if child is not None:
                    children.append(child)
            else:
                raise ValueError(f"unread statement {word} in {name}")
        position += 1
        return (name, arguments, attributes, children)

    position = 1
    return group(tokens[0])


def read_liberty(path, cell_name):
    name, arguments, attributes, children = liberty_groups(path)
    cells = [child for child in children if child[0] == "cell" and child[1] == [cell_name]]
    if name != "library" or len(cells) != 1:
        raise ValueError(f"no library with one cell {cell_name}")
    pins = {}
    supplies = set()
    for child in cells[0][3]:
        members = [child] if child[0] == "pin" else [g for g in child[3] if g[0] == "pin"] if child[0] == "bus" else []
        for pin in members:
            arcs = [g for g in pin[3] if g[0] == "timing"]
            pins[pin[1][0]] = {"direction": pin[2].get("direction", ""), "arcs": len(arcs)}
        if child[0] == "pg_pin":
            supplies.add(child[1][0])
    point = f"{attributes.get('nom_voltage', '?')} V, {attributes.get('nom_temperature', '?')} C"
    return arguments[0], point, pins, supplies


def read_spef(path):
    design = None
    names = {}
    ports = set()
    nets = 0
    section = None
    with open(path) as source:
        if not source.readline().startswith("*SPEF"):
            raise ValueError("no *SPEF header")
        for line in source:
            if re.match(r"\*[A-Z]", line):
                section = line.split()[0]
                if section == "*DESIGN":
                    design = line.split(None, 1)[1].strip().strip('"')
                nets += section == "*D_NET"
            elif section == "*NAME_MAP" and line.startswith("*") and len(line.split()) == 2:
                key, value = line.split()
                names[key] = value
            elif section == "*PORTS" and line.strip():
                port = line.split()[0]
                ports.add(names.get(port, port).replace("\\", ""))
    return design, ports, nets


def check_upf(report, path, modules, top):
    try:
        calls, unknown, tcl = upf_calls(path)
    except (tkinter.TclError, OSError) as error:
        report.check("upf", False, f"{path} does not read: {error}")
        return
    for command in sorted(set(unknown)):
        print(f"      upf: the check does not know the command {command}")
    supply_ports = {arguments[0] for command, arguments in calls if command == "create_supply_port"}
    wanted = [name for command, arguments in calls for name in written_names(tcl, command, arguments)]

    # An unescaped divider steps into a module instance, so a flattened name
    # with its dividers unescaped, or an RTL path, is not found; the hint
    # gives the name that the netlist has.
    missing = []
    for kind, name in wanted:
        if kind == "supply_port":
            found = name in supply_ports or name in modules[top].ports
        else:
            found = resolve(modules, top, kind, name)
        if not found:
            hint = netlist_names(modules, top, kind, name)
            missing.append(f"{kind} {name} is not in the netlist" + (f", which has {hint[0]}" if hint else ""))

    # existing clamps must be of the cells that their strategy allows
    cells = {}
    unlisted = []
    for command, arguments in calls:
        if command == "use_interface_cell":
            for strategy in tcl.splitlist(option_value(arguments, "-strategy") or ""):
                cells.setdefault(strategy, set()).update(tcl.splitlist(option_value(arguments, "-lib_cells") or ""))
    for command, arguments in calls:
        if command != "set_isolation" or "-instance" not in arguments:
            continue
        for pair in tcl.splitlist(option_value(arguments, "-instance")):
            instance = tcl.splitlist(pair)[0]
            parts = split_path(instance)
            if len(parts) == 1 and parts[0] in modules[top].cells and arguments[0] in cells \
                    and modules[top].cells[parts[0]] not in cells[arguments[0]]:
                unlisted.append(f"clamp {instance} is of cell {modules[top].cells[parts[0]]}, which "
                                f"use_interface_cell does not list for {arguments[0]}")

    # the strategies of existing clamps together isolate every partition output once
    coverage, strategies = isolation_problems(calls, tcl, modules, top)
    if strategies == 0:
        coverage.append("no isolation strategy lists existing clamps (-instance)")
    for problem in missing + unlisted + coverage:
        print(f"      upf: {problem}")
    isolated = f"{len(coverage)} isolation problems" if coverage else "every partition output isolated once"
    report.check("upf", not missing and not unlisted and not unknown and not coverage,
                 f"{len(wanted) - len(missing)} of {len(wanted)} names found in the netlist; {strategies} "
                 f"{'strategy' if strategies == 1 else 'strategies'} with existing clamps, {isolated}"
                 + (f", {len(unlisted)} clamps of cells not listed" if unlisted else ""))


def area_box(layout, index, boxes):
    """Box of the shapes with area of a cell and its children. Texts are left
    out, since a pin label of a kit cell can lie outside the cell's boundary."""
    if index in boxes:
        return boxes[index]
    cell = layout.cell(index)
    box = db.Box()
    for layer in layout.layer_indexes():
        for shape in cell.shapes(layer).each(db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths):
            box += shape.bbox()
    for instance in cell.each_inst():
        child = area_box(layout, instance.cell_index, boxes)
        if not child.empty():
            for trans in instance.cell_inst.each_cplx_trans():
                box += child.transformed(trans)
    boxes[index] = box
    return box


def check_gds(report, path, top, partition, size, tolerance):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        report.check("gds", False, f"{path} does not read: {error}")
        return
    tops = [cell.name for cell in layout.top_cells()]
    block = layout.cell(partition)
    merged = block is not None and block.child_cells() > 0
    report.check("gds", tops == [top] and merged, f"top cells {', '.join(tops)}; {partition} "
                 + (f"merged with {block.child_cells()} child cells" if merged else "not merged"))
    if top not in tops or size is None:
        report.check("gds_size", False, f"no top cell {top}" if top not in tops else "no abstract size to compare with")
        return
    box = area_box(layout, layout.cell(top).cell_index(), {}).to_dtype(layout.dbu)
    labels = layout.cell(top).dbbox()
    gaps = [abs(box.left), abs(box.bottom), abs(box.right - size[0]), abs(box.top - size[1])]
    report.check("gds_size", not box.empty() and max(gaps) <= tolerance,
                 f"shapes with area (boxes, polygons, paths; texts left out) span {box.left:g} {box.bottom:g} "
                 f"{box.right:g} {box.top:g} against the abstract's {size[0]:g} by {size[1]:g} (at most "
                 f"{tolerance:g} um apart); with texts {labels.left:g} {labels.bottom:g} {labels.right:g} {labels.top:g}")


def check_lef(report, path, top, ports, supplies, layer):
    try:
        macro, size, pins = read_lef(path)
    except (OSError, ValueError) as error:
        report.check("lef", False, f"{path} does not read: {error}")
        return None
    report.check("lef", macro == top, f"macro {macro}, {size[0]:g} by {size[1]:g} um, {len(pins)} pins")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}

    # names, bit counts and directions against the netlist
    problems = []
    for name in sorted(set(ports) | set(signals)):
        if name not in signals:
            problems.append(f"{name} has no pin")
        elif name not in ports:
            problems.append(f"{name} is no port of the netlist")
        elif signals[name]["direction"] != ports[name]:
            problems.append(f"{name} is {signals[name]['direction']} in the abstract, {ports[name]} in the netlist")
    for problem in problems:
        print(f"      lef_pins: {problem}")
    widths = {}
    for name in signals:
        widths[base(name)] = widths.get(base(name), 0) + 1
    buses = sum(1 for count in widths.values() if count > 1)
    report.check("lef_pins", not problems, f"{len(signals)} signal pins in {len(widths)} ports ({buses} buses) "
                 f"against {len(ports)} port bits of the netlist")

    # every signal pin inside the outline and on one of its edges
    sides = {}
    problems = []
    for name, pin in sorted(signals.items()):
        on = set()
        outside = [shape for _, shape in pin["shapes"]
                   if shape[0] < 0 or shape[1] < 0 or shape[2] > size[0] or shape[3] > size[1]]
        if outside:
            problems.append(f"{name} reaches outside the outline ({' '.join(f'{value:g}' for value in outside[0])})")
        for _, (x0, y0, x1, y1) in pin["shapes"]:
            on |= {side for side, touch in (("west", x0 <= 0), ("south", y0 <= 0), ("east", x1 >= size[0]),
                                            ("north", y1 >= size[1])) if touch}
        if not on:
            problems.append(f"{name} is on no edge")
        for side in on:
            sides.setdefault(side, []).append(name)
    for problem in problems:
        print(f"      lef_sides: {problem}")
    counts = ", ".join(f"{side} {len(sides[side])}" for side in ("west", "south", "east", "north") if side in sides)
    layers = sorted({layer for pin in signals.values() for layer, _ in pin["shapes"]})
    report.check("lef_sides", not problems, f"pins by edge: {counts}; layers {', '.join(layers)}")

    # supply pins on the top layer
    problems = []
    for supply in supplies:
        pin = pins.get(supply)
        use = "GROUND" if supply.startswith("VSS") else "POWER"
        if pin is None:
            problems.append(f"no pin {supply}")
        elif pin["use"] != use:
            problems.append(f"{supply} has USE {pin['use']}, not {use}")
        elif not pin["shapes"] or any(shape_layer != layer for shape_layer, _ in pin["shapes"]):
            problems.append(f"{supply} has shapes off {layer} or none")
    detail = ", ".join(f"{supply} {len(pins[supply]['shapes'])}" for supply in supplies if supply in pins)
    report.check("lef_supplies", not problems, "; ".join(problems) or f"shapes on {layer}: {detail}")
    return size


def check_liberty(report, path, corner, top, ports, supplies, untimed):
    name = f"liberty_{corner}"
    try:
        library, point, pins, pg_pins = read_liberty(path, top)
    except (OSError, ValueError, IndexError) as error:
        report.check(name, False, f"{path} does not read: {error}")
        return
    problems = []
    for port, direction in sorted(ports.items()):
        if port not in pins:
            problems.append(f"{port} has no pin")
        elif pins[port]["direction"] != direction:
            problems.append(f"{port} is {pins[port]['direction']}, {direction} in the netlist")
        elif pins[port]["arcs"] == 0 and port not in untimed and base(port) not in untimed:
            problems.append(f"{port} has no timing arc")
    problems += [f"{pin} is no port of the netlist" for pin in sorted(set(pins) - set(ports))]
    problems += [f"no pg_pin {supply}" for supply in supplies if supply not in pg_pins]
    problems += [f"untimed {entry} matches no port" for entry in untimed
                 if entry not in ports and not any(base(port) == entry for port in ports)]
    for problem in problems:
        print(f"      {name}: {problem}")
    arcs = sum(pin["arcs"] for pin in pins.values())
    bare = sum(1 for pin in pins.values() if pin["arcs"] == 0)
    report.check(name, not problems, f"library {library} at {point}, {len(pins)} pins, {arcs} arcs, "
                 f"{bare} pins without arcs")


def check_spef(report, path, level, ports, corner):
    name = f"spef_{level}_{corner}"
    try:
        design, spef_ports, nets = read_spef(path)
    except (OSError, ValueError, UnicodeDecodeError) as error:
        report.check(name, False, f"{path} does not read: {error}")
        return
    problems = []
    if design != level:
        problems.append(f"design {design}")
    if nets == 0:
        problems.append("no net")
    if spef_ports - set(ports):
        problems.append(f"{len(spef_ports - set(ports))} ports that the netlist lacks")
    if set(ports) - spef_ports:
        problems.append(f"{len(set(ports) - spef_ports)} ports of the netlist missing")
    report.check(name, not problems, "; ".join(problems) or f"{nets} nets, {len(spef_ports)} ports")


def check_bumps(report, path, lef, supplies, layer, pitch, pad, centres_only=False):
    try:
        lines = open(path).read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        print(f"      bumps: {path} does not read: {error}")
        report.check("bumps", False, "no bump map")
        return
    problems = []
    if lines[:1] != ["bump\tnet\tx_um\ty_um\tsources"]:
        problems.append(f"header is {lines[0]!r}" if lines else "no header")

    # rows: name, net, centre and feed points
    bumps = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 5 or not fields[0] or not fields[1]:
                raise ValueError
            feeds = []
            for entry in fields[4].split(";") if fields[4].strip() else []:
                feed_layer, feed_x, feed_y = entry.split()
                feeds.append((feed_layer, float(feed_x), float(feed_y)))
            x, y = float(fields[2]), float(fields[3])
            if not all(map(math.isfinite, [x, y] + [value for feed in feeds for value in feed[1:]])):
                raise ValueError
            bumps.append((fields[0], fields[1], x, y, feeds))
        except ValueError:
            problems.append(f"line {number} cannot be read: {line[:60]!r}" + ("..." if len(line) > 60 else ""))
    if not bumps:
        problems.append("no bump")
    names = {}
    for name, *_ in bumps:
        names[name] = names.get(name, 0) + 1
    problems += [f"bump {name} is listed {count} times" for name, count in names.items() if count > 1]
    problems += [f"{name} is on {net}, which is none of the supplies ({' '.join(supplies)})"
                 for name, net, *_ in bumps if net not in supplies]
    problems += [f"{name} lists no feed point" for name, *_, feeds in bumps if not feeds]

    # pitch between neighbours in each row and column, and between rows and columns
    tolerance = 0.0005
    for axis, other, kind in ((2, 3, "row"), (3, 2, "column")):
        groups = {}
        for bump in bumps:
            groups.setdefault(round(bump[other], 3), []).append(bump)
        for members in groups.values():
            members.sort(key=lambda bump: bump[axis])
            for first, second in zip(members, members[1:]):
                if abs(second[axis] - first[axis] - pitch) > tolerance:
                    problems.append(f"{first[0]} and {second[0]} in one {kind} are "
                                    f"{second[axis] - first[axis]:g} um apart, not {pitch:g}")
        places = sorted(groups)
        for first, second in zip(places, places[1:]):
            if abs(second - first - pitch) > tolerance:
                problems.append(f"{kind}s at {first:g} and {second:g} um are {second - first:g} um apart, "
                                f"not {pitch:g}")

    # pads inside the abstract's outline and on their nets' supply pins
    try:
        _, size, pins = read_lef(lef)
    except (OSError, ValueError) as error:
        problems.append(f"{lef} does not read: {error}")
        size, pins = None, {}
    shapes = {net: [shape for shape_layer, shape in pins[net]["shapes"] if shape_layer == layer]
              for net in supplies if net in pins}
    problems += [f"the abstract has no {net} pin" for net in supplies if size is not None and net not in pins]
    # a map kept from an earlier release (4.0 keeps 2.3's) is held by its
    # pads' centres, since its edge column's pads may reach past the outline
    for name, net, x, y, feeds in bumps:
        box = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
        corners = " ".join(f"{value:g}" for value in box)
        held = (x, y, x, y) if centres_only else box
        if size is not None and (held[0] < -tolerance or held[1] < -tolerance or held[2] > size[0] + tolerance
                                 or held[3] > size[1] + tolerance):
            problems.append(f"{'centre' if centres_only else 'pad'} of {name} ({corners}) reaches outside the outline, "
                            f"{size[0]:g} by {size[1]:g} um")
        if net not in shapes:
            continue
        if not any(x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1] for x0, y0, x1, y1 in shapes[net]):
            problems.append(f"pad of {name} ({corners}) meets no {net} shape on {layer}")
        off = [f"{feed_layer} {feed_x:g} {feed_y:g}" for feed_layer, feed_x, feed_y in feeds
               if feed_layer != layer or not any(x0 - tolerance <= feed_x <= x1 + tolerance
                                                 and y0 - tolerance <= feed_y <= y1 + tolerance
                                                 for x0, y0, x1, y1 in shapes[net])]
        if off:
            problems.append(f"{len(off)} of {len(feeds)} feed points of {name} lie on no {net} shape on {layer} "
                            f"(first {off[0]})")
    counts = {net: sum(1 for bump in bumps if bump[1] == net) for net in supplies}
    problems += [f"{net} has no bump" for net in supplies if not counts[net]]

    for problem in problems:
        print(f"      bumps: {problem}")
    report.check("bumps", not problems, f"{len(bumps)} bumps ({', '.join(f'{net} {counts[net]}' for net in supplies)}) "
                 f"with {sum(len(bump[4]) for bump in bumps)} feed points, against a {pitch:g} um pitch and "
                 f"{pad:g} um pads on {layer}"
                 + (f"; {len(problems)} {'problem' if len(problems) == 1 else 'problems'}" if problems else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--instance", required=True, help="the partition's instance in the top")
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--supplies", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--untimed", default="", help="ports that may have no timing arc, by name or bus name")
    parser.add_argument("--size-tolerance", type=float, default=0.05, help="um between the stream's box and SIZE")
    parser.add_argument("--bumps", help="bump map, a file in --dir")
    parser.add_argument("--bump-pitch", type=float, default=50.0, help="um")
    parser.add_argument("--pad-size", type=float, default=16.0, help="um, the side of a square pad")
    parser.add_argument("--pad-centres-inside", action="store_true",
                        help="hold the pads' centres, not their whole squares, inside the outline")
    args = parser.parse_args()
    corners, modes, supplies, untimed = (value.split() for value in
                                         (args.corners, args.modes, args.supplies, args.untimed))
    top, partition = args.top, args.partition

    def view(name):
        return os.path.join(args.dir, name)

    report = Report()
    expected = [f"{top}.gds", f"{top}.lef", f"{top}.v", f"{partition}.v", f"{top}.upf"]
    expected += [f"{level}_{corner}.spef" for level in (top, partition) for corner in corners]
    expected += [f"{top}_{corner}.lib" for corner in corners] + [f"{top}.{mode}.sdc" for mode in modes]
    missing = [name for name in expected if not os.path.isfile(view(name)) or os.path.getsize(view(name)) == 0]
    report.check("views", not missing, f"missing or empty: {', '.join(missing)}" if missing
                 else f"{len(expected)} views in {args.dir}")

    # netlists: the top holds the partition, whose ports its instance connects
    modules = {}
    for level in (top, partition):
        try:
            modules.update(netlist.read(view(f"{level}.v")))
        except (OSError, netlist.NetlistError) as error:
            report.check(f"netlist_{level}", False, f"{view(level + '.v')} does not read: {error}")
    if top not in modules or partition not in modules:
        report.check("netlist", False, f"no module {top} or {partition}; the checks against the netlist cannot run")
        print(f"handoff check: FAIL ({', '.join(report.failed)})")
        return 1
    ports = bits(modules[top])
    instance = modules[top].instances.get(args.instance)
    partition_ports = bits(modules[partition])
    connected = set()
    if instance is not None:
        for pin, nets in instance.items():
            width = len(nets)
            connected |= {pin} if width == 1 and pin in partition_ports else {f"{pin}[{i}]" for i in range(width)}
    problems = sorted(connected ^ set(partition_ports))
    unmatched = f", unmatched {', '.join(problems[:5])}" if problems else ""
    report.check("netlist", instance is not None and modules[top].cells[args.instance] == partition and not problems,
                 f"{top}: {len(ports)} port bits, {len(modules[top].instances)} instances; {args.instance} of "
                 f"{partition}: {len(partition_ports)} port bits{unmatched}")

    size = check_lef(report, view(f"{top}.lef"), top, ports, supplies, args.supply_layer)
    check_gds(report, view(f"{top}.gds"), top, partition, size, args.size_tolerance)
    for corner in corners:
        check_liberty(report, view(f"{top}_{corner}.lib"), corner, top, ports, supplies, untimed)
        check_spef(report, view(f"{top}_{corner}.spef"), top, ports, corner)
        check_spef(report, view(f"{partition}_{corner}.spef"), partition, partition_ports, corner)
    check_upf(report, view(f"{top}.upf"), modules, top)

    # constraints: each stands alone, and reading them is the make step's job
    for mode in modes:
        path = view(f"{top}.{mode}.sdc")
        text = open(path).read() if os.path.isfile(path) else ""
        helper = [word for word in ("at_mean_arrival", "mean_clock_arrival", "/opt/") if word in text]
        report.check(f"sdc_{mode}", "create_clock" in text and not helper,
                     f"uses {', '.join(helper)}" if helper else f"{len(text.splitlines())} lines"
                     if text else f"no {path}")

    if args.bumps:
        check_bumps(report, view(args.bumps), view(f"{top}.lef"), supplies, args.supply_layer, args.bump_pitch,
                    args.pad_size, args.pad_centres_inside)

    if report.failed:
        print(f"handoff check: FAIL ({', '.join(report.failed)})")
        return 1
    print("handoff check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
