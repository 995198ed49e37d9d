#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict

import netlist
from trace_scan_chains import KIT_SUFFIX, ChainError, Level

COLUMNS = ["group", "instance", "cell", "kind", "x_um", "y_um", "orient", "domain", "tie_low", "tie_high"]
# release 2.3's list gives each flop and multiplexer its clock, and gates and ties none
CLOCKED_COLUMNS = COLUMNS + ["clock"]
CLOCKS = {"clk", "reg_clk"}
# the register port's host side, whose reset the reg_clk spare flops take
HOST = "u_regport/u_host/"
# the reg_clk copy of the clk reset, reset by the clk domain
HOST_CLK_RESET = HOST + "u_clk_reset_sync/"
PLAN_COLUMNS = ["instance", "cell", "pin", "before", "after", "function"]
KINDS = {"tie", "gate", "flop", "mux"}
DOMAINS = {"bioko_dce": "VDD", "bioko_de": "VDD_DE"}
# the spare list has OpenDB's names, the DEF its own
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}
STANDARD_CELLS = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
BUFFER = re.compile(r"(BUF|HB|CKBUF)")
INVERTER = re.compile(r"(INV|CKINV)")
FLOP = re.compile(r"(SDF|DFF)")
CLOCK_GATE = re.compile(r"ICG")
TIE = re.compile(r"TIE")
BUS_BIT = re.compile(r"\[\d+\]$")
ROW = re.compile(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;")
WALK_LIMIT = 10000


class InputError(Exception):
    pass


def read_spares(path):
    with open(path) as source:
        lines = source.read().splitlines()
    columns = lines[0].split("\t") if lines else []
    if columns not in (COLUMNS, CLOCKED_COLUMNS):
        raise InputError(f"{path}: header is not {' '.join(COLUMNS)}, with or without clock")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns) or fields[3] not in KINDS or fields[6] not in ORIENTS:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        row = dict(zip(columns, fields))
        if "clock" in row and row["clock"] not in (CLOCKS if row["kind"] in ("flop", "mux") else {""}):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        try:
            row["x_um"], row["y_um"] = float(row["x_um"]), float(row["y_um"])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        if row["instance"] in spares:
            raise InputError(f"{path}:{number}: {row['instance']} listed twice")
        spares[row["instance"]] = row
    if not spares:
        raise InputError(f"{path}: no spare listed")
    return spares


def read_used(path):
    """Cells that a metal-only change reconnects, from its plan: each with its cell, the net of each changed pin
    before and after the change, and the functions it takes."""
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[0].split("\t") != PLAN_COLUMNS:
        raise InputError(f"{path}: header is not {' '.join(PLAN_COLUMNS)}")
    used = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(PLAN_COLUMNS) or not all(fields[index] for index in (0, 1, 2, 4, 5)):
            raise InputError(f"{path}:{number}: unparsed line: {line}")
        # the plan has OpenDB's names, which escape brackets in hierarchical names
        instance, cell, pin, before, after = (field.replace("\\", "") for field in fields[:5])
        entry = used.setdefault(instance, {"cell": cell, "pins": {}, "functions": []})
        if entry["cell"] != cell:
            raise InputError(f"{path}:{number}: {instance} listed as {entry['cell']} and as {cell}")
        if pin in entry["pins"]:
            raise InputError(f"{path}:{number}: {instance}/{pin} listed twice")
        entry["pins"][pin] = (before, after)
        # later rows of a cell often give the short form of its first row's function
        if not any(function.startswith(fields[5]) for function in entry["functions"]):
            entry["functions"].append(fields[5])
    if not used:
        raise InputError(f"{path}: no used cell listed")
    return used


def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE" and len(words) == 2 and macro is None:
                    site = words[1]
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = words[1]
                    masters[macro] = {"class": "", "size": None, "pins": {}}
                elif words[0] == "END" and len(words) == 2 and words[1] in (macro, site):
                    macro = site = None
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[macro]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and pin is None:
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                # the netlist connects a bus by its base name
                elif words[0] == "PIN" and len(words) == 2:
                    pin = BUS_BIT.sub("", words[1])
                    masters[macro]["pins"][pin] = {"direction": "INOUT", "use": "SIGNAL"}
                elif words[0] == "END" and len(words) == 2 and pin and BUS_BIT.sub("", words[1]) == pin:
                    pin = None
                elif pin and words[0] in ("DIRECTION", "USE"):
                    masters[macro]["pins"][pin][words[0].lower()] = words[1]
    for name, master in masters.items():
        if master["size"] is None:
            raise InputError(f"LEF macro {name} has no SIZE")
    return masters, sites


