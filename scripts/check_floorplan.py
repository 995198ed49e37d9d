#!/usr/bin/env python3
"""Hold the placed design of both levels and the flow's settings to the floorplan and scan targets.

Reads the placed DEF of the top and of the partition, the LEF views, the
synthesized areas, the flow's chain reports, the top's bump table and the
flow's Tcl settings. The 1.4:1 outline of releases 1.0 to 2.3 and the square
outline of release 3.0 each have their own floorplan rules, and so has the
row of four 256x256 macros of release 4.0 in release 2.3's outline.
Prints one line per check and exits 1 if any fails; a file that is missing or
a line that cannot be read fails too.
"""
import argparse
import glob
import json
import re
import sys

ASPECT = 1.4
UTILIZATION = 0.53
# the core is snapped up to whole sites and rows, which can only lower the
# utilization of the synthesized contents, by well under a point at this size
UTILIZATION_SNAP = 0.01
# scan flops, taps, port buffers and repair add to the synthesized area
# before the clock tree; more than 8 points leaves the tree and hold repair
# too little room
PLACED_GROWTH = 0.08
ASPECT_TOLERANCE = 0.01
# the specification asks for chains of about 800 flops; 5% over is taken as about
CHAIN_LIMIT = 800
CHAIN_ALLOWANCE = 1.05
TOP_SIGNAL_LAYER = 7
CHANNEL_TOLERANCE = 0.5
PAIRS = [("u_ref_even0", "u_ref_even1"), ("u_ref_odd0", "u_ref_odd1"),
         ("u_tgt_even0", "u_tgt_even1"), ("u_tgt_odd0", "u_tgt_odd1")]
INDEX_MEMORIES = ["u_index/u_bucket0/u_macro", "u_index/u_bucket1/u_macro", "u_index/u_descriptor/u_macro"]

# square outline
SQUARE_DIE = (196.56, 196.29)
SQUARE_ASPECT = 1.0
DIE_TOLERANCE = 0.001
SQUARE_PARTITION_HEIGHT = 176.31
SQUARE_PARTITION_WIDTH = (128.0, 150.0)
SQUARE_ROWS = [("reference", [("u_ref_even0", "u_ref_even1"), ("u_ref_odd0", "u_ref_odd1")]),
               ("target", [("u_tgt_even0", "u_tgt_even1"), ("u_tgt_odd0", "u_tgt_odd1")])]
ROW_TOLERANCE = 0.1
NORTH_PIN_SPAN = 75.0
CLOCK_ROW_MARGIN = 3.0
INGEST_FLOOR = 60.0
SOUTH_WEST_CEILING = 45.0

PAD_SIZE = 16.0
SUPPLY_BUMPS = 4

# release 4.0: two pairs of 256x256 in one row, each mirrored round its own
# channel, and a cell column between the pairs or west of both
WIDE_MASTER = "fakeram7_256x256"
WIDE_PAIRS = [("reference", ("u_ref0", "u_ref1")), ("target", ("u_tgt0", "u_tgt1"))]
WIDE_CHANNEL_RANGE = (12.0, 20.0)
# the column is what the two pairs leave of the partition's width, at least
# the column of the widest channel
WIDE_COLUMN_FLOOR = 16.0
# the macros' origins are on the M4 pitch, so a pair can stand up to a pitch
# off the edge it is placed against
WIDE_EDGE_TOLERANCE = 0.05


