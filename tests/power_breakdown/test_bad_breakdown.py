#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import math
import os
import re
import shutil
import subprocess
import sys
import tomllib

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(REPOSITORY, "scripts", "power_breakdown.py")
REPORT = "report.json"
INSTANCES = "power/instances.tsv"
POWER = "power/power.tcl"
ACTIVITY = "activity/activity.tcl"
NETLIST = "layout/final.v"
FILES = [REPORT, INSTANCES, POWER, ACTIVITY, NETLIST]
NETLIST_OPTION = {"--top": "--netlist-top", "--partition": "--netlist-partition"}
CONFIG_OPTION = {"--top": "--config-top", "--partition": "--config-partition"}
LIBERTY_LIST = re.compile(r"^set ::so::libs \[list (.*)\]$", re.M)
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
TCL_ESCAPE = re.compile(r"\\(.)")
MESSAGE = re.compile(r"^power_breakdown: (.*)$", re.M)
INPUTS_SECTION = "\nInputs\n------\n"


def option(arguments, name):
    return arguments[arguments.index(name) + 1] if name in arguments else None


def set_option(arguments, name, value):
    copy = list(arguments)
    if name in copy:
        copy[copy.index(name) + 1] = value
    else:
        copy += [name, value]
    return copy


class Level:
    """The files of one sign-off run that the breakdown reads, copied once into the work folder."""

    def __init__(self, flag, arguments, work):
        self.source = option(arguments, flag)
        self.name = os.path.basename(os.path.normpath(self.source))
        self.copy = os.path.join(work, "inputs", self.name)
        sources = {relative: os.path.join(self.source, relative) for relative in FILES}
        if option(arguments, NETLIST_OPTION[flag]):
            sources[NETLIST] = option(arguments, NETLIST_OPTION[flag])
        with open(sources[POWER]) as source:
            self.power = source.read()
        listed = LIBERTY_LIST.search(self.power)
        assert listed, f"no Liberty list in {sources[POWER]}"

        # liberty files of the run folder move with the copy, the kit's stay where they are
        root = os.path.realpath(self.source) + os.sep
        self.libraries = {}
        for path in re.findall(r'"([^"]+)"', listed.group(1)):
            if os.path.realpath(path).startswith(root):
                relative = os.path.relpath(os.path.realpath(path), root)
                self.libraries[path] = relative
                sources[relative] = path
        self.files = sorted(sources)
        for relative, path in sources.items():
            target = os.path.join(self.copy, relative)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            shutil.copyfile(path, target)
        self.texts = {}
        self.activity = None
        self.report = json.loads(self.text(REPORT))
        self.configuration = option(arguments, CONFIG_OPTION[flag]) or os.path.join(
            REPOSITORY, "signoff", self.report["name"] + ".toml")

    def text(self, relative):
        if relative not in self.texts:
            with open(os.path.join(self.copy, relative)) as source:
                self.texts[relative] = source.read()
        return self.texts[relative]

    def relocate(self, power, folder):
        for path, relative in self.libraries.items():
            power = power.replace(f'"{path}"', f'"{os.path.join(folder, relative)}"')
        return power

    def build(self, folder, faults):
        """The level's folder for one case: links to the copy, but for the faulted files."""
        for relative in self.files:
            target = os.path.join(folder, relative)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            text = faults.get(relative, self.power if relative == POWER else False)
            if text is None:
                continue
            if text is not False:
                with open(target, "w") as output:
                    output.write(self.relocate(text, folder) if relative == POWER else text)
                continue
            try:
                os.link(os.path.join(self.copy, relative), target)
            except OSError:
                shutil.copyfile(os.path.join(self.copy, relative), target)

    def rows(self):
        """Lines of the instance table, the header first, with their fields."""
        return [line.split("\t") for line in self.text(INSTANCES).rstrip("\n").split("\n")]

    def activity_lines(self):
        """Line indices of the activity table by pin name."""
        if self.activity is None:
            self.activity = {}
            for index, line in enumerate(self.text(ACTIVITY).split("\n")):
                match = ACTIVITY_LINE.match(line)
                if match:
                    self.activity[TCL_ESCAPE.sub(r"\1", match.group(1))] = index
        return self.activity

    def budgets(self):
        budgets = {}

        def load(path):
            with open(path, "rb") as source:
                table = tomllib.load(source)
            includes = table.get("include", [])
            for include in [includes] if isinstance(includes, str) else includes:
                load(include if os.path.isabs(include) else os.path.join(REPOSITORY, include))
            budgets.update(table.get("power", {}).get("macro_mw", {}))

        load(self.configuration)
        return budgets


