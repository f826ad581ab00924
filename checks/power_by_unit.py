#!/usr/bin/env python3

import argparse
import collections
import json
import math
import pathlib
import re
import sys
import tomllib

TOLERANCE = 0.01
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def read_report(folder):
    report = json.loads(need(folder / "report.json").read_text())
    figures = report.get("figures", {})
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"report.json has no figure {name}")
    return report


def read_instances(folder):
    path = need(folder / "power" / "instances.tsv")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise Failure(f"{path}:1: header is not {' '.join(HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise Failure(f"{path}:{number}: not 6 tab-separated fields: {line.rstrip()!r}")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: not a number: {line.rstrip()!r}")
            if any(math.isnan(value) or value < 0 for value in values):
                raise Failure(f"{path}:{number}: negative or NaN power: {line.rstrip()!r}")
            internal, switching, leakage, total = values
            if abs(internal + switching + leakage - total) > 1e-6 * max(total, 1e-9):
                raise Failure(f"{path}:{number}: total is not the sum of its parts")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_macro_mw(limits):
    # included files add up, as in the configuration
    found = {}
    pending = [limits]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        data = tomllib.loads(need(path).read_text())
        includes = data.get("include", [])
        if isinstance(includes, str):
            includes = [includes]
        pending.extend(pathlib.Path(name) for name in includes)
        found.update(data.get("power", {}).get("macro_mw", {}))
    return found


def read_netlist(folder):
    path = need(folder / "layout" / "final.v")
    text = path.read_text()
    body = text[text.find(";") + 1:]
    instances = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout")):
            continue
        if statement == "endmodule":
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            if statement.startswith("endmodule"):
                continue
            raise Failure(f"{path}: can't read statement {statement[:80]!r}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", connections):
            pins[pin] = [net.lstrip("\\") for net in re.split(r"[\s,{}]+", nets) if net]
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        raise Failure(f"{path}: no instances")
    return instances


def read_activity(folder):
    path = need(folder / "activity" / "activity.tcl")
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with path.open() as lines:
        for number, line in enumerate(lines, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = pattern.match(line.rstrip("\n"))
            if not match:
                raise Failure(f"{path}:{number}: can't read {line.rstrip()!r}")
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def cell_class(name, cell):
    if cell.startswith("fakeram"):
        return "SRAM macros"
    if name.startswith("clkbuf"):
        return "clock buffers"
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "flip-flops"
    return "other logic"


def name_row(name):
    if "." in name:
        unit = name.split(".", 1)[0]
        return re.sub(r"\[\d+\]$", "", unit)
    patterns = [
        (r"clkbuf|clknet", "clock tree buffers"),
        (r"hold\d+$", "hold buffers"),
        (r"(rebuffer|load_slew|split|wire|max_length)\d+$", "repair buffers"),
        (r"(input|output)\d+$", "port buffers"),
        (r"spare_", "spare cells"),
        (r"(FILLER|TAP_|PHY_EDGE|DECAP)", "fill and taps"),
        (r"_\d+_$", None),
        (r"remap\d+$", None),
    ]
    for pattern, row in patterns:
        if re.match(pattern, name):
            return row
    raise Failure(f"instance {name} has no unit and no known kind")


# the units whose registers, macros, gates or output ports each unnamed gate reaches, through other
# unnamed gates and through hold and repair buffers
def attribute_logic(netlist, rows_by_name):
    sinks = collections.defaultdict(list)
    for name, (cell, pins) in netlist.items():
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS:
                continue
            for net in nets:
                sinks[net].append(name)
    outputs = {}
    for name, (cell, pins) in netlist.items():
        nets = [net for pin, nets in pins.items() if pin in OUTPUT_PINS for net in nets]
        if not nets and not cell.startswith("TIE") and not name.startswith("spare_"):
            raise Failure(f"netlist: {name} ({cell}) has no output pin that this script knows")
        outputs[name] = nets

    def terminal(name):
        row = rows_by_name[name]
        if row is None or row in ("hold buffers", "repair buffers"):
            return None
        if row == "port buffers":
            return "logic to output ports" if name.startswith("output") else "port buffers"
        return row

    reach = {}
    for start in netlist:
        if start in reach or terminal(start) is not None:
            continue
        stack = [(start, False)]
        active = set()
        while stack:
            name, done = stack.pop()
            if done:
                units = set()
                for net in outputs[name]:
                    for sink in sinks.get(net, []):
                        row = terminal(sink)
                        units |= {row} if row is not None else reach[sink]
                reach[name] = frozenset(units)
                active.discard(name)
                continue
            if name in reach:
                continue
            if name in active:
                raise Failure(f"netlist: combinational loop through {name}")
            active.add(name)
            stack.append((name, True))
            for net in outputs[name]:
                for sink in sinks.get(net, []):
                    if terminal(sink) is None and sink not in reach:
                        stack.append((sink, False))
    return reach


def table(headings, rows):
    cells = [headings] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headings))]
    numeric = [all(re.fullmatch(r"[-+]?[\d.]*", row[i]) for row in cells[1:]) for i in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(cells):
        parts = [value.rjust(width) if right else value.ljust(width)
                 for value, width, right in zip(row, widths, numeric)]
        lines.append("  ".join(parts).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def mw(value):
    return f"{value * 1e3:.3f}"


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), 1e-6)


