#!/usr/bin/env python3
"""Run the floorplan check on copies of its inputs, or with one setting changed, with one fault each, and expect each fault to fail its check alone.

Usage: test_bad_floorplan.py WORK_FOLDER -- ARGUMENTS OF check_floorplan.py
"""
import os
import re
import subprocess
import sys


def option(arguments, name):
    return arguments[arguments.index(name) + 1]


def replace_option(arguments, name, value):
    copy = list(arguments)
    copy[copy.index(name) + 1] = value
    return copy


def outline(arguments):
    return option(arguments, "--outline") if "--outline" in arguments else "1.4"


def die_area(text):
    return [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]


def banks(arguments):
    return option(arguments, "--banks") if "--banks" in arguments else "narrow"


def flip_bank(text, arguments):
    """Mirror the west bank of the first pair back, so its pins face away from the channel."""
    name = "u_ref0" if banks(arguments) == "wide" else "u_ref_even0"
    pattern = r"(- u_banks/%s/u_macro \S+ \+ \w+ \( -?\d+ -?\d+ \) )FN" % name
    text, count = re.subn(pattern, r"\1N", text)
    assert count == 1, f"no mirrored bank {name} in the partition's DEF"
    return text


def swap_target_sides(text, arguments):
    """Swap the places of the target pair's two macros, each keeping its pins towards the channel, so that side 0 stands east."""
    pattern = r"(- u_banks/(u_tgt[01])/u_macro \S+ \+ \w+ \( )(-?\d+) (-?\d+)( \) )(FN|N)( )"
    found = {match.group(2): match for match in re.finditer(pattern, text)}
    assert set(found) == {"u_tgt0", "u_tgt1"}, "no target pair u_tgt0, u_tgt1 in the partition's DEF"
    partner = {"u_tgt0": found["u_tgt1"], "u_tgt1": found["u_tgt0"]}

    def moved(match):
        other = partner[match.group(2)]
        orient = "N" if match.group(6) == "FN" else "FN"
        return f"{match.group(1)}{other.group(3)} {match.group(4)}{match.group(5)}{orient}{match.group(7)}"

    return re.sub(pattern, moved, text)


def shift_north_pin(text, arguments):
    """Move rec_tvalid four tracks east along the north edge, where the edge rule still holds it."""
    pattern = r"(- rec_tvalid \+ NET rec_tvalid [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )"
    text, count = re.subn(pattern, lambda m: f"{m.group(1)}{int(m.group(2)) + 192}{m.group(3)}", text, count=1)
    assert count == 1, "no pin rec_tvalid in the partition's DEF"
    return text


def other_column(value, arguments):
    """Check a layout against the other place of the cell column."""
    return "west" if value == "middle" else "middle"


def wider_channel(value, arguments):
    """Check a layout against a channel 4 um wider than its own."""
    return f"{float(value) + 4:g}"


def move_ingest_pin(text, arguments):
    """Put in_tvalid on the east edge."""
    width = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (\d+) \d+ \)", text, re.M).group(1))
    pattern = r"(- in_tvalid \+ NET in_tvalid [^;]*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )\w+"
    text, count = re.subn(pattern, lambda m: f"{m.group(1)}{width}{m.group(3)}W", text, count=1)
    assert count == 1, "no pin in_tvalid in the top's DEF"
    return text


def lengthen_chain(text, arguments):
    """Report the first partition chain one flop longer than it is."""
    lines = text.splitlines()
    fields = lines[1].split("\t")
    fields[1] = str(int(fields[1]) + 1)
    lines[1] = "\t".join(fields)
    return "\n".join(lines) + "\n"


