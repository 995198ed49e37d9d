#!/usr/bin/env python3
import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

SHOWN = 5
BUMP_HEADER = ["bump", "net", "x_um", "y_um", "sources"]
SUPPLY_USES = ("POWER", "GROUND")


class Unparsed(Exception):
    pass


def plural(number, noun):
    return f"{number} {noun}{'' if number == 1 else 's'}"


def um(value):
    text = format(value.normalize(), "f")
    return "0" if text == "-0" else text


def numbers(words, where, line):
    try:
        values = tuple(Decimal(word) for word in words)
    except InvalidOperation:
        raise Unparsed(f"{where}: unparsed line: {line}")
    if not all(value.is_finite() for value in values):
        raise Unparsed(f"{where}: unparsed line: {line}")
    return values


def statement(words, where, line, size=None):
    """The words of a statement that ends in ';', less its keyword and the ';'."""
    if words[-1] != ";" or (size is not None and len(words) != size + 2):
        raise Unparsed(f"{where}: unparsed line: {line}")
    return words[1:-1]


def shape(words, layer, where, line):
    values = statement(words, where, line)
    mask = ()
    if values[:1] == ["MASK"]:
        if len(values) < 2:
            raise Unparsed(f"{where}: unparsed line: {line}")
        mask, values = ("MASK", values[1]), values[2:]
    points = numbers(values, where, line)
    if layer is None:
        raise Unparsed(f"{where}: a shape before any LAYER: {line}")
    if words[0] == "RECT":
        if len(points) != 4:
            raise Unparsed(f"{where}: unparsed line: {line}")
        x0, y0, x1, y1 = points
        points = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    elif len(points) < 6 or len(points) % 2:
        raise Unparsed(f"{where}: unparsed line: {line}")
    return (layer, words[0], mask, points)


def read_lef(path):
    macros = []
    state = "library"
    macro = pin = pin_name = port = layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line[:-1].split() + [";"] if line.endswith(";") else line.split()
            where = f"{path}:{number}"
            keyword = words[0]

            if state == "library":
                if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                    statement(words, where, line, 1)
                elif words == ["UNITS"]:
                    state = "units"
                elif keyword == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "class": "", "foreign": "", "origin": (Decimal(0), Decimal(0)),
                             "size": None, "symmetry": "", "site": "", "pins": {}}
                    macros.append(macro)
                    state = "macro"
                elif words == ["END", "LIBRARY"]:
                    state = "end"
                else:
                    raise Unparsed(f"{where}: unparsed line: {line}")

            elif state == "units":
                if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                    numbers(statement(words, where, line, 2)[1:], where, line)
                elif words == ["END", "UNITS"]:
                    state = "library"
                else:
                    raise Unparsed(f"{where}: unparsed line: {line}")

            elif state == "macro":
                if keyword in ("CLASS", "SYMMETRY", "SITE"):
                    macro[keyword.lower()] = " ".join(statement(words, where, line))
                elif keyword == "FOREIGN":
                    values = statement(words, where, line)
                    if len(values) not in (1, 3, 4):
                        raise Unparsed(f"{where}: unparsed line: {line}")
                    numbers(values[1:3], where, line)
                    macro["foreign"] = " ".join(values)
                elif keyword == "ORIGIN":
                    macro["origin"] = numbers(statement(words, where, line, 2), where, line)
                elif keyword == "SIZE":
                    values = statement(words, where, line, 3)
                    if values[1] != "BY":
                        raise Unparsed(f"{where}: unparsed line: {line}")
                    macro["size"] = numbers(values[0::2], where, line)
                elif keyword == "PIN" and len(words) == 2:
                    if words[1] in macro["pins"]:
                        raise Unparsed(f"{where}: pin {words[1]} a second time")
                    pin_name = words[1]
                    pin = {"direction": "", "use": "", "shape": "", "ports": []}
                    macro["pins"][pin_name] = pin
                    state = "pin"
                elif words == ["OBS"]:
                    state = "obs"
                elif words == ["END", macro["name"]]:
                    if macro["size"] is None:
                        raise Unparsed(f"{where}: macro {macro['name']} has no SIZE")
                    state = "library"
                else:
                    raise Unparsed(f"{where}: unparsed line: {line}")

            elif state == "pin":
                if keyword in ("DIRECTION", "USE", "SHAPE"):
                    pin[keyword.lower()] = " ".join(statement(words, where, line))
                elif words == ["PORT"]:
                    port = []
                    pin["ports"].append(port)
                    layer = None
                    state = "port"
                elif words == ["END", pin_name]:
                    state = "macro"
                else:
                    raise Unparsed(f"{where}: unparsed line: {line}")

            elif state == "port":
                if keyword == "LAYER":
                    layer = " ".join(statement(words, where, line))
                elif keyword in ("RECT", "POLYGON"):
                    port.append(shape(words, layer, where, line))
                elif words == ["END"]:
                    state = "pin"
                else:
                    raise Unparsed(f"{where}: unparsed line: {line}")

            # obstructions are not compared, since the inside may change
            elif state == "obs":
                if words == ["END"]:
                    state = "macro"

            else:
                raise Unparsed(f"{where}: unparsed line after END LIBRARY: {line}")

    if state not in ("library", "end"):
        raise Unparsed(f"{path}: ends before its {state} section is closed")
    if len(macros) != 1:
        raise Unparsed(f"{path}: {len(macros)} macros, where the abstract has one")
    return macros[0]