def main():
    parser = argparse.ArgumentParser(description="power of a sign-off run by unit, cell class and register group")
    parser.add_argument("folder", type=pathlib.Path, help="sign-off run folder (build/signoff/NAME)")
    parser.add_argument("--limits", type=pathlib.Path,
                        help="limits file with [power] macro_mw (default signoff/NAME.limits.toml)")
    parser.add_argument("--registers", type=int, default=30, help="register groups to list")
    arguments = parser.parse_args()
    folder = arguments.folder

    report = read_report(folder)
    figures = report["figures"]
    rows = read_instances(folder)
    netlist = read_netlist(folder)
    activity = read_activity(folder)
    limits = arguments.limits or pathlib.Path("signoff") / f"{report['name']}.limits.toml"
    macro_mw = read_macro_mw(limits)
    failures = []

    # report groups
    print(f"Run {folder}, configuration {report['name']}, verdict {report.get('verdict')}")
    print()
    print(table(["Figure of report.json", "mW"], [[name, f"{figures[name]:.3f}"] for name in FIGURES]))
    print()

    # instance totals against the report
    totals = [sum(row[i] for row in rows) for i in range(2, 6)]
    for index, name in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        if not close(totals[index] * 1e3, figures[name]):
            failures.append(f"instances.tsv {name[:-9]} {totals[index] * 1e3:.3f} mW "
                            f"against {figures[name]:.3f} mW")

    macro_counts = collections.Counter(row[1] for row in rows if row[1].startswith("fakeram"))
    for cell in macro_counts:
        if cell not in macro_mw:
            failures.append(f"{limits} gives no macro_mw for {cell}")
    fixed_limits = sum(count * macro_mw.get(cell, 0.0) for cell, count in macro_counts.items())
    fixed_report = figures["power_mw"] - totals[3] * 1e3
    if not close(fixed_report, fixed_limits):
        failures.append(f"power_mw less instances.tsv is {fixed_report:.3f} mW, "
                        f"the limits' macro_mw give {fixed_limits:.3f} mW")
    print(table(["Sum", "mW"], [
        ["instances.tsv, internal", mw(totals[0])],
        ["instances.tsv, switching", mw(totals[1])],
        ["instances.tsv, leakage", mw(totals[2])],
        ["instances.tsv, total", mw(totals[3])],
        ["power_mw less instances.tsv", f"{fixed_report:.3f}"],
        [f"macro_mw of {limits}, {sum(macro_counts.values())} macros", f"{fixed_limits:.3f}"],
    ]))
    print()

    # cell classes
    classes = collections.OrderedDict((name, [0, 0.0, 0.0, 0.0, 0.0]) for name in
                                      ["flip-flops", "clock gates", "clock buffers", "SRAM macros", "other logic"])
    for name, cell, *values in rows:
        entry = classes[cell_class(name, cell)]
        entry[0] += 1
        for i in range(4):
            entry[i + 1] += values[i]
    print(table(["Cell class", "Cells", "Internal mW", "Switching mW", "Leakage mW", "Total mW"],
                [[name, entry[0]] + [mw(value) for value in entry[1:]] for name, entry in classes.items()]))
    print()
    fixed_w = fixed_report * 1e-3
    matches = [
        ("clock_power_mw", "clock buffers and clock gates", classes["clock buffers"][4] + classes["clock gates"][4]),
        ("sequential_power_mw", "flip-flops", classes["flip-flops"][4]),
        ("combinational_power_mw", "other logic", classes["other logic"][4]),
        ("macro_power_mw", "SRAM macros and macro_mw", classes["SRAM macros"][4] + fixed_w),
    ]
    lines = []
    for figure, source, value in matches:
        difference = value * 1e3 - figures[figure]
        lines.append([figure, source, mw(value), f"{figures[figure]:.3f}", f"{difference:+.3f}"])
        if not close(value * 1e3, figures[figure]):
            failures.append(f"{figure}: {source} give {value * 1e3:.3f} mW against {figures[figure]:.3f} mW")
    print(table(["Group", "Cell classes", "Sum mW", "Report mW", "Difference mW"], lines))
    print()

    # units, with unnamed logic shared among the units it feeds
    rows_by_name = {}
    for name, cell, *values in rows:
        rows_by_name[name] = None if cell.startswith("fakeram") else name_row(name)
    for name in netlist:
        if name not in rows_by_name:
            failures.append(f"netlist instance {name} is not in instances.tsv")
    for name, cell, *values in rows:
        if rows_by_name[name] != "fill and taps" and name not in netlist:
            failures.append(f"instances.tsv instance {name} is not in the netlist")
    if failures:
        raise Failure("; ".join(failures[:5]))
    reach = attribute_logic(netlist, {name: rows_by_name.get(name, "fill and taps") for name in netlist})

    units = collections.defaultdict(lambda: [0.0, 0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, *values in rows:
        if cell.startswith("fakeram"):
            continue
        row = rows_by_name[name]
        if row is None:
            targets = sorted(reach.get(name, ())) or ["unattributed logic"]
            share = 1.0 / len(targets)
            for target in targets:
                entry = units[target]
                entry[0] += share
                for i in range(4):
                    entry[i + 2] += values[i] * share
                entry[6] += values[3] * share
        else:
            entry = units[row]
            entry[0] += 1
            entry[1] += 1 if cell_class(name, cell) == "flip-flops" else 0
            for i in range(4):
                entry[i + 2] += values[i]
    own_rows = ["clock tree buffers", "hold buffers", "repair buffers", "port buffers", "logic to output ports",
                "spare cells", "fill and taps", "unattributed logic"]
    unit_rows = sorted((row for row in units if row not in own_rows), key=lambda row: -units[row][5])
    lines = []
    for row in unit_rows + [row for row in own_rows if row in units]:
        entry = units[row]
        lines.append([row, f"{entry[0]:.0f}", entry[1], mw(entry[2]), mw(entry[3]), mw(entry[4]),
                      mw(entry[5]), mw(entry[6])])
    standard = [sum(units[row][i] for row in units) for i in range(7)]
    lines.append(["standard cells", f"{standard[0]:.0f}", standard[1], mw(standard[2]), mw(standard[3]),
                  mw(standard[4]), mw(standard[5]), mw(standard[6])])
    print(table(["Unit", "Cells", "Flops", "Internal mW", "Switching mW", "Leakage mW", "Total mW",
                 "Of it, unnamed logic mW"], lines))
    print()

    # macros
    lines = []
    macro_total = [0.0] * 5
    for name, cell, internal, switching, leakage, total in rows:
        if not cell.startswith("fakeram"):
            continue
        fixed = macro_mw.get(cell, 0.0) * 1e-3
        values = [internal, switching, leakage, fixed, total + fixed]
        macro_total = [a + b for a, b in zip(macro_total, values)]
        lines.append([name, cell] + [mw(value) for value in values])
    lines.append(["SRAM macros", ""] + [mw(value) for value in macro_total])
    print(table(["Macro", "Cell", "Internal mW", "Switching mW", "Leakage mW", "macro_mw", "Total mW"], lines))
    print()

    # register groups: clock edges and output transitions from the workload's activity
    clock_rate = activity.get("clk")
    if not clock_rate:
        raise Failure("activity.tcl has no activity of clk")
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, cell, internal, switching, leakage, total in rows:
        if cell_class(name, cell) != "flip-flops" or "." not in name:
            continue
        group = re.sub(r"\$.*", "", name)
        group = re.sub(r"\[\d+\]$", "", group)
        group = re.sub(r"\[\d+\]", "[*]", group)
        clock_pin = activity.get(f"{name}.CLK")
        output = activity.get(f"{name}.QN", activity.get(f"{name}.Q"))
        if clock_pin is None or output is None:
            raise Failure(f"activity.tcl has no activity of {name}")
        entry = groups[group]
        entry[0] += 1
        entry[1] += total
        entry[2] += clock_pin / clock_rate
        entry[3] += 2 * output / clock_rate
    lines = []
    for group, entry in sorted(groups.items(), key=lambda item: -item[1][1])[:arguments.registers]:
        count = entry[0]
        lines.append([group, count, mw(entry[1]), f"{100 * entry[2] / count:.1f}", f"{entry[3] / count:.3f}"])
    print(table(["Register group", "Flops", "Total mW", "Clocked % of clk cycles",
                 "Output transitions a clk cycle"], lines))

    if failures:
        raise Failure("; ".join(failures))
    print()
    print(f"POWER BY UNIT PASS: sums within {100 * TOLERANCE:.0f}% of report.json")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"POWER BY UNIT FAIL: {failure}", file=sys.stderr)
        sys.exit(1)
