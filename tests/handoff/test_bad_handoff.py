#!/usr/bin/env python3
"""Run the hand-off check on copies of the folder with one fault each, and expect each fault to fail its own checks.

Usage: test_bad_handoff.py --work FOLDER [--make COMMAND] -- ARGUMENTS OF check_handoff.py

The copies link every view but the faulted one. The check runs first on the
folder as it is; a fault counts as found when the checks that it should fail
report something new (a failed check, or a new finding of one that failed
already), and nothing else does. With --make, the make step that reads the
views runs on the folder and must pass, and on copies whose functional
constraints name a port, or whose UPF names a signal, that the netlist lacks,
and must fail. When the check's arguments give a bump map (--bumps), copies
with one fault in it must fail the bumps check alone.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts", "check_handoff.py")


def option(arguments, name):
    return arguments[arguments.index(name) + 1]


def remove_pin(text):
    """Take one data pin out of the abstract."""
    text, count = re.subn(r"^  PIN sk_data\[5\]\n.*?^  END sk_data\[5\]\n", "", text, flags=re.M | re.S)
    assert count == 1, "no pin sk_data[5] in the abstract"
    return text


def widen(text):
    """Make the abstract 2 um wider than the layout."""
    size = re.search(r"^(\s*SIZE\s+)([\d.]+)(\s+BY)", text, re.M)
    assert size, "no SIZE in the abstract"
    return text[:size.start(2)] + f"{float(size.group(2)) + 2.0:g}" + text[size.end(2):]


def unknown_instance(text):
    """Put an instance that the netlist lacks into the partition's domain."""
    text, count = re.subn(r"-elements \{u_de\}", "-elements {u_de u_absent}", text)
    assert count == 1, "no domain of u_de in the power intent"
    return text


def rtl_upf(text):
    """Hand over the RTL's power intent, which names the clamps by their RTL paths."""
    return open(os.path.join(os.path.dirname(CHECK), "..", "constraints", "bioko_dce.upf")).read()


def unescaped(text):
    """Write the flattened names with their dividers unescaped."""
    text, count = re.subn(r"\\([/\[\]])", r"\1", text)
    assert count, "no escaped name in the power intent"
    return text


def unlisted_cells(text):
    """Allow the clamps a cell that none of them is."""
    text, count = re.subn(r"-lib_cells \{?[^\n]*?\}?$", "-lib_cells {AND2x6_ASAP7_75t_R}", text, flags=re.M)
    assert count, "no -lib_cells in the power intent"
    return text


def commands(text, command):
    """The commands of that name in the writer's UPF, whose continuation lines are indented."""
    return list(re.finditer(rf"^{command} .*?(?=\n\S|\Z)", text, re.M | re.S))


def overlap(text):
    """Add a strategy, with its own interface cells, that isolates the first strategy's ports again."""
    isolation, interface = commands(text, "set_isolation"), commands(text, "use_interface_cell")
    assert isolation and interface, "no isolation strategy with interface cells in the power intent"
    name = isolation[0].group(0).split()[1]
    again = re.sub(r"^set_isolation \S+", "set_isolation iso_again", isolation[0].group(0))
    cells = re.sub(r"^use_interface_cell \S+", "use_interface_cell iso_again_cells", interface[0].group(0))
    cells, count = re.subn(r"-strategy \{?[^\n]*?\}?( \\)$", r"-strategy iso_again\1", cells, flags=re.M)
    assert count == 1 and name in interface[0].group(0), "the first interface cells are not of the first strategy"
    return text.rstrip("\n") + "\n" + again + "\n" + cells + "\n"


def drop_clamp(text):
    """Take the clamp of rec_tdata[5] out of its strategy, -instance and -elements both."""
    text = drop_element(text)
    text, count = re.subn(r"^    \{\{[^\n]*\} \{u_de/rec_tdata\[5\]\}\}\n", "", text, flags=re.M)
    assert count == 1, "no clamp of u_de/rec_tdata[5] in the power intent"
    return text


def drop_element(text):
    """Take rec_tdata[5] out of the -elements of its strategy alone."""
    text, count = re.subn(r"(?<=\s)u_de/rec_tdata\[5\](?=\s)", "", text)
    assert count == 1, "no element u_de/rec_tdata[5] in the power intent"
    return text