def read_bumps(path):
    bumps = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines[0].split("\t") != BUMP_HEADER:
        raise Unparsed(f"{path}:1: header is not {' '.join(BUMP_HEADER)}: {lines[0]}")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        where = f"{path}:{number}"
        fields = line.split("\t")
        if len(fields) != len(BUMP_HEADER) or not re.fullmatch(r"\w+", fields[0]) or not re.fullmatch(r"\w+", fields[1]):
            raise Unparsed(f"{where}: unparsed line: {line}")
        name, net = fields[0], fields[1]
        if name in bumps:
            raise Unparsed(f"{where}: bump {name} a second time")
        position = numbers(fields[2:4], where, line)
        points = []
        for point in fields[4].split(";"):
            words = point.split()
            if len(words) != 3:
                raise Unparsed(f"{where}: unparsed feed point '{point.strip()}' in: {line}")
            points.append((words[0],) + numbers(words[1:], where, line))
        bumps[name] = {"net": net, "position": position, "points": points}
    return bumps


def shape_text(item):
    layer, kind, mask, points = item
    words = [value if isinstance(value, str) else um(value) for value in points]
    return f"{layer} {kind.lower()}{' mask ' + mask[1] if mask else ''} {' '.join(words)}"


def layers(ports):
    return sorted({item[0] for port in ports for item in port})


def compare_ports(name, reference, new):
    """The first difference of a pin's geometry, or None."""
    if reference == new:
        return None
    if len(reference) != len(new):
        return f"{name}: {len(new)} ports, reference {len(reference)}"
    if layers(reference) != layers(new):
        return f"{name}: layers {' '.join(layers(new))}, reference {' '.join(layers(reference))}"
    for index, (reference_port, new_port) in enumerate(zip(reference, new), 1):
        if len(reference_port) != len(new_port):
            return f"{name}: {len(new_port)} shapes in port {index}, reference {len(reference_port)}"
        if sorted(reference_port) == sorted(new_port):
            return f"{name}: the shapes of port {index} in another order"
        for reference_shape, new_shape in zip(reference_port, new_port):
            if reference_shape != new_shape:
                return f"{name}: {shape_text(new_shape)}, reference {shape_text(reference_shape)}"
    return f"{name}: ports differ"


def compare_order(kind, reference, new):
    differences = [f"{name} missing" for name in reference if name not in new]
    differences += [f"{name} is not in the reference" for name in new if name not in reference]
    reference_common = [name for name in reference if name in new]
    new_common = [name for name in new if name in reference]
    for place, (reference_name, new_name) in enumerate(zip(reference_common, new_common), 1):
        if reference_name != new_name:
            differences.append(f"order differs at {kind} {place}: {new_name}, reference {reference_name}")
            break
    return differences, reference_common


def outline_text(macro):
    width, height = macro["size"]
    return f"{um(width)} x {um(height)} at {' '.join(um(value) for value in macro['origin'])}"