def move_records_pin(text, arguments):
    """Put the partition's rec_tvalid in the middle of its west edge (square outline) or south edge (1.4:1)."""
    x0, y0, x1, y1 = die_area(text)
    # the west edge holds the partition's other pins in the square outline, so
    # only the rule for rec_ pins can catch this one
    x, y = (x0, (y0 + y1) // 2) if outline(arguments) == "square" else ((x0 + x1) // 2, y0)
    pattern = r"(- rec_tvalid \+ NET rec_tvalid [^;]*?\+ (?:PLACED|FIXED) \( )-?\d+ -?\d+( \) )"
    text, count = re.subn(pattern, lambda m: f"{m.group(1)}{x} {y}{m.group(2)}", text, count=1)
    assert count == 1, "no pin rec_tvalid in the partition's DEF"
    return text


def straddle_partition(text, arguments):
    """Move the first VDD_DE bump onto the partition's west edge, so that its pad lies over both domains."""
    with open(option(arguments, "--top-def")) as source:
        top = source.read()
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", top, re.M).group(1))
    west = int(re.search(r"^\s*- u_de \S+ \+ \w+ \( (-?\d+) -?\d+ \)", top, re.M).group(1)) / scale
    lines = text.splitlines()
    for number, line in enumerate(lines[1:], 1):
        fields = line.split("\t")
        if fields[1] == "VDD_DE":
            fields[2] = f"{west:.3f}"
            lines[number] = "\t".join(fields)
            return "\n".join(lines) + "\n"
    raise AssertionError("no VDD_DE bump in the bump table")


# name, the option whose file (or, for a setting, whose value) is faulted,
# the fault, the check expected to fail, and the floorplans it applies to
ANY = ("narrow", "wide")
CASES = [
    ("flipped_bank", "--partition-def", flip_bank, "macro_orientation", ANY),
    ("ingest_pin_east", "--top-def", move_ingest_pin, "pins_ingest", ANY),
    ("chain_report", "--partition-chains", lengthen_chain, "partition_chains", ANY),
    ("records_pin_off_edge", "--partition-def", move_records_pin, "partition_pins", ANY),
    ("pad_over_two_domains", "--bumps", straddle_partition, "bumps", ANY),
    ("target_sides_swapped", "--partition-def", swap_target_sides, "macro_orientation", ("wide",)),
    ("north_pin_shifted", "--partition-def", shift_north_pin, "partition_pins", ("wide",)),
    ("column_elsewhere", "--wide-column", other_column, "macro_row", ("wide",)),
    ("channel_narrower_than_set", "--wide-channel", wider_channel, "macro_orientation", ("wide",)),
]
SETTINGS = ("--wide-column", "--wide-channel")


def run_check(arguments):
    run = subprocess.run([sys.executable, "scripts/check_floorplan.py"] + arguments, capture_output=True, text=True)
    return run, sorted(set(re.findall(r"^FAIL  (\w+):", run.stdout, re.M)))


def main():
    work = sys.argv[1]
    arguments = sys.argv[sys.argv.index("--") + 1:]
    os.makedirs(work, exist_ok=True)

    # a check that already fails on the inputs as given cannot be seen to fail
    # on a fault, and the others are judged on what fails beyond it
    run, baseline = run_check(arguments)
    baseline_passes = run.returncode == 0 and not baseline
    if baseline_passes:
        print("pass  baseline: the check passes on the inputs as given")
    else:
        print(f"FAIL  baseline: exit {run.returncode}, failed checks {baseline} on the inputs as given")

    failures = 0
    run_cases = 0
    for name, target, mutate, expected, floorplans in CASES:
        if banks(arguments) not in floorplans:
            continue
        # the bump table is checked only where it is given
        if target not in arguments:
            print(f"skip  {name}: the check is given no {target}, so its {expected} check does not run")
            continue
        run_cases += 1
        if target in SETTINGS:
            faulted = mutate(option(arguments, target), arguments)
        else:
            with open(option(arguments, target)) as source:
                text = mutate(source.read(), arguments)
            faulted = os.path.join(work, f"{name}{os.path.splitext(option(arguments, target))[1]}")
            with open(faulted, "w") as copy:
                copy.write(text)
        run, failed = run_check(replace_option(arguments, target, faulted))
        added = [check for check in failed if check not in baseline]
        if run.returncode == 1 and added == [expected] and expected not in baseline:
            print(f"pass  {name}: the check failed on {expected} alone" + ("" if baseline_passes else " beyond the baseline"))
        else:
            failures += 1
            print(f"FAIL  {name}: exit {run.returncode}, failed checks {failed}, expected [{expected}]"
                  + ("" if baseline_passes else f" beyond the baseline's {baseline}"))
            print(run.stdout[-2000:] + run.stderr[-2000:])
    if failures or not baseline_passes:
        print(f"bad floorplan test: FAIL ({failures} of {run_cases} cases"
              + (")" if baseline_passes else ", and the check fails on the inputs as given)"))
        return 1
    print(f"bad floorplan test: PASS ({run_cases} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