def unknown_signal(text):
    """Name an isolation signal that the netlist lacks."""
    text, count = re.subn(r"-isolation_signal \S+", "-isolation_signal _absent_", text, count=1)
    assert count == 1, "no isolation signal in the power intent"
    return text


def rewire(pin):
    def mutate(text):
        """Drive one pin of the first clamp from scan_mode."""
        clamp = re.search(r"^\s*\S+\s+\\\S+\.u_clamp\s+\((.*?)\);", text, re.M | re.S)
        assert clamp, "no clamp in the netlist"
        body, count = re.subn(rf"\.{pin}\([^)]*\)", f".{pin}(scan_mode)", clamp.group(1))
        assert count == 1, f"no pin {pin} on the first clamp"
        return text[:clamp.start(1)] + body + text[clamp.end(1):]
    return mutate


def rtl_clamps(line):
    def mutate(text):
        """Change the RTL's list of clamps just before its isolation strategy."""
        position = re.search(r"^set_isolation ", text, re.M)
        assert position, "no isolation strategy in the RTL's power intent"
        return text[:position.start()] + line + "\n" + text[position.start():]
    return mutate


def one_more_strategy(folder_text, text):
    """The first clamp is in a strategy of its own, isolating when scan_mode is low."""
    strategies = commands(text, "set_isolation")
    own = [match.group(0) for match in strategies if re.search(r"-isolation_signal scan_mode \\\n"
                                                                 r"  -isolation_sense low \\\n", match.group(0))]
    return len(strategies) == len(commands(folder_text, "set_isolation")) + 1 and len(own) == 1 \
        and own[0].count("u_clamp}") == 1


def helper_sdc(text):
    """Hand over the project's own functional constraints, which lean on the sign-off helper."""
    return open(os.path.join(os.path.dirname(CHECK), "..", "constraints", "bioko_dce.func.sdc")).read()


def unknown_port(text):
    """Give a port that the netlist lacks an input delay."""
    return text + "set_input_delay 0 -clock clk [get_ports in_tstrb]\n"


def bump_table(text):
    lines = text.splitlines()
    return lines[0], [line.split("\t") for line in lines[1:]]


def write_bumps(header, rows):
    return "\n".join([header] + ["\t".join(row) for row in rows]) + "\n"


def edit_bumps(change):
    def mutate(text):
        header, rows = bump_table(text)
        assert len(rows) > 1, "fewer than two bumps in the bump map"
        header, rows = change(header, rows)
        return write_bumps(header, rows)
    return mutate