def table_text(rows):
    return "\n".join("\t".join(fields) for fields in rows) + "\n"


def find_row(level, test, what):
    rows = level.rows()
    index = next((index for index, fields in enumerate(rows[1:], 1) if test(fields)), None)
    assert index is not None, f"no {what} in {level.name}'s instance table"
    return rows, index


def flop(level):
    """The first flop that draws power and has a clock pin in the activity file."""
    activity = level.activity_lines()
    return find_row(level, lambda fields: len(fields) == 6 and fields[1].startswith(("DFF", "SDF"))
                    and float(fields[5]) > 0 and fields[0].replace("/", ".") + ".CLK" in activity, "flop with activity")


def sram(level):
    budgets = level.budgets()
    return find_row(level, lambda fields: fields[1] in budgets, "SRAM")


def line_number(index):
    return index + 1


def edit_report(level, edit):
    report = json.loads(level.text(REPORT))
    edit(report)
    return {REPORT: json.dumps(report, indent=1) + "\n"}


def edit_activity(level, key, edit):
    lines = level.text(ACTIVITY).split("\n")
    assert key in level.activity_lines(), f"no activity for {key} in {level.name}"
    index = level.activity_lines()[key]
    lines[index] = edit(lines[index])
    return {ACTIVITY: "\n".join(line for line in lines if line is not None)}, index + 1


def set_activity(level, key, density, duty):
    return edit_activity(level, key, lambda line: re.sub(r"\{\S+ \S+\}$", f"{{{density} {duty}}}", line))


# instance table
def instances_missing(levels):
    return "--partition", {INSTANCES: None}, rf"missing file \S+/{INSTANCES}$"


def instances_header(levels):
    rows = levels["--top"].rows()
    rows[0][-1] = "total_mw"
    return "--top", {INSTANCES: table_text(rows)}, rf"{INSTANCES}: unexpected header "


def instances_empty(levels):
    rows = levels["--partition"].rows()
    return "--partition", {INSTANCES: table_text(rows[:1])}, rf"{INSTANCES}: no instance$"


def instances_word(levels):
    """A flop's switching power given as a dash."""
    rows, index = flop(levels["--top"])
    rows[index][3] = "-"
    return "--top", {INSTANCES: table_text(rows)}, rf"{INSTANCES} line {line_number(index)}: unparsed line "


def instances_short_line(levels):
    """A flop's row with its total cut off."""
    rows, index = flop(levels["--partition"])
    rows[index] = rows[index][:-1]
    return "--partition", {INSTANCES: table_text(rows)}, rf"{INSTANCES} line {line_number(index)}: unparsed line "


def instances_total(levels):
    """A flop's total twice the sum of its parts."""
    rows, index = flop(levels["--top"])
    rows[index][5] = repr(2 * float(rows[index][5]))
    return "--top", {INSTANCES: table_text(rows)}, \
        rf"{INSTANCES} line {line_number(index)}: total is not the sum of its parts$"


def instances_not_finite(levels):
    """A flop's internal power and total as nan, which no comparison catches."""
    rows, index = flop(levels["--top"])
    rows[index][2] = rows[index][5] = "nan"
    return "--top", {INSTANCES: table_text(rows)}, rf"{INSTANCES} line {line_number(index)}: power nan is not finite"


