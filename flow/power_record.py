#!/usr/bin/env python3
# Power record of the release at the workload

import argparse
import collections
import fnmatch
import json
import re
import sys
import tomllib
from pathlib import Path

import power_baseline as baseline
from power_baseline import GROUPS, KINDS, MEMORY_PINS, BaselineError, fail, mw, report, table

GATE_NAMES = {"rclk": "u_read_gate", "wclk": "u_write_gate", "clk": "u_gate"}


def number(text, path):
    try:
        return float(text.replace(",", ""))
    except ValueError:
        fail(f"{path}: not a number in a table: {text!r}")


def label(instance, pin):
    return f"``{instance.split('.')[1]}`` ``{pin}``"


# Give the lines of one section of a reStructuredText document
def section_lines(path, text, title):
    lines = text.splitlines()

    def heading(index):
        underline = lines[index + 1]
        return bool(lines[index]) and re.fullmatch(r"-+", underline) is not None and len(underline) == len(lines[index])

    starts = [index for index in range(len(lines) - 1) if lines[index] == title and heading(index)]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} sections titled {title!r}, not one")
    end = next((index for index in range(starts[0] + 2, len(lines) - 1) if heading(index)), len(lines))
    return lines[starts[0] + 2:end]


# Read the simple tables of one section
def section_tables(path, text, title):
    lines = section_lines(path, text, title)
    tables = []
    index = 0
    while index < len(lines):
        rule = lines[index]
        if not re.fullmatch(r"=+( +=+)*", rule):
            index += 1
            continue
        if index + 2 >= len(lines) or lines[index + 2] != rule:
            fail(f"{path}: a table of section {title!r} is not understood")
        spans = [match.start() for match in re.finditer(r"=+", rule)] + [None]

        def cells(line):
            return [line[spans[column]:spans[column + 1]].strip() for column in range(len(spans) - 1)]

        headers = cells(lines[index + 1])
        rows = []
        index += 3
        while index < len(lines) and lines[index] != rule:
            rows.append(cells(lines[index]))
            index += 1
        if index >= len(lines):
            fail(f"{path}: a table of section {title!r} has no closing rule")
        tables.append((headers, rows))
        index += 1
    return tables


def table_rows(path, tables, headers, title):
    for found, rows in tables:
        if found == headers:
            return rows
    fail(f"{path}: section {title!r} has no table with the columns {headers}")