def parse_component(path, words):
    if len(words) < 3 or words[0] != "-":
        raise InputError(f"{path}: unparsed component: {' '.join(words)}")
    component = {"cell": words[2], "status": "UNPLACED", "at": None, "orient": None}
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise InputError(f"{path}: unparsed component: {' '.join(words)}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("PLACED", "FIXED", "COVER"):
            if words[index] != "(" or words[index + 3] != ")":
                raise InputError(f"{path}: unparsed location: {' '.join(words)}")
            component.update(status=keyword, at=(int(words[index + 1]), int(words[index + 2])), orient=words[index + 4])
            index += 5
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
            index += 1
        elif keyword == "HALO":
            index += 5 if words[index] == "SOFT" else 4
        elif keyword == "ROUTEHALO":
            index += 3
        elif keyword != "UNPLACED":
            raise InputError(f"{path}: unparsed component keyword {keyword}")
    return words[1].replace("\\", ""), component


def read_def(path):
    with open(path) as source:
        lines = source.read().splitlines()
    layout = {"design": None, "units": None, "die": None, "rows": [], "components": {}}
    number = 0
    while number < len(lines):
        words = lines[number].split()
        if words[:1] == ["DESIGN"]:
            layout["design"] = words[1]
        elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            layout["units"] = int(words[3])
        elif words[:1] == ["DIEAREA"]:
            points = [int(value) for value in re.findall(r"-?\d+", lines[number])]
            if len(points) < 4 or len(points) % 2:
                raise InputError(f"{path}:{number + 1}: unparsed line: {lines[number]}")
            layout["die"] = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
        elif words[:1] == ["ROW"]:
            match = ROW.fullmatch(lines[number].strip())
            if not match:
                raise InputError(f"{path}:{number + 1}: unparsed line: {lines[number]}")
            layout["rows"].append((match.group(1), *map(int, match.groups()[1:])))
        elif words[:1] == ["COMPONENTS"]:
            ends = (index for index in range(number + 1, len(lines)) if lines[index].split() == ["END", "COMPONENTS"])
            end = next(ends, None)
            if end is None:
                raise InputError(f"{path}: COMPONENTS has no END")
            statements = " ".join(lines[number + 1:end]).split(";")
            tail = statements.pop().strip()
            if tail:
                raise InputError(f"{path}:{end}: unparsed component: {tail}")
            for statement in statements:
                name, component = parse_component(path, statement.replace("(", " ( ").replace(")", " ) ").split())
                layout["components"][name] = component
            if len(statements) != int(words[1]) or len(layout["components"]) != len(statements):
                raise InputError(f"{path}: {len(statements)} components against the count of {words[1]}")
            number = end
        number += 1
    if None in (layout["design"], layout["units"], layout["die"]) or not layout["rows"] or not layout["components"]:
        raise InputError(f"{path}: no DESIGN, UNITS, DIEAREA, ROW or COMPONENTS")
    return layout


def box(component, master, units):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    x, y = component["at"]
    return (x / units, y / units, x / units + width, y / units + height)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def within(inner, outer):
    return inner[0] >= outer[0] and inner[1] >= outer[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def core_box(layout, sites):
    units = layout["units"]
    edges = []
    for site, x, y, columns, stack, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise InputError(f"row site {site} has no LEF SITE")
        width, height = sites[site]
        edges.append((x, y, x + (columns - 1) * step_x + width * units, y + (stack - 1) * step_y + height * units))
    return (min(e[0] for e in edges) / units, min(e[1] for e in edges) / units,
            max(e[2] for e in edges) / units, max(e[3] for e in edges) / units)


class Connections:
    def __init__(self, module, masters, blocks):
        outputs = {name: {pin for pin, info in master["pins"].items() if info["direction"] == "OUTPUT"}
                   for name, master in masters.items() if name not in blocks}
        try:
            self.level = Level(module, outputs, blocks)
        except ChainError as error:
            raise InputError(str(error))
        self.module = module
        self.loads = defaultdict(list)
        self.drivers = Counter()
        for name, pins in module.instances.items():
            master = masters[module.cells[name]]
            for pin, bits in pins.items():
                if master["pins"].get(pin, {}).get("direction") != "OUTPUT":
                    for bit in bits:
                        self.loads[self.level.resolve(bit)].append(f"{name}/{pin}")
                else:
                    self.drivers.update(self.level.resolve(bit) for bit in bits)
        for port, direction in module.directions.items():
            if direction != "input":
                for bit in netlist.expand(module, [port]):
                    self.loads[self.level.resolve(bit)].append(f"port {bit}")
            else:
                self.drivers.update(self.level.resolve(bit) for bit in netlist.expand(module, [port]))

    def net(self, inst, pin):
        bits = self.module.instances.get(inst, {}).get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.level.resolve(bits[0])

    def source(self, inst, pin):
        """The port or pin that drives a pin through buffers and inverters, and the inversions on the way."""
        net = self.net(inst, pin)
        inversions = 0
        for _ in range(WALK_LIMIT):
            if net is None:
                return f"nothing at {inst}/{pin}", None, inversions
            port = self.level.input_port(net)
            if port:
                return f"port {port}", None, inversions
            if net not in self.level.drivers:
                return f"undriven net {net}", None, inversions
            inst, pin, _ = self.level.drivers[net]
            base = KIT_SUFFIX.sub("", self.module.cells[inst])
            if not (BUFFER.match(base) or INVERTER.match(base)):
                return f"{inst}/{pin}", inst, inversions
            inversions += bool(INVERTER.match(base))
            pin = "A"
            net = self.net(inst, pin)
        raise InputError(f"no end behind net {net}")

    def clock(self, inst):
        """The port or pin that clocks a flop, through buffers, inverters and clock gates."""
        pin = "CLK"
        for _ in range(WALK_LIMIT):
            found, end, _ = self.source(inst, pin)
            if end is None or not CLOCK_GATE.match(KIT_SUFFIX.sub("", self.module.cells[end])):
                return found.removeprefix("port ")
            inst = end
        raise InputError(f"no end behind the clock of {inst}")


def trace_chains(connections):
    """Chain and position from scan_in of each flop of the level, and the chains that do not trace."""
    level = connections.level
    width = connections.module.widths.get("scan_out")
    if connections.module.directions.get("scan_out") != "output" or not width:
        return {}, {"all": "no scan_out port"}
    positions = {}
    broken = {}
    for chain in range(abs(width[0] - width[1]) + 1):
        try:
            port, block, flops, _ = level.back(f"scan_out[{chain}]")
            if block:
                port, block, before, _ = level.back(level.pin_net(block[0], "scan_in", block[1]))
                if block:
                    raise ChainError("shift path passes the partition twice")
                flops = flops + before
            if not re.fullmatch(r"scan_in\[\d+\]", port or ""):
                raise ChainError(f"starts at {port}")
        except ChainError as error:
            broken[chain] = str(error)
            continue
        for position, flop in enumerate(reversed(flops), 1):
            positions[flop] = (chain, position, len(flops))
    return positions, broken


def read_inputs(args):
    design = {"spares": read_spares(args.spares), "layout": read_def(args.def_path)}
    design["masters"], sites = read_lef(args.lef + ([args.partition_lef] if args.partition_lef else []))
    layout = design["layout"]
    level = layout["design"]
    modules = netlist.read(args.netlist)
    if level not in DOMAINS or level not in modules:
        raise InputError(f"design {level} is not a level, or not in {args.netlist}")
    module = design["module"] = modules[level]
    masters = design["masters"]
    used = list(module.cells.items()) + [(name, row["cell"]) for name, row in design["spares"].items()]
    for name, cell in used + [(name, component["cell"]) for name, component in layout["components"].items()]:
        if cell not in masters:
            raise InputError(f"cell {cell} of {name} has no LEF view")
    absent = [name for name in module.instances if name not in layout["components"]]
    if absent:
        raise InputError(f"{len(absent)} netlist instances are not in the DEF, {absent[0]} first")

    # the partition at the top, a box to keep out of and a block in the chains
    blocks = {}
    design["partition"] = None
    if level != "bioko_de":
        partition = layout["components"].get(args.partition_instance)
        if not args.partition_lef or partition is None or partition["at"] is None:
            raise InputError(f"the top needs --partition-lef and a placed {args.partition_instance}")
        design["partition"] = box(partition, masters[partition["cell"]], layout["units"])
        view = netlist.Module(partition["cell"])
        view.directions = {pin: info["direction"].lower() for pin, info in masters[partition["cell"]]["pins"].items()}
        blocks[partition["cell"]] = view
    design["blocks"] = blocks
    design["connections"] = Connections(module, masters, blocks)
    design["core"] = core_box(layout, sites)
    design["host_reset"] = None
    if any(row.get("clock") == "reg_clk" for row in design["spares"].values()):
        design["host_reset"] = host_reset(design)
    return design


def host_reset(design):
    """The source of the register port host's reset and its parity: the one end, through buffers and inverters, of
    the reset and set pins of the host's reset flops, but for the copy of the clk reset, that no tie holds."""
    connections, cells = design["connections"], design["module"].cells
    found = set()
    for name, cell in cells.items():
        if not name.startswith(HOST) or not KIT_SUFFIX.sub("", cell).startswith("DFFASR"):
            continue
        if name.startswith(HOST_CLK_RESET):
            continue
        for pin in ("RESETN", "SETN"):
            source, inst, count = connections.source(name, pin)
            if inst is None or not TIE.match(cells[inst]):
                found.add((source, count % 2))
    if len(found) != 1:
        raise InputError(f"{len(found)} resets at the reset flops of {HOST}, one expected: "
                         f"{', '.join(sorted(source for source, _ in found)) or 'none'}")
    return found.pop()


def placement_faults(name, row, design):
    component = design["layout"]["components"][name]
    cell = design["module"].cells[name]
    units = design["layout"]["units"]
    faults = []
    if component["cell"] != row["cell"] or cell != row["cell"]:
        faults.append(("resized", f"{component['cell']} in the DEF, {cell} in the netlist, {row['cell']} listed"))
    at = (round(row["x_um"] * units), round(row["y_um"] * units))
    if component["at"] != at or component["orient"] != ORIENTS[row["orient"]] or component["status"] != "FIXED":
        placed = f" at ({component['at'][0] / units}, {component['at'][1] / units}) {component['orient']}" \
            if component["at"] else ""
        faults.append(("moved", f"{component['status']}{placed}, listed FIXED at ({row['x_um']}, {row['y_um']}) "
                                f"{ORIENTS[row['orient']]}"))
    domain = DOMAINS[design["layout"]["design"]]
    if row["domain"] != domain:
        faults.append(("domain", f"listed on {row['domain']}, the level's domain is {domain}"))
    if component["at"]:
        spare = box(component, design["masters"][component["cell"]], units)
        die = tuple(value / units for value in design["layout"]["die"])
        if design["partition"] and overlaps(spare, design["partition"]):
            faults.append(("domain", f"inside the partition's box {design['partition']}"))
        if design["partition"] and not within(spare, design["core"]):
            faults.append(("domain", f"outside the core {design['core']}"))
        if not design["partition"] and not within(spare, die):
            faults.append(("domain", f"outside the die {die}"))
    return faults


def connection_faults(name, row, design, group, listed=(), used=()):
    """Faults against release 2.1's rules, on every pin of the spare that a change does not list."""
    connections = design["connections"]
    cell = design["module"].cells[name]
    pins = design["masters"][cell]["pins"]
    ties = {row["tie_low"], row["tie_high"]}
    untied = []

    def tied(pin, nets):
        if pin in listed:
            return
        net = connections.net(name, pin)
        if net not in nets:
            untied.append(f"{pin} floating" if net is None else f"{pin} on {net}, not on {' or '.join(sorted(nets))}")

    # Repair drives scan_en and the shift path through inverter pairs as well
    # as buffers, so the walks pass inverters and hold only their parity.
    def driven(pin, port, inversions):
        if pin in listed:
            return
        found, _, count = connections.source(name, pin)
        if found != f"port {port}" or count % 2 != inversions:
            untied.append(f"{pin} from {found} through {count} inverters, not {'inverted ' * inversions}{port}")

    # ties, scan enable and clock
    if row["kind"] == "tie":
        output = next(pin for pin, info in pins.items() if info["direction"] == "OUTPUT")
        tied(output, {row["tie_high"] if cell.startswith("TIEHI") else row["tie_low"]})
    elif row["kind"] == "gate":
        for pin, info in pins.items():
            if info["direction"] == "INPUT" and info["use"] == "SIGNAL":
                tied(pin, ties)
    elif row["kind"] == "mux":
        tied("A1", ties)
        driven("B2", "scan_en", 0)
        driven("A2", "scan_en", 1)
    elif cell.startswith("SDF"):
        tied("D", ties)
        driven("SE", "scan_en", 0)
    else:
        tied("SETN", {row["tie_high"]})
        if row.get("clock") != "reg_clk":
            tied("RESETN", {row["tie_high"]})
        found, inst, count = connections.source(name, "D")
        if "D" not in listed and (inst != f"{name}__scan_mux" or count % 2):
            untied.append(f"D from {found}, not from {name}__scan_mux")
    if row["kind"] == "flop" and "clock" not in row:
        driven("CLK", "clk", 0)
    faults = [("untied", problem) for problem in untied]

    # a listed clock, and the host's reset on a reg_clk flop
    if row["kind"] == "flop" and "clock" in row and "CLK" not in listed:
        found, _, count = connections.source(name, "CLK")
        if found != f"port {row['clock']}" or count % 2:
            faults.append(("clock", f"CLK from {found} through {count} inverters, not {row['clock']}"))
    if row.get("clock") == "reg_clk" and row["kind"] == "flop" and "RESETN" not in listed:
        found, _, count = connections.source(name, "RESETN")
        source, parity = design["host_reset"]
        if found != source or count % 2 != parity:
            faults.append(("reset", f"RESETN from {found} through {count} inverters, not from the register port "
                                    f"host's reset {source} through {'an odd' if parity else 'an even'} number"))

    # outputs of gates and ties
    # A gate may reach the other spares of its group, but not one that a change
    # uses; a tie may, since a used gate keeps its unlisted inputs on the ties.
    if row["kind"] in ("gate", "tie"):
        mates = group if row["kind"] == "tie" else group - set(used)
        for pin, info in pins.items():
            net = connections.net(name, pin)
            others = [load for load in connections.loads.get(net, []) if load.split("/")[0] not in mates]
            if info["direction"] == "OUTPUT" and net and others and pin not in listed:
                more = f" and {len(others) - 1} more" if len(others) > 1 else ""
                faults.append(("connected", f"{pin} on {net}, which reaches {others[0]}{more}"))

    # shift path
    if row["kind"] == "flop":
        shift = (name, "SI") if cell.startswith("SDF") else (f"{name}__scan_mux", "B1")
        found, inst, _ = connections.source(*shift)
        cells = design["module"].cells
        if not (re.fullmatch(r"port scan_in\[\d+\]", found) or inst and (
                cells[inst] in design["blocks"] or found.endswith("/QN") and FLOP.match(cells[inst]))):
            faults.append(("chain", f"{'/'.join(shift)} from {found}, not from scan_in or a flop's QN"))
        if not connections.loads.get(connections.net(name, "QN")):
            faults.append(("chain", "QN feeds nothing"))
    return faults


def free_pins(row, cell, pins):
    """Pins that release 2.1 holds on a tie or leaves open, the only ones a metal-only change may move: the tie
    nets they were on, or None for an open output."""
    ties = {row["tie_low"], row["tie_high"]}
    if row["kind"] == "gate":
        return {pin: None if info["direction"] == "OUTPUT" else ties for pin, info in pins.items()
                if info["use"] == "SIGNAL" and info["direction"] in ("INPUT", "OUTPUT")}
    if row["kind"] == "mux":
        return {"A1": ties}
    if row["kind"] == "flop" and cell.startswith("SDF"):
        return {"D": ties}
    if row["kind"] == "flop" and row.get("clock") == "reg_clk":
        return {"SETN": {row["tie_high"]}}
    if row["kind"] == "flop":
        return {"SETN": {row["tie_high"]}, "RESETN": {row["tie_high"]}}
    return {}


def listed_faults(name, entry, design, row=None):
    """Faults of one cell that a change lists: its cell, each listed pin on exactly its listed net, and for a spare
    each listed pin one that release 2.1 left free, as the plan says it was."""
    connections = design["connections"]
    cell = design["module"].cells[name]
    pins = design["masters"][cell]["pins"]
    kind = "used" if row else "changed"
    faults = []
    if entry["cell"] != cell:
        faults.append((kind, f"listed as {entry['cell']}, {cell} in the netlist"))
    free = free_pins(row, cell, pins) if row else None
    for pin, (before, after) in entry["pins"].items():
        if pin not in pins:
            faults.append((kind, f"{pin} is not a pin of {cell}"))
            continue
        net = connections.net(name, pin)
        if net != connections.level.resolve(after):
            faults.append((kind, f"{pin} {'floating' if net is None else 'on ' + net}, listed on {after}"))
        elif pins[pin]["direction"] == "OUTPUT" and connections.drivers[net] != 1:
            faults.append((kind, f"{pin} on {net}, which has {connections.drivers[net]} drivers"))
        elif pins[pin]["direction"] != "OUTPUT" and not connections.drivers[net]:
            faults.append((kind, f"{pin} on {net}, which nothing drives"))
        if free is None:
            continue
        if pin not in free:
            faults.append((kind, f"{pin} is not a pin that release 2.1 ties or leaves open"))
        elif free[pin] is None and before:
            faults.append((kind, f"{pin} listed as on {before} before the change, release 2.1 leaves it open"))
        elif free[pin] is not None and before not in free[pin]:
            faults.append((kind, f"{pin} listed as on {before or 'nothing'} before the change, "
                                 f"release 2.1 ties it to {' or '.join(sorted(free[pin]))}"))
    return faults


def describe(name, entry, design):
    """The listed connections of one cell, with the loads of each listed output."""
    connections = design["connections"]
    pins = design["masters"][design["module"].cells[name]]["pins"]
    parts = []
    for pin, (_, after) in entry["pins"].items():
        loads = connections.loads.get(connections.net(name, pin), [])
        if pins.get(pin, {}).get("direction") == "OUTPUT" and loads:
            more = f" and {len(loads) - 3} more" if len(loads) > 3 else ""
            parts.append(f"{pin} {after} to {' '.join(loads[:3])}{more}")
        else:
            parts.append(f"{pin} {after}")
    return f"{', '.join(parts)} ({'; '.join(entry['functions'])})"


def coverage(design, limit, names=None):
    """The placed standard cell farthest from every group, its distance to the nearest group, and the count of cells
    farther than the limit; with names, groups are measured on those spares alone."""
    layout, masters, spares = design["layout"], design["masters"], design["spares"]
    components = layout["components"]
    corners = defaultdict(list)
    for name, row in spares.items():
        if names is not None and name not in names:
            continue
        if name in components and components[name]["at"]:
            corners[row["group"]].append(box(components[name], masters[components[name]["cell"]], layout["units"]))
    boxes = {group: (min(b[0] for b in found), min(b[1] for b in found),
                     max(b[2] for b in found), max(b[3] for b in found)) for group, found in corners.items()}
    if not boxes:
        return None, 0, 0
    worst = None
    measured = beyond = 0
    for name, cell in design["module"].cells.items():
        component = components[name]
        if name in spares or component["status"] not in ("PLACED", "FIXED"):
            continue
        if masters[cell]["class"] not in STANDARD_CELLS:
            continue
        x0, y0, x1, y1 = box(component, masters[cell], layout["units"])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        measured += 1
        nearest = min((max(b[0] - x, 0, x - b[2]) + max(b[1] - y, 0, y - b[3]), group) for group, b in boxes.items())
        beyond += nearest[0] > limit
        if worst is None or nearest[0] > worst[0]:
            worst = (nearest[0], name, x, y, nearest[1])
    return worst, measured, beyond


def kind_coverage(design, kinds, used):
    """For each cell kind, the largest distance from a placed standard cell to the nearest unused spare of the kind,
    that cell, the same distance to every spare of the kind, and the counts of spares left and used."""
    layout, masters, spares = design["layout"], design["masters"], design["spares"]
    components = layout["components"]
    boxes = {kind: ([], []) for kind in kinds}
    for name, row in spares.items():
        if row["cell"] in boxes and row["kind"] != "mux" and components.get(name, {}).get("at"):
            boxes[row["cell"]][name in used].append(box(components[name], masters[row["cell"]], layout["units"]))
    worst = {kind: [-1.0, None, 0.0] for kind in kinds}
    for name, cell in design["module"].cells.items():
        component = components[name]
        if name in spares or component["status"] not in ("PLACED", "FIXED"):
            continue
        if masters[cell]["class"] not in STANDARD_CELLS:
            continue
        x0, y0, x1, y1 = box(component, masters[cell], layout["units"])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        for kind, (left, taken) in boxes.items():
            near_left = min((max(b[0] - x, 0, x - b[2]) + max(b[1] - y, 0, y - b[3]) for b in left), default=math.inf)
            near = min((max(b[0] - x, 0, x - b[2]) + max(b[1] - y, 0, y - b[3]) for b in taken), default=math.inf)
            found = worst[kind]
            if near_left > found[0]:
                found[0], found[1] = near_left, name
            found[2] = max(found[2], min(near, near_left))
    return {kind: (*worst[kind], len(boxes[kind][0]), len(boxes[kind][1])) for kind in kinds}


def check(args):
    used = read_used(args.used) if args.used else {}
    design = read_inputs(args)
    positions, broken = trace_chains(design["connections"])
    level = design["layout"]["design"]
    domain = DOMAINS[level]
    module, spares = design["module"], design["spares"]
    groups = defaultdict(set)
    for name, row in spares.items():
        groups[row["group"]].add(name)
    for chain, reason in broken.items():
        print(f"chain {chain}: does not trace, {reason}")
    clocked = all("clock" in row for row in spares.values())
    chain_clocks = defaultdict(set)
    if clocked:
        for flop, (chain, _, _) in positions.items():
            if flop not in spares:
                chain_clocks[chain].add(design["connections"].clock(flop))

    # each spare
    faults = []
    for name, row in spares.items():
        found = [where for where, table in (("DEF", design["layout"]["components"]), ("netlist", module.instances))
                 if name not in table]
        if found:
            spare_faults = [("missing", f"not in the {' or the '.join(found)}")]
        else:
            entry = used.get(name)
            spare_faults = placement_faults(name, row, design)
            spare_faults += connection_faults(name, row, design, groups[row["group"]], entry["pins"] if entry else (),
                                              used)
            if entry:
                print(f"used  {name} {row['cell']} in group {row['group']}: {describe(name, entry, design)}")
                spare_faults += listed_faults(name, entry, design, row)
        if row["kind"] == "flop" and not found:
            if name in positions:
                chain, position, length = positions[name]
                print(f"flop  {name}: chain {chain}, position {position} of {length}")
                clocks = chain_clocks[chain]
                if clocked and clocks != {row["clock"]}:
                    spare_faults.append(("chain", f"on chain {chain}, whose registers are on "
                                                  f"{' and '.join(sorted(clocks)) or 'no clock'}, not {row['clock']}"))
            else:
                reason = f", and chains {', '.join(map(str, broken))} do not trace" if broken else ""
                spare_faults.append(("chain", f"on no chain from scan_in to scan_out{reason}"))
        for kind, detail in spare_faults:
            print(f"FAIL  {name}: {kind}: {detail}")
        faults.extend(kind for kind, _ in spare_faults)

    # cells outside the spares that the change reconnects
    for name, entry in used.items():
        if name in spares:
            continue
        if name in module.instances:
            print(f"cell  {name} {entry['cell']}, not a spare: {describe(name, entry, design)}")
            cell_faults = listed_faults(name, entry, design)
        else:
            cell_faults = [("changed", "not in the netlist")]
        for kind, detail in cell_faults:
            print(f"FAIL  {name}: {kind}: {detail}")
        faults.extend(kind for kind, _ in cell_faults)

    # counts, share and coverage
    present = [name for name in spares if name in module.instances]
    share = 100.0 * len(present) / len(module.instances)
    print(f"level {level}, domain {domain}: {len(groups)} groups, "
          f"{len(present)} of {len(spares)} listed spares in the netlist")
    print("spares by cell: " + ", ".join(f"{cell} {count}" for cell, count in sorted(Counter(
        module.cells[name] for name in present).items())))
    print(f"share: {len(present)} of {len(module.instances)} netlist cells, {share:.2f}% "
          f"(at least {args.min_share_pct}%)")
    if share < args.min_share_pct:
        faults.append("share")
        print(f"FAIL  share: {share:.2f}% is below {args.min_share_pct}%")
    summary = f"{level} {domain}, {len(groups)} groups, {len(present)} spares, share {share:.2f}%"
    if clocked and level != "bioko_de":
        summary += reg_clk_counts(args, design, positions, faults)
    worst, measured, beyond = coverage(design, args.max_distance_um)
    if worst is None:
        faults.append("distance")
        print("FAIL  distance: no placed standard cell or no group to measure")
    else:
        distance, name, x, y, group = worst
        print(f"largest distance: {distance:.2f} um from {name} at ({x:.2f}, {y:.2f}) to group {group}, "
              f"over {measured} placed cells (at most {args.max_distance_um} um)")
        summary += f", largest distance {distance:.2f} um"
        if distance > args.max_distance_um:
            faults.append("distance")
            print(f"FAIL  distance: {distance:.2f} um is above {args.max_distance_um} um, at {beyond} placed cells")
    if args.used:
        summary += used_counts(args, design, used, faults)

    if faults:
        counts = ", ".join(f"{kind} {count}" for kind, count in sorted(Counter(faults).items()))
        print(f"spares: FAIL {summary}, faults: {counts}")
        return 1
    if args.list_out:
        write_list(args.list_out, level, spares, positions, used if args.used else None, clocked)
    print(f"spares: PASS {summary}")
    return 0


def reg_clk_counts(args, design, positions, faults):
    """The reg_clk spare flops at the top: their count, which must reach the minimum, and the largest and mean
    distance from a register on reg_clk to the nearest of them; the summary's part."""
    layout, masters, spares, module = design["layout"], design["masters"], design["spares"], design["module"]
    components = layout["components"]
    flops = sorted(name for name, row in spares.items() if row["kind"] == "flop" and row["clock"] == "reg_clk")
    present = [name for name in flops if name in module.instances and components.get(name, {}).get("at")]
    chained = [name for name in present if name in positions]
    print(f"reg_clk spare flops: {len(present)} of {len(flops)} listed in the layout, {len(chained)} on a chain, "
          f"in groups {', '.join(spares[name]['group'] for name in flops) or 'none'} (at least {args.min_reg_clk_flops})")
    if len(present) < args.min_reg_clk_flops:
        faults.append("reg_clk")
        print(f"FAIL  reg_clk: {len(present)} reg_clk spare flops in the layout, {args.min_reg_clk_flops} at least")
    summary = f", {len(present)} reg_clk flops"

    # coverage of the registers on reg_clk, a figure only
    boxes = [box(components[name], masters[components[name]["cell"]], layout["units"]) for name in present]
    if not boxes:
        faults.append("reg_clk")
        print("FAIL  reg_clk: no reg_clk spare flop placed to measure coverage from")
        return summary
    distances = []
    for name, cell in module.cells.items():
        if name in spares or not FLOP.match(KIT_SUFFIX.sub("", cell)) or not components[name]["at"]:
            continue
        if design["connections"].clock(name) != "reg_clk":
            continue
        x0, y0, x1, y1 = box(components[name], masters[cell], layout["units"])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances.append((min((max(b[0] - x, 0, x - b[2]) + max(b[1] - y, 0, y - b[3]), spare)
                              for b, spare in zip(boxes, present)), name, x, y))
    if not distances:
        faults.append("reg_clk")
        print("FAIL  reg_clk: no register on reg_clk to measure coverage to")
        return summary
    (distance, spare), name, x, y = max(distances)
    mean = sum(entry[0][0] for entry in distances) / len(distances)
    print(f"reg_clk coverage: largest distance {distance:.2f} um from {name} at ({x:.2f}, {y:.2f}) to {spare}, "
          f"mean {mean:.2f} um, over {len(distances)} registers on reg_clk")
    return summary + f", reg_clk distance {distance:.2f} um"


def used_counts(args, design, used, faults):
    """Counts of the spares used and left, and the coverage of the groups and kinds left; the summary's part."""
    spares = design["spares"]
    taken = [name for name in used if name in spares]
    left = {name for name in spares if name not in used}
    groups_used = {spares[name]["group"] for name in taken}
    groups_left = {spares[name]["group"] for name in left if spares[name]["kind"] in ("gate", "flop")}
    print(f"used: {len(taken)} of {len(spares)} spares ({100.0 * len(taken) / len(spares):.2f}%) in "
          f"{len(groups_used)} groups, {len(left)} left in {len(groups_left)} groups with an unused gate or flop; "
          f"other cells reconnected: {len(used) - len(taken)}")
    print("used by cell: " + ", ".join(f"{cell} {count}" for cell, count in sorted(Counter(
        spares[name]["cell"] for name in taken).items())))
    summary = f", {len(taken)} used, {len(left)} left"

    # groups left, on their unused spares
    names = {name for name in left if spares[name]["group"] in groups_left}
    worst, measured, beyond = coverage(design, args.max_distance_um, names)
    if worst is None:
        faults.append("distance")
        print("FAIL  distance: no placed standard cell or no group left to measure")
        return summary
    distance, name, x, y, group = worst
    print(f"largest distance to the groups left: {distance:.2f} um from {name} at ({x:.2f}, {y:.2f}) to group "
          f"{group}, over {measured} placed cells (at most {args.max_distance_um} um)")
    summary += f", largest distance to the groups left {distance:.2f} um"
    if distance > args.max_distance_um:
        faults.append("distance")
        print(f"FAIL  distance: {distance:.2f} um to the groups left is above {args.max_distance_um} um, "
              f"at {beyond} placed cells")

    # each kind that the change took, reported only
    kinds = {spares[name]["cell"] for name in taken if spares[name]["kind"] in ("gate", "flop")}
    for kind, (distance, name, every, count_left, count_used) in sorted(kind_coverage(design, kinds, used).items()):
        nearest = f"largest distance to one left {distance:.2f} um from {name}" if count_left else "none left"
        print(f"kind  {kind}: {count_left} left, {count_used} used, {nearest}, to any {every:.2f} um")
    return summary


def write_list(path, level, spares, positions, used=None, clocked=False):
    """The hand-off spare list: every spare as the layout holds it, flops with their chain and position, with the
    clock where the spare list gives it, and with a change's plan the function that each used spare takes."""
    with open(path, "w") as out:
        out.write("level\tinstance\tcell\tkind\tx_um\ty_um\torient\tdomain\ttie_low\ttie_high\tchain\tposition"
                  + ("\tclock" if clocked else "") + ("\tused\n" if used is not None else "\n"))
        for name, row in sorted(spares.items(), key=lambda item: (item[1]["group"], item[0])):
            chain, position = (positions[name][:2] if name in positions else ("", ""))
            clock = f"\t{row['clock']}" if clocked else ""
            function = "" if used is None else "\t" + "; ".join(used[name]["functions"] if name in used else [])
            out.write(f"{level}\t{name}\t{row['cell']}\t{row['kind']}\t{row['x_um']:.3f}\t{row['y_um']:.3f}\t"
                      f"{row['orient']}\t{row['domain']}\t{row['tie_low']}\t{row['tie_high']}\t{chain}\t{position}"
                      f"{clock}{function}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spares", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--partition-lef", help="the partition's abstract, at the top")
    parser.add_argument("--partition-instance", default="u_de")
    parser.add_argument("--min-share-pct", type=float, default=1.0)
    parser.add_argument("--max-distance-um", type=float, default=20.0)
    parser.add_argument("--min-reg-clk-flops", type=int, default=2,
                        help="reg_clk spare flops that the top needs, where the spare list gives clocks")
    parser.add_argument("--list-out", help="the hand-off spare list, written when the check passes")
    parser.add_argument("--used", help="the plan of a metal-only change: the cells it reconnects, by pin")
    args = parser.parse_args()
    try:
        return check(args)
    except (OSError, ValueError, IndexError, netlist.NetlistError, ChainError, InputError) as error:
        print(f"spares: FAIL, cannot read the inputs: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