def instances_duplicate(levels):
    """A flop's row given twice, its power far below the sum tolerance."""
    rows, index = flop(levels["--partition"])
    rows.append(list(rows[index]))
    name = re.escape(rows[index][0])
    return "--partition", {INSTANCES: table_text(rows)}, \
        rf"{INSTANCES} line {len(rows)}: second row of {name}, the first on line {line_number(index)}$"


def instances_row_removed(levels):
    rows, index = flop(levels["--partition"])
    name = re.escape(rows[index][0])
    del rows[index]
    return "--partition", {INSTANCES: table_text(rows)}, rf": 1 netlist instances have no power, e.g. {name}$"


def instances_other_cell(levels):
    """A flop's row naming the cell of an inverter of the same level."""
    rows, index = flop(levels["--top"])
    _, other = find_row(levels["--top"], lambda fields: fields[1].startswith("INV") and float(fields[5]) > 0,
                        "inverter")
    before = rows[index][1]
    rows[index][1] = rows[other][1]
    name = re.escape(rows[index][0])
    return "--top", {INSTANCES: table_text(rows)}, \
        rf"{NETLIST}: {name} is {rows[other][1]} in the instance table, {before} in the netlist$"


def instances_phantom_power(levels):
    """Power on a filler, which the netlist does not hold."""
    rows, index = find_row(levels["--partition"], lambda fields: fields[1].startswith("FILLER"), "filler")
    rows[index][4] = rows[index][5] = "1e-06"
    name = re.escape(rows[index][0])
    return "--partition", {INSTANCES: table_text(rows)}, rf"{NETLIST}: no instance {name}, which draws power$"


# report
def report_missing(levels):
    return "--top", {REPORT: None}, rf"missing file \S+/{REPORT}$"