def compare_outline(reference, new):
    differences = []
    if reference["size"] != new["size"]:
        differences.append(f"size {' x '.join(um(value) for value in new['size'])}, "
                           f"reference {' x '.join(um(value) for value in reference['size'])}")
    if reference["origin"] != new["origin"]:
        differences.append(f"origin {' '.join(um(value) for value in new['origin'])}, "
                           f"reference {' '.join(um(value) for value in reference['origin'])}")
    for field in ("name", "class", "foreign", "symmetry", "site"):
        if reference[field] != new[field]:
            differences.append(f"macro {field} '{new[field]}', reference '{reference[field]}'")
    return differences


def on_edge(item, size):
    """A rectangle that touches the outline, where a wire from outside meets the pin."""
    _, kind, _, points = item
    if kind != "RECT":
        return True
    x0, y0, x1, y1 = points
    return x0 <= 0 or y0 <= 0 or x1 >= size[0] or y1 >= size[1]


def edge_face(item, size):
    """A shape that meets the outline as the outside sees it: layer, side and
    its span along that side. How deep it reaches in is the level's wire."""
    layer, kind, mask, points = item
    if kind != "RECT":
        return item, None
    x0, y0, x1, y1 = points
    for side, touches, span, depth in (("west", x0 <= 0, (y0, y1), x1), ("east", x1 >= size[0], (y0, y1), size[0] - x0),
                                       ("south", y0 <= 0, (x0, x1), y1), ("north", y1 >= size[1], (x0, x1), size[1] - y0)):
        if touches:
            return (layer, "RECT", mask, (side,) + span), depth
    return item, None


def split_ports(ports, size):
    edge = [[edge_face(item, size)[0] for item in port if on_edge(item, size)] for port in ports]
    inside = [[item for item in port if not on_edge(item, size)] + [edge_face(item, size)[1] for item in port if on_edge(item, size)]
              for port in ports]
    return edge, inside


def compare_pins(reference, new, reference_size, new_size, interior):
    """Signal pins are held equal where they meet the outline. The abstract
    also folds the level's own wire end at a pin into the pin; those shapes
    lie inside the outline, follow the routing and are only counted."""
    differences, common = compare_order("pin", list(reference), list(new))
    for name in common:
        for field in ("direction", "use", "shape"):
            if reference[name][field] != new[name][field]:
                differences.append(f"{name}: {field} {new[name][field] or 'none'}, reference {reference[name][field] or 'none'}")
        if reference[name]["use"] in SUPPLY_USES:
            continue
        reference_edge, reference_inside = split_ports(reference[name]["ports"], reference_size)
        new_edge, new_inside = split_ports(new[name]["ports"], new_size)
        if not any(reference_edge):
            differences.append(f"{name}: no shape of the reference meets the outline")
            continue
        geometry = compare_ports(name, reference_edge, new_edge)
        if geometry:
            differences.append(geometry)
        elif reference_inside != new_inside:
            shapes = [sum(1 for port in side for item in port if isinstance(item, tuple)) for side in (new_inside, reference_inside)]
            interior.append(f"{name}: {shapes[0]} shapes inside the outline or depths at the edge differ, reference {shapes[1]} shapes")
    return differences


def supplies(pins):
    return {name: pin for name, pin in pins.items() if pin["use"] in SUPPLY_USES}


def compare_supplies(reference, new):
    differences = [f"{name} missing" for name in reference if name not in new]
    differences += [f"{name} is not in the reference" for name in new if name not in reference]
    for name in reference:
        if name in new:
            geometry = compare_ports(name, reference[name]["ports"], new[name]["ports"])
            if geometry:
                differences.append(geometry)
    return differences


def point_text(point):
    return f"{point[0]} {um(point[1])} {um(point[2])}"


def compare_bumps(reference, new):
    differences, common = compare_order("bump", list(reference), list(new))
    for name in common:
        old, bump = reference[name], new[name]
        if old["net"] != bump["net"]:
            differences.append(f"{name}: net {bump['net']}, reference {old['net']}")
        if old["position"] != bump["position"]:
            differences.append(f"{name}: at {' '.join(um(value) for value in bump['position'])}, "
                               f"reference {' '.join(um(value) for value in old['position'])}")
        if old["points"] != bump["points"]:
            if len(old["points"]) != len(bump["points"]):
                differences.append(f"{name}: {len(bump['points'])} feed points under the pad, reference {len(old['points'])}")
            else:
                new_point, old_point = next(pair for pair in zip(bump["points"], old["points"]) if pair[0] != pair[1])
                differences.append(f"{name}: feed point {point_text(new_point)}, reference {point_text(old_point)}")
    return differences