def supply_shapes(text, net, layer):
    """Rectangles of a supply pin of the abstract on one layer."""
    pin = re.search(rf"^\s*PIN {re.escape(net)}\n(.*?)^\s*END {re.escape(net)}\n", text, re.M | re.S)
    assert pin, f"no pin {net} in the abstract"
    shapes, current = [], None
    for line in pin.group(1).splitlines():
        found = re.match(r"\s*LAYER\s+(\S+)", line)
        if found:
            current = found.group(1)
        found = re.match(r"\s*RECT\s+(?:MASK\s+\d+\s+)?(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        if found and current == layer:
            shapes.append(tuple(float(value) for value in found.groups()))
    return shapes


def bump_cases(folder, top, arguments):
    """Faults of the bump map, each with the finding that names it."""
    view = option(arguments, "--bumps")
    supplies = option(arguments, "--supplies").split()
    layer = option(arguments, "--supply-layer")
    pitch = float(option(arguments, "--bump-pitch")) if "--bump-pitch" in arguments else 50.0
    pad = float(option(arguments, "--pad-size")) if "--pad-size" in arguments else 16.0
    _, rows = bump_table(open(os.path.join(folder, view)).read())
    first = rows[0]
    assert first[1] in supplies, f"bump {first[0]} is on no supply"
    other = supplies[(supplies.index(first[1]) + 1) % len(supplies)]

    # a bump that half a pitch away meets none of its net's shapes, its pad still inside the outline
    lef = open(os.path.join(folder, f"{top}.lef")).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", lef, re.M)
    assert size, "no SIZE in the abstract"
    width, height = float(size.group(1)), float(size.group(2))
    shapes = {net: supply_shapes(lef, net, layer) for net in supplies}
    moved = None
    for index, row in enumerate(rows):
        if row[1] not in shapes:
            continue
        for dx, dy in ((0, -pitch / 2), (0, pitch / 2), (-pitch / 2, 0), (pitch / 2, 0)):
            x, y = float(row[2]) + dx, float(row[3]) + dy
            box = (x - pad / 2, y - pad / 2, x + pad / 2, y + pad / 2)
            inside = box[0] >= 0 and box[1] >= 0 and box[2] <= width and box[3] <= height
            if inside and not any(x0 < box[2] and x1 > box[0] and y0 < box[3] and y1 > box[1]
                                  for x0, y0, x1, y1 in shapes[row[1]]):
                moved = (index, x, y, box)
                break
        if moved:
            break
    assert moved is not None, f"no bump that meets none of its net's shapes {pitch / 2:g} um away"
    index, moved_x, moved_y, moved_box = moved
    moved_name, moved_net = rows[index][0], rows[index][1]

    def missing_column(header, rows):
        """Rename the column of x."""
        return header.replace("x_um", "x"), rows

    def unread_line(header, rows):
        """Cut the feed points off the first bump."""
        return header, [rows[0][:4]] + rows[1:]

    def unknown_net(header, rows):
        """Put the first bump on a net that is no supply."""
        return header, [[rows[0][0], "VDD_ABSENT"] + rows[0][2:]] + rows[1:]

    def swapped_net(header, rows):
        """Put the first bump on another supply."""
        return header, [[rows[0][0], other] + rows[0][2:]] + rows[1:]

    def duplicate_name(header, rows):
        """Give the second bump the first bump's name."""
        return header, [rows[0], [rows[0][0]] + rows[1][1:]] + rows[2:]

    def moved_bump(header, rows):
        """Move one bump by half a pitch, off its net's shapes."""
        rows = [list(row) for row in rows]
        rows[index][2:4] = [f"{moved_x:.3f}", f"{moved_y:.3f}"]
        return header, rows

    def beyond_edge(header, rows):
        """Add a bump one pitch east of the first row, with the first row's last feed points."""
        row = max((row for row in rows if float(row[3]) == float(rows[0][3])), key=lambda row: float(row[2]))
        return header, rows + [[f"{row[0]}_east", row[1], f"{float(row[2]) + pitch:.3f}", row[3], row[4]]]

    fewest = min(supplies, key=lambda net: sum(1 for row in rows if row[1] == net))

    def no_bump(header, rows):
        """Take out every bump of the supply with the fewest."""
        return header, [row for row in rows if row[1] != fewest]

    corners = " ".join(f"{value:g}" for value in moved_box)
    return [
        ("bumps_missing", view, None, {"bumps"}, "does not read"),
        ("bumps_header", view, edit_bumps(missing_column), {"bumps"}, "header is"),
        ("bumps_unread_line", view, edit_bumps(unread_line), {"bumps"}, "line 2 cannot be read"),
        ("bumps_unknown_net", view, edit_bumps(unknown_net), {"bumps"},
         f"{first[0]} is on VDD_ABSENT, which is none of the supplies"),
        ("bumps_net_swapped", view, edit_bumps(swapped_net), {"bumps"},
         f"feed points of {first[0]} lie on no {other} shape"),
        ("bumps_duplicate_name", view, edit_bumps(duplicate_name), {"bumps"}, f"bump {first[0]} is listed 2 times"),
        ("bumps_moved", view, edit_bumps(moved_bump), {"bumps"},
         f"pad of {moved_name} ({corners}) meets no {moved_net} shape"),
        ("bumps_beyond_edge", view, edit_bumps(beyond_edge), {"bumps"}, "reaches outside the outline"),
        ("bumps_supply_without", view, edit_bumps(no_bump), {"bumps"}, f"{fewest} has no bump"),
    ]


def faulted_copy(folder, copy, view, mutate):
    shutil.rmtree(copy, ignore_errors=True)
    os.makedirs(copy)
    for entry in sorted(os.listdir(folder)):
        if entry != view:
            os.symlink(os.path.abspath(os.path.join(folder, entry)), os.path.join(copy, entry))
    if mutate is not None:
        with open(os.path.join(folder, view)) as source:
            text = mutate(source.read())
        with open(os.path.join(copy, view), "w") as out:
            out.write(text)
    return copy


def findings(output):
    failed = set(re.findall(r"^FAIL  (\w+):", output, re.M))
    details = set(re.findall(r"^      (\w+: .*)$", output, re.M))
    return failed, details


def run_check(arguments):
    run = subprocess.run([sys.executable, CHECK] + arguments, capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--work", required=True)
    parser.add_argument("--make", help="make command, to run the read step as well")
    parser.add_argument("--upf-writer", help="command of the power intent's writer, to run it on bad inputs")
    parser.add_argument("check", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    arguments = args.check[1:] if args.check[:1] == ["--"] else args.check
    folder = option(arguments, "--dir")
    top = option(arguments, "--top")
    corner = option(arguments, "--corners").split()[1]
    cases = [
        ("missing_view", f"{top}_{corner}.lib", None, {"views", f"liberty_{corner}"}, None),
        ("lef_pin_removed", f"{top}.lef", remove_pin, {"lef_pins"}, None),
        ("upf_unknown_name", f"{top}.upf", unknown_instance, {"upf"}, "instance u_absent is not in the netlist"),
        ("upf_rtl_names", f"{top}.upf", rtl_upf, {"upf"}, None),
        ("upf_unescaped", f"{top}.upf", unescaped, {"upf"}, None),
        ("upf_unlisted_cell", f"{top}.upf", unlisted_cells, {"upf"}, "use_interface_cell does not list"),
        ("upf_unknown_signal", f"{top}.upf", unknown_signal, {"upf"}, "signal _absent_ is not in the netlist"),
        ("upf_overlap", f"{top}.upf", overlap, {"upf"}, "is isolated 2 times"),
        ("upf_uncovered", f"{top}.upf", drop_clamp, {"upf"}, "u_de/rec_tdata[5] is isolated by no clamp"),
        ("upf_elements_short", f"{top}.upf", drop_element, {"upf"},
         "clamps u_de/rec_tdata[5], which its -elements leave out"),
        ("wrong_size", f"{top}.lef", widen, {"gds_size", "lef_sides"}, None),
        ("sdc_with_helper", f"{top}.func.sdc", helper_sdc, {"sdc_func"}, None),
    ]
    if "--bumps" in arguments:
        cases += bump_cases(folder, top, arguments)

    status, output = run_check(arguments)
    if "handoff check:" not in output:
        print(output[-3000:])
        print("bad hand-off test: FAIL (the check does not run on the folder as it is)")
        return 1
    base_failed, base_details = findings(output)
    print(f"the folder as it is: exit {status}, failed checks {sorted(base_failed)}")

    failures = 0
    for name, view, mutate, expected, finding in cases:
        copy = faulted_copy(folder, os.path.join(args.work, name), view, mutate)
        status, output = run_check(arguments[:arguments.index("--dir") + 1] + [copy]
                                   + arguments[arguments.index("--dir") + 2:])
        failed, details = findings(output)
        new = (failed - base_failed) | {detail.split(":")[0] for detail in details - base_details}
        named = finding is None or any(finding in detail for detail in details - base_details)
        if status == 1 and new == expected and named:
            print(f"pass  {name}: the check failed on {', '.join(sorted(expected))}"
                  + (f" ({finding})" if finding else ""))
        else:
            failures += 1
            print(f"FAIL  {name}: exit {status}, new findings in {sorted(new)}, expected {sorted(expected)}"
                  + (f" with '{finding}'" if finding and not named else ""))
            print(output[-2000:])

    # the power intent's writer: it must write the folder's file again, put
    # a clamp with another control into a strategy of its own, and fail on a
    # clamp fed by another port, on a port with no clamp or two, and on an
    # RTL name that the netlist lacks
    runs = len(cases)
    if args.upf_writer:
        partition = option(arguments, "--partition")
        rtl = os.path.join(os.path.dirname(CHECK), "..", "constraints", "bioko_dce.upf")
        writer_cases = [
            ("upf_writer_as_is", None, None, None),
            ("upf_second_control", f"{top}.v", rewire("B"), one_more_strategy),
            ("upf_wrong_data", f"{top}.v", rewire("A"), "has no input fed by"),
            ("upf_port_twice", "rtl.upf", rtl_clamps("lset clamp_cells 1 1 [lindex $clamp_cells 0 1]"),
             "is isolated 2 times"),
            ("upf_port_unclamped", "rtl.upf", rtl_clamps("set clamp_cells [lrange $clamp_cells 1 end]"),
             "is isolated by no clamp"),
            ("upf_rtl_unknown", "rtl.upf", unknown_instance, "instance u_absent is not in the netlist"),
        ]
        for name, view, mutate, expected in writer_cases:
            copy = os.path.join(args.work, name)
            shutil.rmtree(copy, ignore_errors=True)
            os.makedirs(copy)
            command = args.upf_writer.split() + ["--netlist", os.path.join(folder, f"{top}.v"),
                                                 "--partition-netlist", os.path.join(folder, f"{partition}.v"),
                                                 "--out", os.path.join(copy, f"{top}.upf")]
            if view is not None:
                source = rtl if view == "rtl.upf" else os.path.join(folder, view)
                with open(source) as original:
                    text = mutate(original.read())
                with open(os.path.join(copy, view), "w") as out:
                    out.write(text)
                command += ["--upf" if view == "rtl.upf" else "--netlist", os.path.join(copy, view)]
            run = subprocess.run(command, capture_output=True, text=True)
            output = run.stdout + run.stderr
            written = os.path.join(copy, f"{top}.upf")
            folder_upf = open(os.path.join(folder, f"{top}.upf")).read()
            if expected is None:
                found = run.returncode == 0 and open(written).read() == folder_upf
                detail = "wrote the folder's power intent again"
            elif callable(expected):
                found = run.returncode == 0 and expected(folder_upf, open(written).read())
                detail = f"wrote it so that {expected.__doc__[0].lower()}{expected.__doc__[1:].rstrip('.')}"
            else:
                found = run.returncode != 0 and expected in output and not os.path.exists(written)
                detail = f"failed ({expected})"
            runs += 1
            if found:
                print(f"pass  {name}: the writer {detail}")
            else:
                failures += 1
                print(f"FAIL  {name}: the writer ended with {run.returncode}")
                print(output[-2000:])

    # the read step, at one mode and corner: it must pass on the folder, and
    # fail on constraints with a port that the netlist lacks and on a UPF
    # with a signal that the netlist lacks
    if args.make:
        read_cases = [
            ("read_as_is", folder, None, None),
            ("sdc_unknown_port", faulted_copy(folder, os.path.join(args.work, "sdc_unknown_port"),
                                              f"{top}.func.sdc", unknown_port),
             rf"messages in \S+read_func_{corner}\.log", "the constraints"),
            ("upf_lookup_unknown", faulted_copy(folder, os.path.join(args.work, "upf_lookup_unknown"),
                                                f"{top}.upf", unknown_signal),
             r"upf names: signal _absent_ is not in the netlist", "the UPF's names"),
        ]
        for name, target, expected, fault in read_cases:
            command = args.make.split() + ["handoff-read", f"HANDOFF_DIR={target}",
                                           f"HANDOFF_WORK={os.path.join(args.work, name + '_read')}",
                                           "HANDOFF_MODES=func", f"HANDOFF_CORNERS={corner}"]
            run = subprocess.run(command, capture_output=True, text=True)
            output = run.stdout + run.stderr
            if expected:
                found = run.returncode != 0 and "handoff read: FAIL" in output and re.search(expected, output)
            else:
                found = run.returncode == 0 and "handoff read: PASS" in output
            runs += 1
            if found:
                print(f"pass  {name}: the read step {f'failed on {fault}' if fault else 'passed'}")
            else:
                failures += 1
                print(f"FAIL  {name}: the read step ended with {run.returncode}")
                print(output[-2000:])
    if failures:
        print(f"bad hand-off test: FAIL ({failures} of {runs} cases)")
        return 1
    print(f"bad hand-off test: PASS ({runs} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