def report_truncated(levels):
    text = levels["--partition"].text(REPORT)
    return "--partition", {REPORT: text[:len(text) // 2]}, rf"{REPORT}: not JSON, "


def report_section_missing(levels):
    return ("--top", edit_report(levels["--top"], lambda report: report.pop("top")),
            rf"{REPORT}: no section top$")


def figure_missing(levels):
    return ("--partition", edit_report(levels["--partition"], lambda report: report["figures"].pop("clock_slew_ps")),
            rf"{REPORT}: no figure clock_slew_ps$")


def figure_null(levels):
    return ("--top", edit_report(levels["--top"], lambda report: report["figures"].update(power_mw=None)),
            rf"{REPORT}: figure power_mw is None, not a finite number$")


def figure_not_finite(levels):
    """The partition's power_mw as NaN, which no comparison catches."""
    faults = edit_report(levels["--partition"], lambda report: report["figures"].update(power_mw=math.nan))
    return "--partition", faults, rf"{REPORT}: figure power_mw is nan, not a finite number$"


def figure_period_zero(levels):
    return ("--top", edit_report(levels["--top"], lambda report: report["figures"].update(period_clk_ns=0.0)),
            rf"{REPORT}: figure period_clk_ns is 0.0, not above zero$")


# sums
def shift_figures(**shifts):
    def edit(report):
        for name, shift in shifts.items():
            report["figures"][name] += shift
    return edit


def sum_internal(levels):
    return ("--top", edit_report(levels["--top"], shift_figures(internal_power_mw=1.0)),
            r": internal_power_mw is [\d.]+ mW in report.json, but the parts add up to [\d.]+ mW$")


def sum_power(levels):
    return ("--partition", edit_report(levels["--partition"], shift_figures(power_mw=1.0)),
            r": power_mw is [\d.]+ mW in report.json, but the parts add up to [\d.]+ mW$")


def sum_macro(levels):
    """Power moved from the macro figure to the combinational one, the split's total kept."""
    return ("--top", edit_report(levels["--top"], shift_figures(macro_power_mw=1.0, combinational_power_mw=-1.0)),
            r": macro_power_mw is [\d.]+ mW in report.json, but the parts add up to [\d.]+ mW$")


def sum_split(levels):
    return ("--partition", edit_report(levels["--partition"], shift_figures(clock_power_mw=1.0)),
            r": power_mw by clock, sequential, combinational and macro is [\d.]+ mW in report.json, "
            r"but the parts add up to [\d.]+ mW$")


def sum_top(levels):
    """The top's power_mw and its clock figure raised alike, so that only the sum with the partition disagrees."""
    return ("--top", edit_report(levels["--top"], shift_figures(power_mw=1.0, clock_power_mw=1.0)),
            r": power_mw is [\d.]+ mW in report.json, but the parts add up to [\d.]+ mW$")


# configuration
def budget_changed(levels):
    """The partition's SRAM budget 0.1 mW higher, in a configuration that includes the real one."""
    level = levels["--partition"]
    rows, index = sram(level)
    cell = rows[index][1]
    text = (f"include = {json.dumps(os.path.abspath(level.configuration))}\n\n"
            f"[power.macro_mw]\n{cell} = {level.budgets()[cell] + 0.1!r}\n")
    return "--partition", {"configuration": text}, r": power_mw is [\d.]+ mW in report.json, but the parts add up to "


def budget_unreadable(levels):
    level = levels["--partition"]
    with open(level.configuration) as source:
        text = source.read()
    return "--partition", {"configuration": text + "\n= 1\n"}, r"\.toml: not TOML, "


# activity
def activity_missing(levels):
    return "--top", {ACTIVITY: None}, rf"missing file \S+/{ACTIVITY}$"


def activity_word(levels):
    level = levels["--partition"]
    rows, index = flop(level)
    faults, number = set_activity(level, rows[index][0].replace("/", ".") + ".CLK", "x", "0.5")
    return "--partition", faults, rf"{ACTIVITY} line {number}: unparsed line "


def activity_not_closed(levels):
    level = levels["--top"]
    text = level.text(ACTIVITY).rstrip("\n")
    assert text.endswith("}"), f"{level.name}'s activity file does not end in a brace"
    return "--top", {ACTIVITY: text[:-1]}, rf"{ACTIVITY}: the table is not closed by its applying loop$"


def activity_clock_pin(levels):
    level = levels["--partition"]
    rows, index = flop(level)
    faults, _ = edit_activity(level, rows[index][0].replace("/", ".") + ".CLK", lambda line: None)
    name = re.escape(rows[index][0])
    return "--partition", faults, rf": no activity for the clock pin {name}/CLK$"


def activity_enable(levels):
    level = levels["--partition"]
    rows, index = sram(level)
    faults, _ = edit_activity(level, rows[index][0].replace("/", ".") + ".ce_in", lambda line: None)
    name = re.escape(rows[index][0])
    return "--partition", faults, rf": no activity for {name}/ce_in$"


def activity_not_finite(levels):
    """A flop's clock density as nan."""
    level = levels["--top"]
    rows, index = flop(level)
    faults, number = set_activity(level, rows[index][0].replace("/", ".") + ".CLK", "nan", "0.5")
    return "--top", faults, rf"{ACTIVITY} line {number}: density nan or duty 0.5 out of range$"


def activity_duty(levels):
    """An SRAM's enable high for more than the whole window."""
    level = levels["--partition"]
    rows, index = sram(level)
    faults, number = set_activity(level, rows[index][0].replace("/", ".") + ".ce_in", "0", "1.5")
    return "--partition", faults, rf"{ACTIVITY} line {number}: density 0.0 or duty 1.5 out of range$"


# liberty
def liberty_list_missing(levels):
    level = levels["--top"]
    return "--top", {POWER: LIBERTY_LIST.sub("", level.power)}, rf"{POWER}: no Liberty list$"


def own_library(level):
    assert level.libraries, f"no Liberty file in {level.name}'s run folder"
    return sorted(level.libraries.values())[0]


def liberty_file_missing(levels):
    relative = own_library(levels["--partition"])
    return "--partition", {relative: None}, rf"missing file \S+/{relative}$"


def liberty_not_listed(levels):
    """The run folder's own Liberty files, the macros', left out of the list."""
    level = levels["--partition"]
    own_library(level)
    power = level.power
    for path in level.libraries:
        power = power.replace(f' "{path}"', "").replace(f'"{path}" ', "")
    return "--partition", {POWER: power}, rf"{NETLIST}: no Liberty for \S+"


def liberty_unit_missing(levels):
    level = levels["--top"]
    relative = own_library(level)
    text, count = re.subn(r"^\s*voltage_unit\s*:[^;]*;\n", "", level.text(relative), count=1, flags=re.M)
    assert count == 1, f"no voltage unit in {relative}"
    return "--top", {relative: text}, rf"{relative}: no time, capacitance or voltage unit$"


# netlist
def netlist_missing(levels):
    return "--partition", {NETLIST: None}, rf"missing file \S+/{NETLIST}$"


def module_missing(levels):
    level = levels["--top"]
    name = level.report["top"]
    return ("--top", edit_report(level, lambda report: report.update(top=name + "_other")),
            rf"{NETLIST}: no module {name}_other$")


def partition_not_placed(levels):
    """The partition's module renamed in its netlist and report, so that the top holds no instance of it."""
    level = levels["--partition"]
    name = level.report["top"]
    netlist, count = re.subn(rf"^module {re.escape(name)} ", f"module {name}_other ", level.text(NETLIST), count=1,
                             flags=re.M)
    assert count == 1, f"no module {name} in {level.name}'s netlist"
    faults = edit_report(level, lambda report: report.update(top=name + "_other"))
    faults[NETLIST] = netlist
    return "--partition", faults, rf"{NETLIST}: no instance of the partition {name}_other$"


CASES = [
    ("instances_missing", instances_missing),
    ("instances_header", instances_header),
    ("instances_empty", instances_empty),
    ("instances_word", instances_word),
    ("instances_short_line", instances_short_line),
    ("instances_total", instances_total),
    ("instances_not_finite", instances_not_finite),
    ("instances_duplicate", instances_duplicate),
    ("instances_row_removed", instances_row_removed),
    ("instances_other_cell", instances_other_cell),
    ("instances_phantom_power", instances_phantom_power),
    ("report_missing", report_missing),
    ("report_truncated", report_truncated),
    ("report_section_missing", report_section_missing),
    ("figure_missing", figure_missing),
    ("figure_null", figure_null),
    ("figure_not_finite", figure_not_finite),
    ("figure_period_zero", figure_period_zero),
    ("sum_internal", sum_internal),
    ("sum_power", sum_power),
    ("sum_macro", sum_macro),
    ("sum_split", sum_split),
    ("sum_top", sum_top),
    ("budget_changed", budget_changed),
    ("budget_unreadable", budget_unreadable),
    ("activity_missing", activity_missing),
    ("activity_word", activity_word),
    ("activity_not_closed", activity_not_closed),
    ("activity_clock_pin", activity_clock_pin),
    ("activity_enable", activity_enable),
    ("activity_not_finite", activity_not_finite),
    ("activity_duty", activity_duty),
    ("liberty_list_missing", liberty_list_missing),
    ("liberty_file_missing", liberty_file_missing),
    ("liberty_not_listed", liberty_not_listed),
    ("liberty_unit_missing", liberty_unit_missing),
    ("netlist_missing", netlist_missing),
    ("module_missing", module_missing),
    ("partition_not_placed", partition_not_placed),
]


def prepare(name, arguments, levels, faulted, faults, work):
    """The case's folders and the breakdown's arguments on them."""
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    copies = set_option(arguments, "--out", os.path.join(folder, "breakdown.rst"))
    for flag, level in levels.items():
        own = faults if flag == faulted else {}
        path = os.path.join(folder, level.name)
        level.build(path, {relative: text for relative, text in own.items() if relative != "configuration"})
        copies = set_option(copies, flag, path)
        if option(arguments, NETLIST_OPTION[flag]):
            copies = set_option(copies, NETLIST_OPTION[flag], os.path.join(path, NETLIST))
        if "configuration" in own:
            configuration = os.path.join(folder, f"{level.name}.toml")
            with open(configuration, "w") as output:
                output.write(own["configuration"])
            copies = set_option(copies, CONFIG_OPTION[flag], configuration)
    return copies


def run(arguments):
    return subprocess.run([sys.executable, SCRIPT] + arguments, capture_output=True, text=True)


def body(text):
    return text.split(INPUTS_SECTION)[0]


def show(result):
    print((result.stdout[-1500:] + result.stderr[-3000:]).rstrip())


def main():
    parser = argparse.ArgumentParser(description="Run the power breakdown on copies of the two levels' sign-off "
                                                 "runs, unchanged and with one fault each, and expect it to pass on "
                                                 "the first and to refuse each fault with its own message.")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("arguments", nargs=argparse.REMAINDER, help="-- and the arguments of the breakdown")
    args = parser.parse_args()
    arguments = args.arguments[1:] if args.arguments[:1] == ["--"] else args.arguments
    work = os.path.abspath(args.work)
    for flag in ("--top", "--partition"):
        assert option(arguments, flag), f"no {flag} among the breakdown's arguments"
    shutil.rmtree(os.path.join(work, "inputs"), ignore_errors=True)
    levels = {flag: Level(flag, arguments, work) for flag in ("--top", "--partition")}
    assert levels["--top"].name != levels["--partition"].name, "the two levels' folders share a name"

    # the real runs, their copies and one fault each
    runs = {"real": set_option(arguments, "--out", os.path.join(work, "real.rst")),
            "unchanged": prepare("unchanged", arguments, levels, None, {}, work)}
    expected = {}
    for name, mutate in CASES:
        faulted, faults, pattern = mutate(levels)
        for relative, text in faults.items():
            if text is not None and relative in levels[faulted].files:
                assert text != levels[faulted].text(relative), f"{name} left {relative} unchanged"
        expected[name] = (faulted, pattern)
        runs[name] = prepare(name, arguments, levels, faulted, faults, work)
    for level in levels.values():
        level.texts.clear()
        level.activity = None
    with concurrent.futures.ThreadPoolExecutor(max(1, args.jobs)) as pool:
        results = dict(zip(runs, pool.map(run, runs.values())))
    failures = 0

    real, unchanged = results["real"], results["unchanged"]
    if real.returncode != 0:
        failures += 1
        print(f"FAIL  real: exit {real.returncode} on the real runs")
        show(real)
    elif unchanged.returncode != 0 or unchanged.stderr.strip():
        failures += 1
        print(f"FAIL  unchanged: exit {unchanged.returncode} on the unchanged copies")
        show(unchanged)
    elif body(unchanged.stdout) != body(real.stdout) or INPUTS_SECTION not in unchanged.stdout:
        failures += 1
        print("FAIL  unchanged: the breakdown of the copies differs from that of the real runs")
    else:
        lines = unchanged.stdout.count("\n")
        print(f"pass  unchanged: exit 0, {lines} lines, the same breakdown as the real runs but for its inputs")

    for name, _ in CASES:
        result = results[name]
        faulted, pattern = expected[name]
        messages = MESSAGE.findall(result.stderr)
        good = (result.returncode == 1 and len(messages) == 1 and "Traceback" not in result.stderr
                and not result.stdout and not os.path.exists(os.path.join(work, name, "breakdown.rst"))
                and re.search(pattern, messages[0]) is not None and os.path.join(work, name, "") in messages[0])
        if good:
            print(f"pass  {name}: {messages[0].replace(work + os.sep, '')}")
        else:
            failures += 1
            print(f"FAIL  {name}: exit {result.returncode}, expected a message of {levels[faulted].name} "
                  f"matching '{pattern}'")
            show(result)

    total = len(CASES) + 1
    if failures:
        print(f"bad breakdown test: FAIL ({failures} of {total} cases)")
        return 1
    print(f"bad breakdown test: PASS ({total} cases)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