def interior_count(view):
    return sum(1 for pin in view["pins"].values() if pin["use"] not in SUPPLY_USES
               for port in pin["ports"] for item in port if not on_edge(item, view["size"]))


def shape_count(pins):
    return sum(len(port) for pin in pins.values() for port in pin["ports"])


def main():
    parser = argparse.ArgumentParser(description="Compare a top abstract and bump map with a reference release's, "
                                                 "and fail on any difference in outline, pins, supply pins or bumps.")
    parser.add_argument("--reference-lef", required=True)
    parser.add_argument("--reference-bumps", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--bumps", required=True)
    args = parser.parse_args()

    # inputs
    views = {}
    problems = []
    for key, reader, path in (("reference_lef", read_lef, args.reference_lef), ("reference_bumps", read_bumps, args.reference_bumps),
                              ("lef", read_lef, args.lef), ("bumps", read_bumps, args.bumps)):
        try:
            views[key] = reader(path)
        except OSError as error:
            problems.append(f"cannot read {path}: {error.strerror}")
        except (Unparsed, UnicodeDecodeError) as error:
            problems.append(str(error))
    if not problems:
        reference = views["reference_lef"]
        for count, what in ((len(reference["pins"]), "pins"), (len(supplies(reference["pins"])), "supply pins"),
                            (len(views["reference_bumps"]), "bumps")):
            if not count:
                problems.append(f"the reference has no {what}, so nothing is compared")
    print(f"dropin: reference {args.reference_lef} {args.reference_bumps}")
    print(f"dropin: new       {args.lef} {args.bumps}")
    if problems:
        for problem in problems:
            print(f"FAIL  read: {problem}")
        print(f"dropin: FAIL ({plural(len(problems), 'problem')} with the inputs)")
        return 1

    # comparisons
    reference, new = views["reference_lef"], views["lef"]
    reference_bumps, new_bumps = views["reference_bumps"], views["bumps"]
    interior = []
    groups = [
        ("outline", compare_outline(reference, new)),
        ("pins", compare_pins(reference["pins"], new["pins"], reference["size"], new["size"], interior)),
        ("supplies", compare_supplies(supplies(reference["pins"]), supplies(new["pins"]))),
        ("bumps", compare_bumps(reference_bumps, new_bumps)),
    ]
    found = dict(groups)
    rows = [
        ("outline", outline_text(reference), outline_text(new), "outline"),
        ("pins", len(reference["pins"]), len(new["pins"]), "pins"),
        ("pin shapes", shape_count(reference["pins"]), shape_count(new["pins"]), "pins"),
        ("wire ends", interior_count(reference), interior_count(new), "interior"),
        ("supply pins", len(supplies(reference["pins"])), len(supplies(new["pins"])), "supplies"),
        ("supply shapes", shape_count(supplies(reference["pins"])), shape_count(supplies(new["pins"])), "supplies"),
        ("bumps", len(reference_bumps), len(new_bumps), "bumps"),
        ("pad feed points", sum(len(bump["points"]) for bump in reference_bumps.values()),
         sum(len(bump["points"]) for bump in new_bumps.values()), "bumps"),
    ]
    found["interior"] = interior
    print(f"{'item':16}{'reference':28}{'new':28}result")
    for item, reference_value, new_value, group in rows:
        result = plural(len(found[group]), "difference") if found[group] else "same"
        if group == "interior" and interior:
            result = f"{plural(len(interior), 'pin')} differ, not held"
        print(f"{item:16}{str(reference_value):28}{str(new_value):28}{result}")
    for difference in interior[:SHOWN]:
        print(f"note  wire end inside the outline: {difference}")

    # verdict
    total = sum(len(differences) for _, differences in groups)
    if not total:
        print("dropin: PASS")
        return 0
    for group, differences in groups:
        for difference in differences[:SHOWN]:
            print(f"FAIL  {group}: {difference}")
        if len(differences) > SHOWN:
            print(f"FAIL  {group}: {len(differences) - SHOWN} more")
    failed = ", ".join(group for group, differences in groups if differences)
    print(f"dropin: FAIL ({plural(total, 'difference')} in {failed})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