# Read release 1.3's figures from its power baseline record
def read_baseline(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text()
    figures = {}

    # Take the window's length in cycles
    body = " ".join(section_lines(path, text, "How the figures were made"))
    match = re.search(r"\(([\d,]+) ``clk`` cycles\)", body)
    if not match:
        fail(f"{path}: the window's cycle count is not stated")
    figures["edges"] = int(number(match.group(1), path))

    # Take each memory clock pin's needed and registered cycles
    title = "Memory clock pins at the workload"
    tables = section_tables(path, text, title)
    rows = {row[0]: row for row in table_rows(path, tables, ["pin", "needed", "share", "registered", "extra"], title)}
    figures["needed"] = {}
    figures["registered"] = {}
    for _, instance, pin, _, column in MEMORY_PINS:
        row = rows.get(label(instance, pin))
        if row is None:
            fail(f"{path}: no row for {label(instance, pin)} in {title!r}")
        figures["needed"][column] = int(number(row[1], path))
        figures["registered"][column] = figures["needed"][column] if row[3] == "exact" else int(number(row[3], path))
    if len(rows) != len(MEMORY_PINS):
        fail(f"{path}: {title!r} lists {len(rows)} pins, not {len(MEMORY_PINS)}")

    # Take the groups and kinds of the release level
    title = "Power by group and kind"
    tables = section_tables(path, text, title)
    rows = {row[0]: row for row in
            table_rows(path, tables, ["group", "instances", "internal", "switching", "leakage", "sum"], title)}
    allowance_rows = [row for name, row in rows.items() if name.startswith("IR allowance")]
    if len(allowance_rows) != 1 or "total" not in rows or any(group not in rows for group in GROUPS):
        fail(f"{path}: the first table of {title!r} does not hold every group, the allowance and the total")
    figures["power_mw"] = number(rows["total"][5], path)
    for index, kind in enumerate(KINDS):
        figures[f"{kind}_power_mw"] = number(rows["total"][index + 2], path)
    for group in GROUPS:
        figures[f"{group}_rows_mw"] = number(rows[group][5], path)
    figures["allowance_mw"] = number(allowance_rows[0][5], path)

    # Take the macros' clock pins and the macro group
    title = "The macros by source"
    tables = section_tables(path, text, title)
    rows = {row[0]: row for row in table_rows(path, tables, ["source", "mW"], title)}
    clock_rows = [row for name, row in rows.items() if name.startswith("clock pins")]
    if len(clock_rows) != 1 or "macro group of the report" not in rows:
        fail(f"{path}: {title!r} has no clock pin row or no macro group row")
    figures["macro_clock_pins_mw"] = number(clock_rows[0][1], path)
    figures["macro_power_mw"] = number(rows["macro group of the report"][1], path)
    for group in GROUPS[1:]:
        figures[f"{group}_power_mw"] = figures[f"{group}_rows_mw"]
    if abs(figures["macro_rows_mw"] + figures["allowance_mw"] - figures["macro_power_mw"]) > 0.002:
        fail(f"{path}: the macro rows and the allowance do not add up to the macro group")
    if abs(sum(figures[f"{kind}_power_mw"] for kind in KINDS) + figures["allowance_mw"] - figures["power_mw"]) > 0.002:
        fail(f"{path}: the kinds and the allowance do not add up to the total")

    # Take the gated estimates and the clock tree
    title = "Power with the memory clocks gated"
    tables = section_tables(path, text, title)
    figures["estimates"] = table_rows(path, tables, ["case", "total", "macro group", "memory clock pins"], title)
    title = "The clock tree"
    tables = section_tables(path, text, title)
    rows = table_rows(path, tables, ["clock", "role", "cell", "instances", "internal", "switching", "leakage", "sum"],
                      title)
    figures["tree"] = {tuple(row[:3]): (int(number(row[3], path)), number(row[7], path)) for row in rows}
    report(f"Read release 1.3's figures from {path}: {figures['power_mw']:.3f} mW at the workload, "
           f"{sum(figures['needed'].values())} needed pin cycles over {figures['edges']} cycles")
    return figures


# Read the workload window that the bench printed
def read_bench_window(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text()
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{path}: the bench did not pass")
    window = []
    for name in ("window_start_ns", "window_end_ns"):
        found = re.findall(rf"^FIGURE {name} (\d+)$", text, re.M)
        if len(found) != 1:
            fail(f"{path} gives {name} {len(found)} times, not once")
        window.append(float(found[0]))
    return window


# Give each memory clock pin its gate and the gate's enable kind in the flow
def read_gate_kinds(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    match = re.search(r"^set registered_gate_pattern \{(\S+)\}$", path.read_text(), re.M)
    if not match:
        fail(f"{path} sets no registered_gate_pattern")
    kinds = {}
    for _, instance, pin, _, column in MEMORY_PINS:
        gate = f"{instance.rsplit('.', 1)[0]}.{GATE_NAMES[pin]}.u_cell"
        kinds[column] = (gate, "registered" if fnmatch.fnmatchcase(gate, match.group(1)) else "exact")
    if not any(kind == "registered" for _, kind in kinds.values()):
        fail(f"{path}: registered_gate_pattern {match.group(1)} matches no memory clock gate")
    return kinds


# Count each pin's needed and clocked cycles over the window
def count_pins(path, start_ns, end_ns, kinds):
    cycles = baseline.read_cycles(path, start_ns, end_ns)
    for _, _, _, _, column in MEMORY_PINS:
        wrapper = column.split(".")[0]
        for field in (f"{column}.needed", f"{column}.gate", f"{wrapper}.test"):
            if field not in cycles[0]:
                fail(f"{path} has no column {field}")

    # Hold the edges to the window
    times = [cycle["time_ps"] for cycle in cycles]
    steps = collections.Counter(later - earlier for earlier, later in zip(times, times[1:]))
    if len(steps) != 1:
        fail(f"{path}: the clk edges in the window are not evenly spaced (steps in ps: {dict(steps)})")
    period_ps = next(iter(steps))
    if times[-1] + period_ps < end_ns * 1000:
        fail(f"{path} ends at {times[-1] / 1000:g} ns, before the window ends at {end_ns:g} ns")
    if times[0] - period_ps >= start_ns * 1000:
        fail(f"{path} starts at {times[0] / 1000:g} ns, after the window starts at {start_ns:g} ns")
    report(f"Counted {len(cycles)} clk edges of {period_ps} ps from {start_ns:g} to {end_ns:g} ns")

    pins = {column: collections.Counter() for _, _, _, _, column in MEMORY_PINS}
    clocked_per_cycle = collections.Counter()
    needed_per_cycle = collections.Counter()
    for cycle in cycles:
        clocked_here = 0
        needed_here = 0
        for _, _, _, _, column in MEMORY_PINS:
            wrapper = column.split(".")[0]
            needed = bool(cycle[f"{column}.needed"])
            clocked = bool(cycle[f"{column}.gate"] or cycle[f"{wrapper}.test"])
            counts = pins[column]
            counts["needed"] += needed
            counts["clocked"] += clocked
            counts["outside"] += needed and not clocked
            counts["extra"] += clocked and not needed
            counts["test"] += bool(cycle[f"{wrapper}.test"])
            clocked_here += clocked
            needed_here += needed
        clocked_per_cycle[clocked_here] += 1
        needed_per_cycle[needed_here] += 1

    # Stop on an access that finds its gate closed, or an exact gate that opens without one
    outside = {column: counts["outside"] for column, counts in pins.items() if counts["outside"]}
    if outside:
        fail(f"{path}: needed cycles outside a clocked one: {outside}")
    loose = {column: counts["extra"] for column, counts in pins.items()
             if counts["extra"] and kinds[column][1] == "exact"}
    if loose:
        fail(f"{path}: gates on exact enables open without an access: {loose}")
    bist_cycles = sum(cycle["bist_mode"] for cycle in cycles)
    return pins, len(cycles), period_ps, bist_cycles, needed_per_cycle, clocked_per_cycle


# Read the configuration's estimate of the macros' bus pins
def read_bus_estimate(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    goals = tomllib.loads(path.read_text()).get("goal", [])
    values = [goal.get("value", "") for goal in goals if goal.get("figure") == "power_with_bus_pins_mw"]
    match = re.fullmatch(r"power_mw \+ ([0-9.]+)", values[0]) if len(values) == 1 else None
    if not match:
        fail(f"{path} has no goal power_with_bus_pins_mw of the form power_mw + N")
    return float(match.group(1))


def change(old, new):
    return f"{new - old:+.3f}"


def main():
    parser = argparse.ArgumentParser(description="Memory clock pins and power of the release at the workload")
    parser.add_argument("--cycles", required=True, type=Path)
    parser.add_argument("--bench-log", required=True, type=Path)
    parser.add_argument("--baseline", required=True, type=Path)
    parser.add_argument("--settings", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--build", type=Path)
    parser.add_argument("--level")
    parser.add_argument("--limits", type=Path)
    parser.add_argument("--configuration", type=Path)
    parser.add_argument("--sources", type=Path)
    parser.add_argument("--tree", type=Path)
    arguments = parser.parse_args()
    signoff_arguments = (arguments.level, arguments.limits, arguments.configuration, arguments.sources,
                         arguments.tree)
    if arguments.build and not all(signoff_arguments):
        fail("--build needs --level, --limits, --configuration, --sources and --tree")

    # Count the memory clock pins on the RTL run
    previous = read_baseline(arguments.baseline)
    start_ns, end_ns = read_bench_window(arguments.bench_log)
    kinds = read_gate_kinds(arguments.settings)
    report(f"Gate kinds from {arguments.settings}: "
           f"{sum(kind == 'exact' for _, kind in kinds.values())} exact, "
           f"{sum(kind == 'registered' for _, kind in kinds.values())} registered")
    pins, edges, period_ps, bist_cycles, needed_per_cycle, clocked_per_cycle = \
        count_pins(arguments.cycles, start_ns, end_ns, kinds)
    if edges != previous["edges"]:
        fail(f"the window holds {edges} clk edges, release 1.3's {previous['edges']}")
    needed_total = sum(counts["needed"] for counts in pins.values())
    clocked_total = sum(counts["clocked"] for counts in pins.values())
    test_total = sum(counts["test"] for counts in pins.values())
    previous_needed = sum(previous["needed"].values())
    previous_registered = sum(previous["registered"].values())
    report(f"Needed pin cycles {needed_total}, clocked {clocked_total}, none outside a clocked one; "
           f"mean clocked pins a cycle {clocked_total / edges:.2f}")

    pin_rows = []
    for _, instance, pin, _, column in MEMORY_PINS:
        counts = pins[column]
        pin_rows.append([label(instance, pin), f"{previous['needed'][column]:,}",
                         f"{previous['registered'][column]:,}", kinds[column][1], f"{counts['needed']:,}",
                         f"{counts['clocked']:,}", f"{counts['extra']:,}", counts["outside"]])
    pin_rows.append(["all 22 pins", f"{previous_needed:,}", f"{previous_registered:,}", "",
                     f"{needed_total:,}", f"{clocked_total:,}", f"{clocked_total - needed_total:,}", 0])
    pin_rows.append(["mean a cycle", f"{previous_needed / edges:.2f}", f"{previous_registered / edges:.2f}", "",
                     f"{needed_total / edges:.2f}", f"{clocked_total / edges:.2f}",
                     f"{(clocked_total - needed_total) / edges:.2f}", ""])
    pin_title = f"Memory clock pins over {start_ns:g} to {end_ns:g} ns ({edges:,} clk cycles)"
    pin_note = (f"Cycles in which each pin's macro enable (needed) and its gate (clocked) are asserted at a clk edge, "
                f"on the working tree's RTL, beside release 1.3's needed cycles and its registered superset. "
                f"An exact gate takes the macro's own enable, a registered gate a superset decided from registers. "
                f"Clocked pins a cycle: {dict(sorted(clocked_per_cycle.items()))}, needed pins a cycle: "
                f"{dict(sorted(needed_per_cycle.items()))}. {bist_cycles} cycles are in BIST mode and a test "
                f"enable holds a gate open in {test_total} pin cycles.")
    pin_table = table(["pin", "1.3 needed", "1.3 registered", "1.4 enable", "1.4 needed", "1.4 clocked", "extra",
                       "outside"], pin_rows)
    summary = {
        "window_ns": [start_ns, end_ns], "edges": edges, "period_ps": period_ps, "bist_cycles": bist_cycles,
        "test_enable_pin_cycles": test_total,
        "pins": {column: dict(counts, kind=kinds[column][1], gate=kinds[column][0]) for column, counts in pins.items()},
        "needed_per_cycle_mean": needed_total / edges, "clocked_per_cycle_mean": clocked_total / edges,
        "clocked_per_cycle": dict(sorted(clocked_per_cycle.items())),
    }

    # Estimate the clock pins' power from the counts at release 1.3's cost of a clocked pin cycle
    pin_cycle_mw = previous["macro_clock_pins_mw"] / (len(MEMORY_PINS) * edges)
    counted_mw = pin_cycle_mw * clocked_total
    saved_mw = previous["macro_clock_pins_mw"] - counted_mw
    estimate_rows = [row[:4] for row in previous["estimates"]]
    estimate_rows.append(["release 1.4 gates as counted", mw(previous["power_mw"] - saved_mw),
                          mw(previous["macro_power_mw"] - saved_mw), mw(counted_mw)])
    estimate_note = ("Release 1.3's rows are its power baseline record's. The release's row charges each clocked pin "
                     "cycle as release 1.3's clock pins cost a cycle, and keeps every other figure of release 1.3. "
                     "The clock gates' own power is not included. Every row is an estimate.")
    summary["clock_pins_counted_mw"] = counted_mw
    report(f"Memory clock pins at the counted cycles: {counted_mw:.3f} mW (estimate)")

    arguments.out.mkdir(parents=True, exist_ok=True)
    sections = [(pin_title, pin_note, pin_table)]
    if not arguments.build:
        sections.append(("Power with the memory clocks gated, mW (estimate)", estimate_note,
                         table(["case", "total", "macro group", "memory clock pins"], estimate_rows)))
        write(arguments.out, "pins", sections, summary)
        report("POWER RECORD PINS DONE")
        return

    # Read the level's sign-off run with the baseline's readers
    run = arguments.build / "signoff" / arguments.level
    report(f"Power of {arguments.level} from {run}")
    run_data = baseline.read_run(run, arguments.sources, arguments.limits, arguments.tree)
    figures = run_data.figures
    if (figures["bench_window_start_ns"], figures["bench_window_end_ns"]) != (start_ns, end_ns):
        fail(f"the sign-off run's window {figures['bench_window_start_ns']:g} to {figures['bench_window_end_ns']:g} "
             f"ns differs from the bench run's {start_ns:g} to {end_ns:g} ns")
    parts = baseline.breakdown(run_data)
    tree_rows = baseline.clock_tree_rows(parts.clock_rows, run_data.tree_cells)
    bus_estimate = read_bus_estimate(arguments.configuration)

    # Hold each pin's counts to the netlist's activity
    activity = run_data.activity
    period_s = parts.period_s
    if abs(period_s * 1e12 - period_ps) > 1.0:
        fail(f"the activity's clk period {period_s * 1e12:.1f} ps differs from the bench run's {period_ps} ps")
    activity_rows = []
    worst = 0.0
    for _, instance, pin, enable_pin, column in MEMORY_PINS:
        clock_key = f"{instance}.{pin}"
        enable_key = f"{instance}.{enable_pin}"
        for key in (clock_key, enable_key):
            if key not in activity:
                fail(f"no activity for {key}")
        clock_share = activity[clock_key][0] * period_s / 2.0
        duty = activity[enable_key][1]
        clocked_share = pins[column]["clocked"] / edges
        needed_share = pins[column]["needed"] / edges
        worst = max(worst, abs(clock_share - clocked_share), abs(duty - needed_share))
        pin_mw = parts.pin_energy[(instance, pin)] * activity[clock_key][0] * 1e-9
        activity_rows.append([label(instance, pin), f"{clocked_share:.4f}", f"{clock_share:.4f}",
                              f"{needed_share:.4f}", f"{duty:.4f}", mw(pin_mw)])
    report(f"Clocked and needed shares agree with the netlist's activity within {worst:.4f}")
    if worst > 0.001:
        fail(f"the RTL run's clocked or needed shares differ from the netlist's activity by up to {worst:.4f}")

    # Set the release beside release 1.3
    rows = []
    entries = [
        ("total", "power_mw", figures["power_mw"]),
        (f"total with the bus pins' estimate (+{bus_estimate:g})", None, figures["power_mw"] + bus_estimate),
        ("macro group", "macro_power_mw", figures["macro_power_mw"]),
        ("of which memory clock pins", "macro_clock_pins_mw", parts.clock_pin_mw),
        ("of which IR allowance", "allowance_mw", parts.allowance),
    ] + [(group, f"{group}_power_mw", figures[f"{group}_power_mw"]) for group in GROUPS[1:]] + \
        [(f"{kind} (all groups)", f"{kind}_power_mw", figures[f"{kind}_power_mw"]) for kind in KINDS]
    for name, key, value in entries:
        old = previous[key] if key else previous["power_mw"] + bus_estimate
        rows.append([name, mw(old), mw(value), change(old, value)])
    compare_note = (f"Release 1.3's figures are those of its power baseline record, the release's from "
                    f"{run}/report.json and its power and activity folders. The macro figures rest on typical-only "
                    f"macro Liberty and are estimates. The address and data buses by Liberty and this activity come "
                    f"to {parts.bus_pin_mw:.3f} mW, which sign-off leaves out.")
    estimate_rows.append(["release 1.4 as signed off", mw(figures["power_mw"]), mw(figures["macro_power_mw"]),
                          mw(parts.clock_pin_mw)])

    # Set the clock group beside release 1.3's
    current_tree = {tuple(row[:3]): row[3:] for row in tree_rows}
    tree_table = []
    for key in dict.fromkeys(list(current_tree) + list(previous["tree"])):
        old = [f"{previous['tree'][key][0]:,}", mw(previous["tree"][key][1])] if key in previous["tree"] else ["", ""]
        new = [f"{current_tree[key][0]:,}"] + current_tree[key][1:] if key in current_tree else [""] * 5
        tree_table.append(list(key) + old + new)
    clock_total = sum(parts.totals["clock"])

    sections += [
        ("Memory clock pins against the netlist's activity",
         "Share of the window in which the RTL run clocks or needs each pin, beside the toggle rate of the macro's "
         "clock pin (two toggles a clocked cycle) and the duty of its enable pin in sign-off's activity, and the "
         "clock pin's power from its Liberty energy (estimate).",
         table(["pin", "clocked", "clock pin", "needed", "enable duty", "clock pin mW"], activity_rows)),
        (f"Power by group and kind ({arguments.level}), mW", compare_note,
         table(["figure", "release 1.3", "release 1.4", "change"], rows)),
        ("Power with the memory clocks gated, mW", estimate_note + " The last row is sign-off's.",
         table(["case", "total", "macro group", "memory clock pins"], estimate_rows)),
        ("Clock group by clock, role and cell, mW",
         f"The release's clock group holds {parts.counts['clock']:,} cells and {clock_total:.3f} mW.",
         table(["clock", "role", "cell", "1.3 instances", "1.3 sum", "1.4 instances", "internal", "switching",
                "leakage", "sum"], tree_table)),
    ]
    summary.update({
        "level": arguments.level, "figures": figures, "sources_differing": run_data.differing,
        "groups_mw": {group: dict(zip(KINDS, parts.totals[group])) for group in GROUPS},
        "allowance_mw": parts.allowance, "gaps_mw": parts.gaps, "macro_clock_pins_mw": parts.clock_pin_mw,
        "macro_bus_pins_mw": parts.bus_pin_mw, "power_with_bus_estimate_mw": figures["power_mw"] + bus_estimate,
        "activity_worst_share_difference": worst,
    })
    write(arguments.out, "record", sections, summary)
    report("POWER RECORD DONE")


# Write the sections and the summary
def write(out, name, sections, summary):
    text = []
    for title, note, body in sections:
        text += [title, "-" * len(title), ""]
        if note:
            text += [note, ""]
        text += [body, ""]
    (out / f"{name}.rst").write_text("\n".join(text))
    (out / f"{name}.json").write_text(json.dumps(summary, indent=1))
    report(f"Wrote {out / name}.rst and {name}.json")


if __name__ == "__main__":
    try:
        main()
    except BaselineError as error:
        print(f"POWER RECORD ERROR: {error}", file=sys.stderr)
        sys.exit(1)