class Failure(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if words[0] == "MACRO" and len(words) == 2 and not line[0].isspace():
                    master = {"name": words[1], "pins": {}, "pin_x": {}, "class": "", "subclass": "", "size": None}
                    masters[words[1]] = master
                elif master is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == master["name"]:
                    master = None
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = words[1]
                    master["subclass"] = words[2] if len(words) > 2 and words[2] != ";" else ""
                elif words[0] == "SIZE":
                    master["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    master["pins"][pin] = "INOUT"
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "DIRECTION" and pin is not None:
                    master["pins"][pin] = words[1]
                elif words[0] == "RECT" and pin is not None and pin not in master["pin_x"]:
                    master["pin_x"][pin] = (float(words[1]), float(words[3]))
    for name, master in masters.items():
        if master["size"] is None:
            raise Failure(f"LEF: macro {name} has no SIZE")
    return masters


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise Failure(f"DEF: no {section} section")
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_pins(path, text, scale):
    pins = {}
    for statement in statements(text, "PINS"):
        match = re.match(r"- (\S+) \+ NET (\S+)", statement)
        if not match:
            raise Failure(f"{path}: unread pin: {statement[:80]}")
        use = re.search(r"\+ USE (\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
        if not layer or not place:
            raise Failure(f"{path}: pin {match.group(1)} is not placed")
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        pins[unescape(match.group(1))] = {
            "net": unescape(match.group(2)), "layer": layer.group(1),
            "direction": direction.group(1) if direction else "INOUT",
            "x": int(place.group(1)) / scale, "y": int(place.group(2)) / scale}
    return pins


def read_def_pins(path):
    """The die and the signal pins of a DEF, whose components are not read."""
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    return {"path": path, "die": [int(value) / scale for value in die.groups()], "pins": read_pins(path, text, scale)}


def read_def(path, masters):
    with open(path) as source:
        text = source.read()
    design = {"path": path}
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Failure(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    components = {}
    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(.*)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: unread component: {statement[:80]}")
        name, master, rest = unescape(match.group(1)), match.group(2), match.group(3)
        if master not in masters:
            raise Failure(f"{path}: {name} is a {master}, which no LEF holds")
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", rest)
        components[name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": [abs(int(value)) / scale for value in halo.groups()] if halo else None,
        }
    design["components"] = components

    design["pins"] = read_pins(path, text, scale)

    nets = {}
    wiring_layers = set()
    for statement in statements(text, "NETS"):
        match = re.match(r"- (\S+)(.*)$", statement, re.S)
        if not match:
            raise Failure(f"{path}: unread net: {statement[:80]}")
        # connections come before the first option; routed points such as ( * 44325 ) follow it
        connections = match.group(2).split(" + ", 1)[0]
        terminals = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)
                     if not re.match(r"-?\d", inst)]
        nets[unescape(match.group(1))] = terminals
        wiring_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", match.group(2)))
    design["nets"] = nets
    design["wiring_layers"] = wiring_layers

    net_of = {}
    for net, terminals in nets.items():
        for terminal in terminals:
            net_of[terminal] = net
    design["net_of"] = net_of
    return design


def box(design, name, masters):
    component = design["components"][name]
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as source:
            for line in source:
                match = re.match(r"\s*set (\w+) (-?[\d.]+)\s*$", line)
                if match:
                    settings[match.group(1)] = float(match.group(2))
    return settings


class Report:
    def __init__(self):
        self.failed = []

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failed.append(name)


def is_block(masters, component):
    return masters[component["master"]]["class"] == "BLOCK"


def check_outline(report, top, partition, masters, settings, synth, outline):
    x0, y0, x1, y1 = top["die"]
    width, height = x1 - x0, y1 - y0
    aspect = width / height
    if outline == "square":
        # the flow's aspect setting belongs to the 1.4:1 outline; the square die is held to its two sides
        report.check("aspect", abs(aspect / SQUARE_ASPECT - 1) <= ASPECT_TOLERANCE
                     and abs(width - SQUARE_DIE[0]) <= DIE_TOLERANCE and abs(height - SQUARE_DIE[1]) <= DIE_TOLERANCE,
                     f"die {width:.3f} x {height:.3f} um, {aspect:.4f}:1 (target {SQUARE_DIE[0]} x {SQUARE_DIE[1]} um "
                     f"within {DIE_TOLERANCE * 1000:.0f} nm, {SQUARE_ASPECT}:1 within {ASPECT_TOLERANCE:.0%})")
    else:
        report.check("aspect", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE and settings.get("aspect") == ASPECT,
                     f"core {width:.3f} x {height:.3f} um, {aspect:.3f}:1 (target {ASPECT}:1 within {ASPECT_TOLERANCE:.0%}, flow setting {settings.get('aspect')})")

    contents = sum(level["cell_area_um2"] + level["macro_area_um2"] for level in synth)
    synthesized = contents / (width * height)
    report.check("utilization", UTILIZATION - UTILIZATION_SNAP <= synthesized <= UTILIZATION and settings.get("utilization") == UTILIZATION,
                 f"{synthesized:.1%} of the core from the synthesized cells and macros of both levels "
                 f"(target {UTILIZATION:.0%}, down to {UTILIZATION_SNAP:.0%} lower from snapping; flow setting {settings.get('utilization')})")

    placed_area = 0.0
    for design in (top, partition):
        for component in design["components"].values():
            if is_block(masters, component) and component["master"] == "bioko_de":
                continue
            # filler of a routed layout is no content
            if masters[component["master"]]["subclass"] == "SPACER":
                continue
            size = masters[component["master"]]["size"]
            placed_area += size[0] * size[1]
    placed = placed_area / (width * height)
    report.check("placed_utilization", placed <= UTILIZATION + PLACED_GROWTH,
                 f"{placed:.1%} of the core with scan, taps and repair of both levels (at most {UTILIZATION + PLACED_GROWTH:.0%})")

    de_box = box(top, "u_de", masters)
    corner = abs(de_box[1] - y0) < 1e-3 and abs(de_box[2] - x1) < 1e-3
    if outline == "square":
        de_width, de_height = de_box[2] - de_box[0], de_box[3] - de_box[1]
        low, high = SQUARE_PARTITION_WIDTH
        report.check("partition_region", corner and abs(de_height - SQUARE_PARTITION_HEIGHT) <= DIE_TOLERANCE
                     and low <= de_width <= high,
                     f"u_de at ({de_box[0]:.3f}, {de_box[1]:.3f})-({de_box[2]:.3f}, {de_box[3]:.3f}) um, "
                     f"{de_width:.3f} x {de_height:.3f} um, {'on the south edge and flush east' if corner else 'off the south-east corner'} "
                     f"(target {SQUARE_PARTITION_HEIGHT} um tall, {low:.0f} to {high:.0f} um wide)")
    else:
        report.check("partition_region", corner,
                     f"u_de at ({de_box[0]:.3f}, {de_box[1]:.3f})-({de_box[2]:.3f}, {de_box[3]:.3f}) um, on the south edge and flush east")


def check_halos(report, design, masters, halo_setting, label):
    faults = []
    macros = [name for name, component in design["components"].items() if is_block(masters, component)]
    keepouts = {}
    for name in macros:
        halo = design["components"][name]["halo"]
        if halo is None or min(halo) < halo_setting - 1e-6:
            faults.append(f"{name} has halo {halo}, under {halo_setting} um")
            continue
        left, bottom, right, top = box(design, name, masters)
        keepouts[name] = (left - halo[0], bottom - halo[1], right + halo[2], top + halo[3])
    intruders = 0
    for name, component in design["components"].items():
        if is_block(masters, component) or component["x"] is None:
            continue
        cell = box(design, name, masters)
        for macro, keepout in keepouts.items():
            if overlap(cell, keepout):
                intruders += 1
                if intruders <= 3:
                    faults.append(f"{name} inside the keep-out of {macro}")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if first in keepouts and second in keepouts and overlap(box(design, first, masters), keepouts[second]):
                faults.append(f"{first} inside the keep-out of {second}")
    report.check(f"{label}_keepouts", not faults,
                 "; ".join(faults) if faults else f"{len(macros)} macros with halos of {halo_setting} um or more, no cell inside them")


def pin_edge(design, name):
    x0, y0, x1, y1 = design["die"]
    pin = design["pins"][name]
    distances = {"west": pin["x"] - x0, "east": x1 - pin["x"], "south": pin["y"] - y0, "north": y1 - pin["y"]}
    edge = min(distances, key=distances.get)
    return edge if distances[edge] < 1.0 else "inside"


def top_pin_rules(outline, top, de_box, north_band):
    x0, y0, x1, y1 = top["die"]
    middle = (x0 + x1) / 2
    sketch = ("sketch", r"sk_", lambda edge, pin: edge == "north" and pin["x"] < middle,
              f"north edge west of the middle (x < {middle:.1f})")
    if outline == "square":
        return [
            ("ingest", r"in_", lambda edge, pin: edge == "west" and pin["y"] >= INGEST_FLOOR,
             f"west edge above the south-west group (y >= {INGEST_FLOOR:.1f})"),
            ("records", r"rec_", lambda edge, pin: edge == "east" and pin["y"] >= north_band,
             f"east edge in the north band (y >= {north_band:.1f})"),
            sketch,
            ("south_west", r"(reg_|pm_|clk$|rst_n$)",
             lambda edge, pin: (edge == "west" and pin["y"] < SOUTH_WEST_CEILING) or (edge == "south" and pin["x"] < de_box[0]),
             f"south-west corner (west edge below y = {SOUTH_WEST_CEILING:.1f} or south edge west of x = {de_box[0]:.1f})"),
            ("scan", r"scan_", lambda edge, pin: edge == "south" and pin["x"] < de_box[0],
             f"south edge west of the partition (x < {de_box[0]:.1f})"),
        ]
    return [
        ("ingest", r"in_", lambda edge, pin: edge == "west" and pin["y"] >= north_band,
         f"west edge in the north band (y >= {north_band:.1f})"),
        ("records", r"rec_", lambda edge, pin: edge == "east" and pin["y"] >= north_band,
         f"east edge above the partition (y >= {north_band:.1f})"),
        sketch,
        ("south_west", r"(reg_|pm_|clk$|rst_n$)",
         lambda edge, pin: (edge == "west" and pin["y"] <= de_box[3]) or (edge == "south" and pin["x"] <= de_box[0]),
         f"south-west corner (west edge below y = {de_box[3]:.1f} or south edge west of x = {de_box[0]:.1f})"),
        ("scan", r"scan_", lambda edge, pin: edge == "south" and pin["x"] < middle,
         f"south edge west of the middle (x < {middle:.1f})"),
    ]


def check_top_pins(report, top, masters, outline):
    de_box = box(top, "u_de", masters)
    halo = top["components"]["u_de"]["halo"] or [0, 0, 0, 0]
    north_band = de_box[3] + halo[3]
    rules = top_pin_rules(outline, top, de_box, north_band)
    placed = set()
    for label, pattern, rule, where in rules:
        names = [name for name in top["pins"] if re.match(pattern, name)]
        wrong = [name for name in names if not rule(pin_edge(top, name), top["pins"][name])]
        placed.update(names)
        report.check(f"pins_{label}", names and not wrong,
                     f"{len(names)} pins on the {where}" if names and not wrong
                     else f"{len(wrong)} of {len(names)} pins elsewhere, such as {wrong[:3]}")
    others = sorted(set(top["pins"]) - placed)
    report.check("pins_assigned", not others, "every port has a side" if not others else f"ports with no rule: {others[:5]}")


def check_partition_pins(report, partition, masters, settings, outline, wide=None):
    if outline == "square":
        check_square_partition_pins(report, partition, masters)
        return
    wrong = [name for name in partition["pins"] if pin_edge(partition, name) not in ("north", "west")]
    moved = []
    if wide is not None:
        moved = pins_moved(partition, wide["reference"])
    report.check("partition_pins", bool(partition["pins"]) and not wrong and not moved,
                 "; ".join(([f"{len(wrong)} pins elsewhere, such as {wrong[:3]}"] if wrong else []) + moved[:4])
                 if wrong or moved else
                 f"{len(partition['pins'])} pins on the north and west edges"
                 + (f", each on the layer and at the place of {wide['reference']['path']}" if wide is not None else ""))
    macro_top = max(box(partition, name, masters)[3] for name, component in partition["components"].items()
                    if is_block(masters, component))
    clock = partition["pins"].get("clk")
    report.check("partition_clock_pin", clock is not None and pin_edge(partition, "clk") == "west" and clock["y"] > macro_top,
                 f"clk on the {pin_edge(partition, 'clk') if clock else 'missing'} edge at y = {clock['y'] if clock else 0:.3f}, "
                 f"above the macro row (top at {macro_top:.3f})")


def pins_moved(partition, reference):
    """Pins whose name, layer or place differ from the reference layout's, as release 4.0 keeps release 2.3's."""
    faults = []
    if partition["die"] != reference["die"]:
        faults.append(f"die {partition['die']} differs from the reference's {reference['die']}")
    for name in sorted(set(reference["pins"]) - set(partition["pins"])):
        faults.append(f"{name} missing")
    for name in sorted(set(partition["pins"]) - set(reference["pins"])):
        faults.append(f"{name} not in the reference")
    for name in sorted(set(partition["pins"]) & set(reference["pins"])):
        pin, old = partition["pins"][name], reference["pins"][name]
        if pin["layer"] != old["layer"] or abs(pin["x"] - old["x"]) > 1e-6 or abs(pin["y"] - old["y"]) > 1e-6:
            faults.append(f"{name} on {pin['layer']} at ({pin['x']:.3f}, {pin['y']:.3f}), "
                          f"the reference's on {old['layer']} at ({old['x']:.3f}, {old['y']:.3f})")
    return faults


def check_square_partition_pins(report, partition, masters):
    x0, y0, x1, y1 = partition["die"]
    north = 0
    wrong = []
    for name, pin in partition["pins"].items():
        edge = pin_edge(partition, name)
        if re.match(r"(rec_|side_done)", name):
            north += 1
            placed = edge == "north" and pin["x"] - x0 < NORTH_PIN_SPAN
        else:
            placed = edge == "west"
        if not placed:
            wrong.append(f"{name} ({edge} edge at {pin['x']:.3f}, {pin['y']:.3f})")
    west = len(partition["pins"]) - north
    report.check("partition_pins", bool(north and west) and not wrong,
                 f"{north} rec_ and side_done pins on the north edge west of x = {NORTH_PIN_SPAN:.1f}, "
                 f"{west} pins on the west edge" if not wrong
                 else f"{len(wrong)} pins off their edge, such as {'; '.join(wrong[:3])}")

    banks = find_banks(partition)
    rows = []
    for label, pairs in SQUARE_ROWS:
        names = [name for pair in pairs for name in pair]
        if not all(name in banks for name in names):
            report.check("partition_clock_pin", False, f"the {label} row's banks are not all found")
            return
        rows.append([box(partition, banks[name], masters) for name in names])
    lower_top = max(item[3] for item in rows[0])
    upper_bottom = min(item[1] for item in rows[1])
    clock = partition["pins"].get("clk")
    edge = pin_edge(partition, "clk") if clock else "missing"
    report.check("partition_clock_pin", clock is not None and edge == "west"
                 and lower_top - CLOCK_ROW_MARGIN <= clock["y"] <= upper_bottom + CLOCK_ROW_MARGIN,
                 f"clk on the {edge} edge at y = {clock['y'] if clock else 0:.3f}, between the bank rows "
                 f"({lower_top:.3f} to {upper_bottom:.3f}, within {CLOCK_ROW_MARGIN:.1f} um)")


def find_banks(partition):
    banks = {}
    for name in partition["components"]:
        match = re.search(r"/(u_(?:ref|tgt)_(?:even|odd)[01])/u_macro$", name)
        if match:
            banks[match.group(1)] = name
    return banks


def check_pair_row(partition, masters, settings, banks, pairs, faults):
    """Pairs west to east, each facing its channel; returns the boxes of the banks found."""
    boxes = []
    previous_east = None
    for ping, pong in pairs:
        if ping not in banks or pong not in banks:
            faults.append(f"pair {ping}/{pong} not found")
            continue
        west, east = box(partition, banks[ping], masters), box(partition, banks[pong], masters)
        channel = east[0] - west[2]
        if pin_side(partition, banks[ping], masters) != "east" or pin_side(partition, banks[pong], masters) != "west":
            faults.append(f"{ping} pins {pin_side(partition, banks[ping], masters)}, {pong} pins "
                          f"{pin_side(partition, banks[pong], masters)}: they do not face their channel")
        if abs(channel - settings["pin_channel"]) > CHANNEL_TOLERANCE:
            faults.append(f"channel of {ping}/{pong} is {channel:.3f} um, not {settings['pin_channel']}")
        if previous_east is not None and west[0] < previous_east:
            faults.append(f"{ping} is not east of the pair before it")
        previous_east = east[2]
        boxes += [west, east]
    return boxes


def pin_side(partition, name, masters):
    """The edge of a bank that holds its pins, from its orientation."""
    component = partition["components"][name]
    master = masters[component["master"]]
    width = master["size"][0]
    left_pins = sum(1 for span in master["pin_x"].values() if span[0] < width / 2)
    native = "west" if left_pins > len(master["pin_x"]) / 2 else "east"
    mirrored = component["orient"] in ("FN", "S")
    return {"west": "east", "east": "west"}[native] if mirrored else native


def check_pairs(report, partition, masters, settings, outline, wide=None):
    if wide is not None:
        check_wide_row(report, partition, masters, settings, wide)
        return
    if outline == "square":
        check_bank_rows(report, partition, masters, settings)
        return
    faults = []
    check_pair_row(partition, masters, settings, find_banks(partition), PAIRS, faults)
    report.check("macro_orientation", not faults,
                 "; ".join(faults) if faults else "four bank pairs west to east, pin edges facing channels of "
                 f"{settings['pin_channel']} um")


def check_wide_row(report, partition, masters, settings, wide):
    """Release 4.0: the pairs' mirroring and channels, then the row, its order and the column."""
    x0, y0, x1, y1 = partition["die"]
    halo = settings["macro_halo"]
    macros = {name: component for name, component in partition["components"].items() if is_block(masters, component)}
    found = {}
    for name, component in macros.items():
        match = re.search(r"/(u_(?:ref|tgt)[01])/u_macro$", name)
        if match and component["master"] == WIDE_MASTER:
            found[match.group(1)] = name
    others = sorted(name for name in macros if name not in found.values())

    faults = []
    low, high = WIDE_CHANNEL_RANGE
    if not low <= wide["channel"] <= high:
        faults.append(f"the chosen channel of {wide['channel']} um lies outside {low:.0f} to {high:.0f} um")
    boxes = {}
    for label, (side0, side1) in WIDE_PAIRS:
        if side0 not in found or side1 not in found:
            faults.append(f"the {label} pair {side0}/{side1} is not found as two {WIDE_MASTER}")
            continue
        west, east = box(partition, found[side0], masters), box(partition, found[side1], masters)
        boxes[label] = (west, east)
        if west[0] >= east[0]:
            faults.append(f"{side0} (side 0) stands east of {side1}, not mirrored west of it")
            continue
        sides = (pin_side(partition, found[side0], masters), pin_side(partition, found[side1], masters))
        if sides != ("east", "west"):
            faults.append(f"{side0} pins {sides[0]}, {side1} pins {sides[1]}: they do not face the {label} channel")
        channel = east[0] - west[2]
        if abs(channel - wide["channel"]) > CHANNEL_TOLERANCE:
            faults.append(f"the {label} channel is {channel:.3f} um, not {wide['channel']}")
    report.check("macro_orientation", not faults,
                 "; ".join(faults) if faults else
                 "reference and target pairs each with side 0 mirrored west of side 1, pin edges facing channels of "
                 + " and ".join(f"{east[0] - west[2]:.3f}" for west, east in boxes.values()) + " um")

    faults = []
    if others or len(found) != 4:
        faults.append(f"the partition holds {len(found)} {WIDE_MASTER} of the four and other macros {others[:3]}")
    placed = [item for pair in boxes.values() for item in pair]
    if placed:
        if max(item[1] for item in placed) - min(item[1] for item in placed) > ROW_TOLERANCE:
            faults.append("the macros do not stand in one row")
        south = min(item[1] for item in placed) - halo
        if abs(south - y0) > ROW_TOLERANCE:
            faults.append(f"the row starts at y {south:.3f} with its halo, not at the partition's south edge ({y0:.3f})")
    column = None
    if len(boxes) == 2:
        reference, target = boxes["reference"], boxes["target"]
        reference_west = min(item[0] for item in reference) - halo
        reference_east = max(item[2] for item in reference) + halo
        target_west = min(item[0] for item in target) - halo
        target_east = max(item[2] for item in target) + halo
        if reference_east > target_west + 1e-6:
            faults.append("the reference pair does not stand west of the target pair")
        if not 0 <= x1 - target_east <= WIDE_EDGE_TOLERANCE:
            faults.append(f"the target pair ends at x {target_east:.3f} with its halo, not at the partition's east edge ({x1:.3f})")
        if wide["column"] == "middle":
            column = (reference_east, target_west)
            if not 0 <= reference_west - x0 <= WIDE_EDGE_TOLERANCE:
                faults.append(f"the reference pair starts at x {reference_west:.3f} with its halo, "
                              f"not at the partition's west edge ({x0:.3f})")
        else:
            column = (x0, reference_west)
            if not 0 <= target_west - reference_east <= WIDE_EDGE_TOLERANCE:
                faults.append(f"the pairs stand {target_west - reference_east:.3f} um apart halo to halo, "
                              "not side by side with the column west of them")
        if column[1] - column[0] < WIDE_COLUMN_FLOOR:
            faults.append(f"the {wide['column']} column is {column[1] - column[0]:.3f} um wide, "
                          f"under {WIDE_COLUMN_FLOOR:.0f} um")
    report.check("macro_row", not faults,
                 "; ".join(faults) if faults else
                 f"four {WIDE_MASTER} in one row on the partition's south edge, reference pair west of the target pair "
                 f"against the east edge, the {wide['column']} column from x {column[0]:.3f} to {column[1]:.3f} um "
                 f"({column[1] - column[0]:.3f} um)")


def check_bank_rows(report, partition, masters, settings):
    x0, y0, x1, y1 = partition["die"]
    halo = settings["macro_halo"]
    banks = find_banks(partition)
    faults = []
    rows = []
    for label, pairs in SQUARE_ROWS:
        boxes = check_pair_row(partition, masters, settings, banks, pairs, faults)
        if len(boxes) != 2 * len(pairs):
            continue
        rows.append(boxes)
        if max(item[1] for item in boxes) - min(item[1] for item in boxes) > ROW_TOLERANCE:
            faults.append(f"the {label} banks do not stand in one row")
        east = max(item[2] for item in boxes) + halo
        if abs(east - x1) > ROW_TOLERANCE:
            faults.append(f"the {label} row ends at x {east:.3f} with its halo, not at the partition's east edge ({x1:.3f})")
    gap = None
    if len(rows) == 2:
        lower, upper = rows
        south = min(item[1] for item in lower) - halo
        if abs(south - y0) > ROW_TOLERANCE:
            faults.append(f"the reference row starts at y {south:.3f} with its halo, not at the partition's south edge ({y0:.3f})")
        # rows 4 um apart halo to halo: the two halos meet, with no cell band between the rows
        gap = min(item[1] for item in upper) - max(item[3] for item in lower)
        if abs(gap - 2 * halo) > ROW_TOLERANCE:
            faults.append(f"the target row is {gap:.3f} um above the reference row, not {2 * halo:.1f} um (halo to halo)")
    report.check("macro_orientation", not faults,
                 "; ".join(faults) if faults else
                 f"reference pairs in the south row and target pairs {gap:.3f} um above them, halo to halo, "
                 f"both rows against the east edge and the lower one on the south edge, "
                 f"pin edges facing channels of {settings['pin_channel']} um")


def check_index_memories(report, top, partition, masters, settings, outline):
    if outline == "square":
        check_west_index_memories(report, top, partition, masters, settings)
        return
    de_box = box(top, "u_de", masters)
    pairing = [partition["pins"][name]["x"] + de_box[0] for name in partition["pins"] if name.startswith("pr_")]
    if not pairing:
        report.check("index_memories", False, "the partition has no pr_ pins")
        return
    low, high = min(pairing), max(pairing)
    faults = []
    boxes = []
    for name in INDEX_MEMORIES:
        if name not in top["components"]:
            faults.append(f"{name} missing")
            continue
        boxes.append(box(top, name, masters))
        if boxes[-1][1] < de_box[3]:
            faults.append(f"{name} is not in the north band")
    if boxes:
        row_centre = (min(item[0] for item in boxes) + max(item[2] for item in boxes)) / 2
        if not low <= row_centre <= high:
            faults.append(f"the memories' row is centred at x {row_centre:.1f}, not over the pairing pins ({low:.1f} to {high:.1f})")
    report.check("index_memories", not faults,
                 "; ".join(faults) if faults else
                 f"three index SRAMs in the north band, their row centred over the pairing pins ({low:.1f} to {high:.1f} um)")


def check_west_index_memories(report, top, partition, masters, settings):
    de_box = box(top, "u_de", masters)
    # the pairing pins: the pair descriptors and the pairing records
    pairing = [pin["y"] + de_box[1] for name, pin in partition["pins"].items() if name.startswith(("pair_", "pr_"))]
    if not pairing:
        report.check("index_memories", False, "the partition has no pair_ or pr_ pins")
        return
    low, high = min(pairing), max(pairing)
    faults = []
    for name in INDEX_MEMORIES:
        if name not in top["components"]:
            faults.append(f"{name} missing")
            continue
        left, bottom, right, upper = box(top, name, masters)
        if right + settings["macro_halo"] > de_box[0] + 1e-6:
            faults.append(f"{name} reaches x {right + settings['macro_halo']:.3f} with its halo, "
                          f"past the partition's west edge ({de_box[0]:.3f})")
        if bottom > high or upper < low:
            faults.append(f"{name} spans y {bottom:.3f} to {upper:.3f}, beside none of the pairing pins")
    report.check("index_memories", not faults,
                 "; ".join(faults) + f" (pair_ and pr_ pins at y {low:.3f} to {high:.3f} um)" if faults else
                 f"three index SRAMs in the west strip, each beside the pairing pins (y {low:.1f} to {high:.1f} um)")


def read_bumps(path):
    bumps = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["bump", "net", "x_um", "y_um", "sources"]:
            raise Failure(f"{path}: unread header {header}")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if (len(fields) != 5 or not fields[0] or not fields[1]
                    or not all(re.fullmatch(r"-?\d+(\.\d*)?", value) for value in fields[2:4])
                    or not re.fullmatch(r"(M\d+ -?[\d.]+ -?[\d.]+(; M\d+ -?[\d.]+ -?[\d.]+)*)?", fields[4])):
                raise Failure(f"{path}: unread line {line.strip()[:80]}")
            bumps.append({"name": fields[0], "net": fields[1], "x": float(fields[2]), "y": float(fields[3])})
    return bumps


def check_bumps(report, top, masters, bumps):
    x0, y0, x1, y1 = top["die"]
    de_box = box(top, "u_de", masters)
    half = PAD_SIZE / 2
    faults = []
    counts = {}
    over = 0
    for bump in bumps:
        pad = (bump["x"] - half, bump["y"] - half, bump["x"] + half, bump["y"] + half)
        counts[bump["net"]] = counts.get(bump["net"], 0) + 1
        where = f"{bump['name']} at ({bump['x']:.3f}, {bump['y']:.3f})"
        if pad[0] < x0 - 1e-6 or pad[1] < y0 - 1e-6 or pad[2] > x1 + 1e-6 or pad[3] > y1 + 1e-6:
            faults.append(f"{where}: its pad leaves the die")
            # the domain is judged on the part of the pad over the die
            pad = (max(pad[0], x0), max(pad[1], y0), min(pad[2], x1), min(pad[3], y1))
        inside = (pad[0] >= de_box[0] - 1e-6 and pad[1] >= de_box[1] - 1e-6
                  and pad[2] <= de_box[2] + 1e-6 and pad[3] <= de_box[3] + 1e-6)
        if inside:
            over += 1
            if bump["net"] not in ("VDD_DE", "VSS"):
                faults.append(f"{where}: {bump['net']} over the partition")
        elif overlap(pad, de_box):
            faults.append(f"{where}: its pad straddles the partition's edge")
        elif bump["net"] not in ("VDD", "VSS"):
            faults.append(f"{where}: {bump['net']} outside the partition")
    for net in ("VDD", "VDD_DE"):
        if counts.get(net, 0) < SUPPLY_BUMPS:
            faults.append(f"{counts.get(net, 0)} {net} bumps, under {SUPPLY_BUMPS}")
    report.check("bumps", not faults,
                 "; ".join(faults[:5]) + (f"; and {len(faults) - 5} more" if len(faults) > 5 else "") if faults else
                 f"{len(bumps)} pads of {PAD_SIZE:.0f} um in the die, {over} wholly over the partition on VDD_DE or VSS "
                 f"and {len(bumps) - over} wholly outside on VDD or VSS, "
                 f"{counts['VDD']} VDD and {counts['VDD_DE']} VDD_DE bumps (at least {SUPPLY_BUMPS} each)")


SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")


def driver(design, masters, net):
    for inst, pin in design["nets"].get(net, []):
        if inst == "PIN":
            if design["pins"].get(pin, {}).get("direction") == "INPUT":
                return inst, pin
            continue
        component = design["components"][inst]
        if masters[component["master"]]["pins"].get(pin) == "OUTPUT":
            return inst, pin
    return None


def clock_source(design, masters, inst):
    """Follow a register's clock back through buffers and clock gates to a port or a block pin."""
    net = design["net_of"].get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        source = driver(design, masters, net)
        if source is None:
            return None
        cell, pin = source
        if cell == "PIN":
            return pin
        master = design["components"][cell]["master"]
        if master.startswith("ICG"):
            net = design["net_of"].get((cell, "CLK"))
        elif re.match(r"^(BUF|INV|HB|CKINV)", master):
            net = design["net_of"].get((cell, "A"))
        else:
            return f"{cell}/{pin}"
    return None


def next_in_chain(design, masters, net, end_port):
    """The register whose shift input the net feeds, or the scan output it reaches."""
    seen = set()
    frontier = [net]
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        for inst, pin in design["nets"].get(current, []):
            if inst == "PIN":
                if pin == end_port:
                    return ("end", pin)
                continue
            master = design["components"][inst]["master"]
            if pin == "SI" and master.startswith("SDF"):
                return ("flop", inst)
            if pin == "B1" and inst.endswith("__scan_mux"):
                return ("flop", inst[:-len("__scan_mux")])
            if master == "bioko_de" and pin.startswith("scan_in"):
                return ("block", f"{inst}/{pin}")
            if re.match(r"^(BUF|HB|INV|CKINV)", master) and pin == "A":
                output = design["net_of"].get((inst, "Y"))
                if output:
                    frontier.append(output)
            if inst.startswith("scan_out_gate_") and pin == "A":
                output = design["net_of"].get((inst, "Y"))
                if output:
                    frontier.append(output)
    return None


def trace_chains(design, masters, ports):
    chains = {}
    for index in ports:
        start = design["pins"].get(f"scan_in[{index}]")
        if start is None:
            raise Failure(f"{design['path']}: no port scan_in[{index}]")
        net = start["net"]
        flops = []
        for _ in range(100000):
            step = next_in_chain(design, masters, net, f"scan_out[{index}]")
            if step is None:
                raise Failure(f"{design['path']}: chain {index} breaks after {len(flops)} flops")
            kind, name = step
            if kind != "flop":
                chains[index] = (flops, kind, name)
                break
            flops.append(name)
            net = design["net_of"].get((name, "QN"))
            if net is None:
                raise Failure(f"{design['path']}: {name} drives no net from QN")
        else:
            raise Failure(f"{design['path']}: chain {index} does not end")
    return chains


def read_chain_report(path):
    rows = {}
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != ["chain", "flops", "clock", "first", "last"]:
            raise Failure(f"{path}: unread header {header}")
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit():
                raise Failure(f"{path}: unread line {line.strip()}")
            rows[int(fields[0])] = {"flops": int(fields[1]), "clock": fields[2],
                                    "first": unescape(fields[3]), "last": unescape(fields[4])}
    return rows


def check_chains(report, design, masters, chain_report, label, domain_chains, through_block=()):
    flops_total = sum(1 for component in design["components"].values() if SEQUENTIAL.match(component["master"]))
    chains = trace_chains(design, masters, domain_chains)
    faults = []
    limit = int(CHAIN_LIMIT * CHAIN_ALLOWANCE)
    chained = 0
    lengths = []
    for index, (flops, kind, end) in sorted(chains.items()):
        chained += len(flops)
        lengths.append(len(flops))
        if kind != "end":
            faults.append(f"chain {index} ends at {end}, not at scan_out[{index}]")
        clocks = {clock_source(design, masters, flop) for flop in flops}
        if len(clocks) != 1 or None in clocks:
            faults.append(f"chain {index} has clocks {sorted(str(clock) for clock in clocks)}")
        if len(flops) > limit:
            faults.append(f"chain {index} holds {len(flops)} flops, over {limit}")
        row = chain_report.get(index)
        if row is None or row["flops"] != len(flops) or (flops and (row["first"] != flops[0] or row["last"] != flops[-1])):
            faults.append(f"chain {index} differs from the flow's chain report")
        elif clocks != {row["clock"]}:
            faults.append(f"chain {index} is on {clocks}, the flow's report says {row['clock']}")
    if chained != flops_total:
        faults.append(f"{flops_total - chained} of {flops_total} flops on no chain")
    report.check(f"{label}_chains", not faults,
                 "; ".join(faults[:6]) if faults else
                 f"{len(chains)} chains of {min(lengths)} to {max(lengths)} flops, one clock each, all {flops_total} flops, as the flow reports")

    for index in through_block:
        step = next_in_chain(design, masters, design["pins"][f"scan_in[{index}]"]["net"], f"scan_out[{index}]")
        report.check(f"{label}_chain_{index}", step is not None and step[0] == "block",
                     f"scan_in[{index}] enters {step[1] if step else 'nothing'}")


def check_layers(report, top, partition, flow_files):
    def level(layer):
        match = re.match(r"M(\d+)$", layer)
        return int(match.group(1)) if match else 0

    faults = []
    for design in (top, partition):
        for name, pin in design["pins"].items():
            if level(pin["layer"]) > TOP_SIGNAL_LAYER:
                faults.append(f"{design['path']}: pin {name} on {pin['layer']}")
        for layer in design["wiring_layers"]:
            if level(layer) > TOP_SIGNAL_LAYER:
                faults.append(f"{design['path']}: signal wiring on {layer}")
    settings = 0
    for path in flow_files:
        with open(path) as source:
            for number, line in enumerate(source, 1):
                code = line.split("#", 1)[0]
                for option, value in re.findall(r"(-signal|-hor_layers|-ver_layers|-layer|-max_routing_layer)\s+(\S+)", code):
                    if "pdn" in path or "add_pdn" in code or "set_layer_rc" in code or "set_wire_rc" in code:
                        continue
                    settings += 1
                    for layer in re.findall(r"M\d+", value):
                        if level(layer) > TOP_SIGNAL_LAYER:
                            faults.append(f"{path}:{number}: {option} {value}")
    if not any(re.search(r"set_routing_layers\s.*-signal", open(path).read()) for path in flow_files):
        faults.append("the flow sets no signal layers")
    report.check("signal_layers", not faults,
                 "; ".join(faults[:5]) if faults else f"pins, wiring and {settings} signal layer settings of the flow on M{TOP_SIGNAL_LAYER} or below")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--synth-json", action="append", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--partition-chains", required=True)
    parser.add_argument("--scan-top", type=int, required=True, help="clk chains of the top; the reg_clk chain follows")
    parser.add_argument("--scan-de", type=int, required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--outline", choices=("1.4", "square"), default="1.4")
    parser.add_argument("--bumps", help="the top's bump table; the square outline needs it")
    parser.add_argument("--banks", choices=("narrow", "wide"), default="narrow",
                        help="wide: release 4.0's row of four 256x256 macros")
    parser.add_argument("--wide-channel", type=float, help="the pair channel of release 4.0, um")
    parser.add_argument("--wide-column", choices=("middle", "west"), help="the cell column of release 4.0")
    parser.add_argument("--pin-reference", help="the partition DEF whose pins release 4.0 keeps (release 2.3's)")
    args = parser.parse_args()
    if args.banks == "wide" and (args.wide_channel is None or args.wide_column is None or args.pin_reference is None
                                 or args.outline != "1.4"):
        parser.error("--banks wide needs --wide-channel, --wide-column and --pin-reference, in the 1.4:1 outline")

    report = Report()
    try:
        masters = read_lef(args.lef)
        top = read_def(args.top_def, masters)
        partition = read_def(args.partition_def, masters)
        synth = [json.load(open(path)) for path in args.synth_json]
        flow_files = sorted(glob.glob(f"{args.flow}/**/*.tcl", recursive=True))
        settings = read_settings([f"{args.flow}/common/outline.tcl"])
        needed = ("utilization", "macro_halo", "pin_channel") if args.outline == "square" else \
            ("utilization", "aspect", "macro_halo", "pin_channel")
        for name in needed:
            if name not in settings:
                raise Failure(f"the flow sets no {name}")

        wide = None
        if args.banks == "wide":
            wide = {"channel": args.wide_channel, "column": args.wide_column,
                    "reference": read_def_pins(args.pin_reference)}

        check_outline(report, top, partition, masters, settings, synth, args.outline)
        check_halos(report, top, masters, settings["macro_halo"], "top")
        check_halos(report, partition, masters, settings["macro_halo"], "partition")
        check_top_pins(report, top, masters, args.outline)
        check_partition_pins(report, partition, masters, settings, args.outline, wide)
        check_pairs(report, partition, masters, settings, args.outline, wide)
        check_index_memories(report, top, partition, masters, settings, args.outline)
        check_chains(report, top, masters, read_chain_report(args.top_chains), "top", range(args.scan_top + 1),
                     through_block=range(args.scan_top + 1, args.scan_top + 1 + args.scan_de))
        check_chains(report, partition, masters, read_chain_report(args.partition_chains), "partition", range(args.scan_de))
        check_layers(report, top, partition, flow_files)

        if args.bumps:
            check_bumps(report, top, masters, read_bumps(args.bumps))
        elif args.outline == "square":
            report.check("bumps", False, "no bump table given (--bumps), which the square outline needs")
    except (Failure, OSError, KeyError, ValueError) as error:
        report.check("inputs", False, f"{type(error).__name__}: {error}")

    if report.failed:
        print(f"floorplan check: FAIL ({', '.join(report.failed)})")
        return 1
    print("floorplan check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
