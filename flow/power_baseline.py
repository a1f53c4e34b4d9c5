#!/usr/bin/env python3
# Power baseline at the workload

import argparse
import collections
import hashlib
import json
import math
import re
import sys
import tomllib
from types import SimpleNamespace
from pathlib import Path

GROUPS = ("macro", "clock", "sequential", "combinational")
KINDS = ("internal", "switching", "leakage")
REGISTER_MASTERS = re.compile(r"^(SDF|DFF|DLL|DHL)")

# Memory clock pins: wrapper, instance in the netlist, macro pin, probe column
MEMORY_PINS = [
    ("fifo_cpy", "u_intake.u_fifo_cpy.u_macro", "rclk", "ren_in", "fifo_cpy.read"),
    ("fifo_cpy", "u_intake.u_fifo_cpy.u_macro", "wclk", "wen_in", "fifo_cpy.write"),
    ("fifo_rel", "u_intake.u_fifo_rel.u_macro", "rclk", "ren_in", "fifo_rel.read"),
    ("fifo_rel", "u_intake.u_fifo_rel.u_macro", "wclk", "wen_in", "fifo_rel.write"),
    ("cfg0", "u_config.u_cfg0.u_macro", "clk", "ce_in", "cfg0.enable"),
    ("cfg1", "u_config.u_cfg1.u_macro", "clk", "ce_in", "cfg1.enable"),
]
for bank in range(4):
    MEMORY_PINS += [
        (f"state{bank}", f"u_meter.u_state{bank}.u_macro", "rclk", "ren_in", f"state{bank}.read"),
        (f"state{bank}", f"u_meter.u_state{bank}.u_macro", "wclk", "wen_in", f"state{bank}.write"),
    ]
for bank in range(4):
    MEMORY_PINS += [
        (f"count{bank}", f"u_counters.u_count{bank}.u_macro", "rclk", "ren_in", f"count{bank}.read"),
        (f"count{bank}", f"u_counters.u_count{bank}.u_macro", "wclk", "wen_in", f"count{bank}.write"),
    ]

# Pins whose enable depends on the same cycle's arbiter grant
GRANT_PINS = {"fifo_cpy.read", "fifo_cpy.write", "fifo_rel.read", "fifo_rel.write", "cfg0.enable", "cfg1.enable",
              "state0.read", "state1.read", "state2.read", "state3.read"}

OP_COMMIT = 3
OP_STATE_READ = 4


class BaselineError(Exception):
    pass


def fail(message):
    raise BaselineError(message)


def report(message):
    print(message, flush=True)


# Read sign-off's figures
def read_figures(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    power = data.get("checks", {}).get("power")
    if not isinstance(power, dict) or "figures" not in power:
        fail(f"{path} has no power section")
    names = ["power_mw", "workload_ns"] + [f"{kind}_power_mw" for kind in KINDS] + \
        [f"{group}_power_mw" for group in GROUPS]
    figures = {}
    for name in names:
        entry = power["figures"].get(name)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            fail(f"{path}: the power section has no figure {name}")
        figures[name] = float(entry["value"])
    for name in ("bench_window_start_ns", "bench_window_end_ns"):
        if not isinstance(data.get("figures", {}).get(name), (int, float)):
            fail(f"{path} has no figure {name}")
        figures[name] = float(data["figures"][name])
    if power.get("status") != "pass":
        fail(f"{path}: the power check did not pass ({power.get('status')})")
    return figures


# Hold the simulated sources to those that the sign-off run read
def compare_sources(path, sources):
    inputs = json.loads(path.read_text()).get("inputs", {})
    if not inputs:
        fail(f"{path} lists no inputs")
    memory_files = re.compile(r"^(macros/.*|rtl/(mem_.*|mcg_(intake|config|meter|counters|refresh|mbist)|skyros_mcg)\.v)$")
    differing = []
    for file in sorted(sources.rglob("*")):
        if not file.is_file() or file.suffix not in (".v", ".sv"):
            continue
        relative = file.relative_to(sources).as_posix()
        digests = [digest for key, digest in inputs.items() if key == relative or key.endswith("/" + relative)]
        digest = hashlib.sha256(file.read_bytes()).hexdigest()
        if memory_files.match(relative):
            if digests != [digest]:
                fail(f"{relative} of the simulated sources is not the one that the sign-off run read")
        elif digests and digest not in digests:
            differing.append(relative)
    return differing


# Read each instance's power
def read_instances(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    rows = []
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                values = [float(value) * 1e3 for value in fields[2:5]]
            except ValueError:
                fail(f"{path}:{number}: not a number in {line.strip()}")
            rows.append((fields[0], fields[1], values))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


# Split Liberty text into nested groups
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"name": "", "args": "", "attrs": {}, "children": []}
    stack = [root]
    position = 0
    pattern = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(([^)]*)\)\s*;?)',
                         re.S)
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = pattern.match(text, position)
        if not match:
            fail(f"Liberty text not understood near: {text[position:position + 60]!r}")
        if match.group(1):
            group = {"name": match.group(1), "args": match.group(2).strip().strip('"'), "attrs": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group(0).strip() == "}":
            stack.pop()
            if not stack:
                fail("Liberty text has an unmatched brace")
        elif match.group(3):
            stack[-1]["attrs"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["attrs"].setdefault(match.group(5), []).append(match.group(6))
        position = match.end()
    if len(stack) != 1:
        fail("Liberty text ends inside a group")
    return root


def energy_values(group):
    values = []
    for table in group["children"]:
        if table["name"] in ("rise_power", "fall_power"):
            for entry in table["attrs"].get("values", []):
                values += [float(value) for value in re.findall(r"[-+0-9.eE]+", entry)]
    return values


# Read the macros' energies and leakage
def read_macro_liberty(paths):
    macros = {}
    for path in paths:
        root = liberty_groups(path.read_text())
        names = []
        for library in root["children"]:
            for cell in (child for child in library["children"] if child["name"] == "cell"):
                if "cell_leakage_power" not in cell["attrs"]:
                    fail(f"{path}: cell {cell['args']} has no leakage")
                pins = {}
                clock_pins = set()
                for pin in (child for child in cell["children"] if child["name"] in ("pin", "bus")):
                    energies = []
                    for power in (child for child in pin["children"] if child["name"] == "internal_power"):
                        energies += energy_values(power)
                    for timing in (child for child in pin["children"] if child["name"] == "timing"):
                        if timing["attrs"].get("timing_type", "").startswith("setup"):
                            clock_pins.add(timing["attrs"]["related_pin"].strip('"'))
                    if energies:
                        if max(energies) - min(energies) > 1e-9:
                            fail(f"{path}: {cell['args']}/{pin['args']} has energies that vary, {energies}")
                        pins[pin["args"]] = (energies[0], "bus" if pin["name"] == "bus" else "pin")
                if not clock_pins:
                    fail(f"{path}: no clock pin found in {cell['args']}")
                names.append(cell["args"])
                macros[cell["args"]] = {"leakage_mw": float(cell["attrs"]["cell_leakage_power"]) * 1e-3,
                                        "pins": pins, "clock_pins": clock_pins}
        report(f"Read {path.name}: {', '.join(names)}")
    if not macros:
        fail("no macro Liberty read")
    return macros


# Read the workload's pin activity
def read_activity(path):
    if not path.is_file():
        fail(f"{path} does not exist")
    setter = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    applier = re.compile(r"^\s*(foreach .*\{|set name \[string map .*\]|"
                         r"if \{\[info exists ::so::activity\(\$name\)\]\} \{ \$setter .* \}|\})$")
    activity = {}
    with path.open() as handle:
        for number, line in enumerate(handle, start=1):
            line = line.rstrip("\n")
            match = setter.match(line)
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    fail(f"{path}:{number}: not a number in {line}")
            elif not applier.match(line):
                fail(f"{path}:{number}: line not understood: {line[:80]}")
    if not activity:
        fail(f"{path} sets no activity")
    return activity


# Read the probe's cycle file
def read_cycles(path, start_ns, end_ns):
    if not path.is_file():
        fail(f"{path} does not exist")
    with path.open() as handle:
        header = handle.readline().split()
        if header[:2] != ["#", "time_ps"]:
            fail(f"{path}: no header line")
        columns = header[1:]
        cycles = []
        for number, line in enumerate(handle, start=2):
            fields = line.split()
            if len(fields) != len(columns):
                fail(f"{path}:{number}: {len(fields)} fields, the header names {len(columns)}")
            try:
                values = [int(field) for field in fields]
            except ValueError:
                fail(f"{path}:{number}: not an integer in {line.strip()}")
            if start_ns * 1000 <= values[0] < end_ns * 1000:
                cycles.append(dict(zip(columns, values)))
    if not cycles:
        fail(f"{path} has no clk edge from {start_ns} to {end_ns} ns")
    return cycles


# Give each clock pin the cycles in which a registered enable would open it
def registered_enables(cycle):
    enables = {}
    if cycle["bist_mode"]:
        for name in GRANT_PINS:
            wrapper, port = name.split(".")
            wanted = {"read": cycle["bist_read"], "write": cycle["bist_write"]}
            enables[name] = bool(cycle["bist_read"] | cycle["bist_write"]) if port == "enable" else bool(wanted[port])
        return enables

    # Collect the waiting heads and their operations
    heads = []
    if cycle["cpy_count"]:
        heads.append((cycle["cpy_head_session"], True))
    if cycle["rel_count"]:
        heads.append((cycle["rel_head_session"], True))
    if cycle["apb_latched"]:
        heads.append((cycle["apb_session"], cycle["apb_op"] in (OP_COMMIT, OP_STATE_READ)))
    if cycle["refresh_due"] or cycle["refresh_forced"]:
        heads.append((cycle["refresh_session"], True))
    sweep = bool(cycle["sweep_active"] and cycle["reset_n"])

    for bank in range(4):
        enables[f"state{bank}.read"] = any(reads and session % 4 == bank for session, reads in heads)
    for macro in range(2):
        enables[f"cfg{macro}.enable"] = sweep or any(session >> 8 == macro for session, _ in heads)
    for stream in ("cpy", "rel"):
        macro_busy = cycle[f"{stream}_macro_count"] or cycle[f"{stream}_read_d1"] or cycle[f"{stream}_read_d2"]
        claimed = cycle[f"{stream}_count"] + cycle[f"{stream}_read_d1"] + cycle[f"{stream}_read_d2"]
        enables[f"fifo_{stream}.read"] = bool(cycle[f"{stream}_macro_count"]) and claimed <= 3
        enables[f"fifo_{stream}.write"] = bool(cycle[f"{stream}_in_valid"]) and \
            bool(macro_busy or cycle[f"{stream}_count"] == 3)
    return enables


def table(headers, rows):
    cells = [headers] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.rjust(width) if column else cell.ljust(width)
                               for column, (cell, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def mw(value, digits=3):
    return f"{value:.{digits}f}"


# Read a sign-off run's report, power, activity and clock tree
def read_run(run, sources, limits, tree):
    figures = read_figures(run / "report.json")
    differing = compare_sources(run / "report.json", sources)
    report("The simulated memory paths are those that sign-off read; other files that differ: "
           f"{', '.join(differing) or 'none'}")
    instances = read_instances(run / "power" / "instances.tsv")
    report(f"Read {len(instances)} instances")
    macros = read_macro_liberty(sorted((run / "power").glob("macro*.lib")))
    activity = read_activity(run / "activity" / "activity.tcl")
    report(f"Read the activity of {len(activity)} pins")
    if not limits.is_file():
        fail(f"{limits} does not exist")
    allowances = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw")
    if not isinstance(allowances, dict):
        fail(f"{limits} has no power.macro_mw table")
    tree_cells = {}
    cells_path = tree / "clock_cells.tsv"
    leaves_path = tree / "clock_leaves.tsv"
    for path in (cells_path, leaves_path):
        if not path.is_file():
            fail(f"{path} does not exist")
    for line in cells_path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 7:
            fail(f"{cells_path}: line not understood: {line}")
        tree_cells[fields[0].replace("\\", "")] = fields
    leaves = [dict(zip(leaves_path.read_text().splitlines()[0].split("\t"), line.split("\t")))
              for line in leaves_path.read_text().splitlines()[1:]]
    if not tree_cells or not leaves:
        fail(f"{tree} holds no clock cell or leaf")
    return SimpleNamespace(figures=figures, differing=differing, instances=instances, macros=macros,
                           activity=activity, limits=limits, allowances=allowances, tree_cells=tree_cells,
                           leaves=leaves)


# Classify the instances as sign-off's groups and split the macros by source
def breakdown(run_data):
    figures = run_data.figures
    macros = run_data.macros
    activity = run_data.activity
    tree_cells = run_data.tree_cells

    # Classify each instance: macro, clock network, register, the rest
    totals = {group: [0.0, 0.0, 0.0] for group in GROUPS}
    counts = collections.Counter()
    by_master = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_block = collections.defaultdict(lambda: [0, 0.0])
    macro_rows = {}
    clock_rows = {}
    for name, cell, values in run_data.instances:
        if cell in macros:
            group = "macro"
            macro_rows[name] = (cell, values)
        elif name in tree_cells:
            group = "clock"
            clock_rows[name] = (cell, values)
        elif REGISTER_MASTERS.match(cell):
            group = "sequential"
        else:
            group = "combinational"
        counts[group] += 1
        for index in range(3):
            totals[group][index] += values[index]
        entry = by_master[(group, cell.split("_ASAP7")[0])]
        entry[0] += 1
        for index in range(3):
            entry[index + 1] += values[index]
        block = name.split(".")[0] if name.startswith("u_") else "-"
        by_block[block][0] += 1
        by_block[block][1] += sum(values)
    missing = set(tree_cells) - set(clock_rows)
    if missing:
        fail(f"{len(missing)} clock cells of the database are not in instances.tsv, such as {sorted(missing)[:3]}")

    kinds_sum = sum(figures[f"{kind}_power_mw"] for kind in KINDS)
    allowance = figures["power_mw"] - kinds_sum
    expected_allowance = 0.0
    for cell, _ in macro_rows.values():
        if cell not in run_data.allowances:
            fail(f"{run_data.limits}: no power.macro_mw for {cell}")
        expected_allowance += float(run_data.allowances[cell])
    if abs(allowance - expected_allowance) > 0.01:
        fail(f"the total less the kinds is {allowance:.3f} mW, the macros' allowance {expected_allowance:.3f} mW")
    report(f"Allowance for IR: {allowance:.3f} mW over {len(macro_rows)} macros")

    # Compare the classification with sign-off's groups
    group_rows = []
    gaps = {}
    for group in GROUPS:
        own = sum(totals[group]) + (allowance if group == "macro" else 0.0)
        gaps[group] = own - figures[f"{group}_power_mw"]
        group_rows.append([group, counts[group]] + [mw(value) for value in totals[group]] +
                          [mw(sum(totals[group])), mw(figures[f"{group}_power_mw"]), mw(gaps[group], 4)])
    group_rows.append(["IR allowance (macros)", len(macro_rows), "", "", "", mw(allowance), "", ""])
    kind_totals = [sum(totals[group][index] for group in GROUPS) for index in range(3)]
    group_rows.append(["total", sum(counts.values())] + [mw(value) for value in kind_totals] +
                      [mw(sum(kind_totals) + allowance), mw(figures["power_mw"]),
                       mw(sum(kind_totals) + allowance - figures["power_mw"], 4)])
    group_rows.append(["sign-off kinds", ""] + [mw(figures[f"{kind}_power_mw"]) for kind in KINDS] +
                      [mw(kinds_sum), "", ""])
    for index, kind in enumerate(KINDS):
        gaps[kind] = kind_totals[index] - figures[f"{kind}_power_mw"]
    for name, gap in gaps.items():
        report(f"Gap against sign-off, {name}: {gap:+.5f} mW")
    worst_gap = max(abs(gap) for gap in gaps.values())
    if worst_gap > 0.01:
        fail(f"the instance table differs from sign-off's figures by up to {worst_gap:.3f} mW")

    # Split the macros by source
    period_s = 1.0 / (activity["clk"][0] / 2.0) if "clk" in activity else None
    if not period_s:
        fail("the activity has no clk port")
    clock_pin_mw = 0.0
    enable_pin_mw = 0.0
    bus_pin_mw = 0.0
    pin_energy = {}
    per_macro = []
    for name, (cell, values) in sorted(macro_rows.items()):
        liberty = macros[cell]
        clock_part = 0.0
        enable_part = 0.0
        bus_part = 0.0
        for pin, (energy, shape) in liberty["pins"].items():
            keys = [key for key in activity if key == f"{name}.{pin}" or key.startswith(f"{name}.{pin}[")]
            if not keys:
                fail(f"no activity for {name}.{pin}")
            power = sum(energy * activity[key][0] for key in keys) * 1e-12 * 1e3
            if pin in liberty["clock_pins"]:
                clock_part += power
                pin_energy[(name, pin)] = energy
            elif shape == "bus":
                bus_part += power
            else:
                enable_part += power
        clock_pin_mw += clock_part
        enable_pin_mw += enable_part
        bus_pin_mw += bus_part
        per_macro.append([name, cell, mw(clock_part), mw(enable_part), mw(values[0]),
                          mw(values[0] - clock_part - enable_part, 4), mw(values[1]), mw(values[2]), mw(bus_part)])
    macro_internal = totals["macro"][0]
    residue = macro_internal - clock_pin_mw - enable_pin_mw
    report(f"Macro internal power {macro_internal:.4f} mW: clock pins {clock_pin_mw:.4f}, enable pins "
           f"{enable_pin_mw:.4f}, residue {residue:+.5f}; address and data buses by Liberty {bus_pin_mw:.4f}")
    if abs(residue) > 0.01:
        fail(f"the macros' clock and enable pins leave {residue:.3f} mW of their internal power unexplained")
    split_rows = [
        ["clock pins (internal, Liberty and activity)", mw(clock_pin_mw)],
        ["enable pins (internal, Liberty and activity)", mw(enable_pin_mw)],
        ["residue of internal power against instances.tsv", mw(residue, 4)],
        ["read data nets (switching, instances.tsv)", mw(totals["macro"][1])],
        ["leakage (instances.tsv)", mw(totals["macro"][2])],
        ["macro rows of instances.tsv", mw(sum(totals["macro"]))],
        [f"IR allowance ({len(macro_rows)} x {expected_allowance / len(macro_rows):g} mW)", mw(allowance)],
        ["macro group of the report", mw(figures["macro_power_mw"])],
        ["address and data buses (Liberty and activity, not in the report)", mw(bus_pin_mw)],
    ]
    liberty_leakage = sum(macros[cell]["leakage_mw"] for cell, _ in macro_rows.values())
    if abs(liberty_leakage - totals["macro"][2]) > 1e-4:
        fail(f"macro leakage {totals['macro'][2]:.4f} mW differs from Liberty's {liberty_leakage:.4f} mW")
    return SimpleNamespace(totals=totals, counts=counts, by_master=by_master, by_block=by_block,
                           macro_rows=macro_rows, clock_rows=clock_rows, allowance=allowance,
                           group_rows=group_rows, gaps=gaps, period_s=period_s, clock_pin_mw=clock_pin_mw,
                           enable_pin_mw=enable_pin_mw, bus_pin_mw=bus_pin_mw, pin_energy=pin_energy,
                           per_macro=per_macro, residue=residue, split_rows=split_rows)


# Break the clock group down by cell role and clock
def clock_tree_rows(clock_rows, tree_cells):
    tree_rows = []
    role_totals = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (cell, values) in clock_rows.items():
        fields = tree_cells[name]
        key = (fields[3], fields[2], cell.split("_ASAP7")[0])
        role_totals[key][0] += 1
        for index in range(3):
            role_totals[key][index + 1] += values[index]
    for key, entry in sorted(role_totals.items(), key=lambda item: -sum(item[1][1:])):
        tree_rows.append(list(key) + [entry[0]] + [mw(value) for value in entry[1:]] + [mw(sum(entry[1:]))])
    return tree_rows


def main():
    parser = argparse.ArgumentParser(description="Power baseline of one sign-off level at the workload")
    parser.add_argument("--build", required=True, type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--sources", required=True, type=Path)
    parser.add_argument("--cycles", required=True, type=Path)
    parser.add_argument("--tree", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    run = arguments.build / "signoff" / arguments.level
    report(f"Power baseline of {arguments.level} from {run}")
    run_data = read_run(run, arguments.sources, arguments.limits, arguments.tree)
    parts = breakdown(run_data)
    figures = run_data.figures

    # Count the cycles in which each memory clock pin is needed
    start_ns = figures["bench_window_start_ns"]
    end_ns = figures["bench_window_end_ns"]
    cycles = read_cycles(arguments.cycles, start_ns, end_ns)
    edges = len(cycles)
    window_s = figures["workload_ns"] * 1e-9
    if abs(edges * parts.period_s - window_s) > 2 * parts.period_s:
        fail(f"{edges} clk edges of {parts.period_s * 1e9:.3f} ns do not fill the {figures['workload_ns']} ns window")
    report(f"Counted {edges} clk edges from {start_ns} to {end_ns} ns")
    bist_cycles = sum(cycle["bist_mode"] for cycle in cycles)
    needed = collections.Counter()
    covered = collections.Counter()
    misses = collections.Counter()
    per_cycle = collections.Counter()
    per_cycle_registered = collections.Counter()
    for cycle in cycles:
        enables = registered_enables(cycle)
        open_pins = 0
        open_registered = 0
        for _, _, _, _, column in MEMORY_PINS:
            wanted = bool(cycle[column])
            needed[column] += wanted
            opened = enables.get(column, wanted)
            covered[column] += opened
            misses[column] += wanted and not opened
            open_pins += wanted
            open_registered += opened
        per_cycle[open_pins] += 1
        per_cycle_registered[open_registered] += 1
    if sum(misses.values()):
        fail(f"the registered enables miss accesses: {dict((key, value) for key, value in misses.items() if value)}")

    pin_rows = []
    gated_exact = 0.0
    gated_registered = 0.0
    full = 0.0
    for wrapper, instance, pin, enable_pin, column in MEMORY_PINS:
        if (instance, pin) not in parts.pin_energy:
            fail(f"no Liberty energy for {instance}/{pin}")
        cycle_energy_pj = 2.0 * parts.pin_energy[(instance, pin)]
        toggle, duty = run_data.activity.get(f"{instance}.{enable_pin}", (None, None))
        if duty is None:
            fail(f"no activity for {instance}.{enable_pin}")
        pin_full = cycle_energy_pj * edges / window_s * 1e-9
        pin_exact = cycle_energy_pj * needed[column] / window_s * 1e-9
        pin_registered = cycle_energy_pj * covered[column] / window_s * 1e-9
        full += pin_full
        gated_exact += pin_exact
        gated_registered += pin_registered
        pin_rows.append([f"{instance}/{pin}", needed[column], f"{needed[column] / edges:.4f}", f"{duty:.4f}",
                         f"{needed[column] / edges - duty:+.4f}",
                         covered[column] if column in GRANT_PINS else "exact",
                         covered[column] - needed[column] if column in GRANT_PINS else "",
                         mw(pin_full), mw(pin_exact), mw(pin_registered)])
    worst_duty = max(abs(float(row[4])) for row in pin_rows)
    report(f"Needed clock pin cycles agree with the netlist's enable duty within {worst_duty:.4f}")
    report(f"Clock pins: {full:.3f} mW clocked always, {gated_exact:.3f} gated exactly, "
           f"{gated_registered:.3f} with registered enables")
    estimate_rows = [
        ["release as signed off", mw(figures["power_mw"]), mw(figures["macro_power_mw"]), mw(full)],
        ["each memory clock pin gated exactly", mw(figures["power_mw"] - full + gated_exact),
         mw(figures["macro_power_mw"] - full + gated_exact), mw(gated_exact)],
        ["ten grant pins on registered enables", mw(figures["power_mw"] - full + gated_registered),
         mw(figures["macro_power_mw"] - full + gated_registered), mw(gated_registered)],
    ]
    mean_needed = sum(count * pins for pins, count in per_cycle.items()) / edges
    mean_registered = sum(count * pins for pins, count in per_cycle_registered.items()) / edges

    tree_rows = clock_tree_rows(parts.clock_rows, run_data.tree_cells)
    leaf_drivers = {leaf["driver"].replace("\\", "") for leaf in run_data.leaves}
    leaf_power = [0.0, 0.0, 0.0]
    for name in leaf_drivers:
        if name in parts.clock_rows:
            for index in range(3):
                leaf_power[index] += parts.clock_rows[name][1][index]

    # Measure leaf drivers and clock gates against their registers
    far_rows = []
    leaf_counts = {}
    register_leaves = [leaf for leaf in run_data.leaves if int(leaf["registers"]) > 0]
    for limit in (10.0, 15.0):
        far = [leaf for leaf in register_leaves if float(leaf["distance_um"]) > limit]
        leaf_counts[limit] = (len(far), sum(1 for leaf in far if leaf["gate"] != "-"),
                              collections.Counter(leaf["role"] for leaf in far))
    for leaf in sorted(register_leaves, key=lambda leaf: -float(leaf["distance_um"]))[:10]:
        far_rows.append([leaf["driver"].replace("\\", ""), leaf["master"].split("_ASAP7")[0], leaf["registers"],
                         "gated" if leaf["gate"] != "-" else "free", leaf["distance_um"]])
    gate_sinks = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for leaf in register_leaves:
        if leaf["gate"] != "-":
            entry = gate_sinks[leaf["gate"].replace("\\", "")]
            weight = int(leaf["registers"]) + int(leaf["macros"])
            entry[0] += weight
            entry[1] += weight * float(leaf["sink_x_um"])
            entry[2] += weight * float(leaf["sink_y_um"])
    gate_distances = []
    for gate, (weight, sum_x, sum_y) in gate_sinks.items():
        fields = run_data.tree_cells[gate]
        gate_distances.append((math.hypot(float(fields[5]) - sum_x / weight, float(fields[6]) - sum_y / weight),
                               gate, weight))
    gate_distances.sort(reverse=True)
    gate_counts = {limit: sum(1 for distance, _, _ in gate_distances if distance > limit) for limit in (10.0, 15.0)}

    # List single items over 2 mW
    big_rows = []
    for (group, master), entry in sorted(parts.by_master.items(), key=lambda item: -sum(item[1][1:])):
        if sum(entry[1:]) > 2.0:
            big_rows.append([f"cell {master} ({group})", entry[0], mw(sum(entry[1:]))])
    for block, (count, power) in sorted(parts.by_block.items(), key=lambda item: -item[1][1]):
        if power > 2.0 and block.startswith("u_"):
            big_rows.append([f"named instances of {block}", count, mw(power)])
    clock_switching = parts.totals["clock"][1]
    if clock_switching > 2.0:
        big_rows.append(["clock nets (switching, on their drivers)", parts.counts["clock"], mw(clock_switching)])
    if leaf_power[1] > 2.0:
        big_rows.append(["leaf clock nets (switching, on the leaf drivers)", len(leaf_drivers), mw(leaf_power[1])])

    # Write the tables
    arguments.out.mkdir(parents=True, exist_ok=True)
    sections = [
        (f"Power by group and kind ({arguments.level}), mW",
         "Classified from instances.tsv: macros by Liberty cell, the clock network as traced from the clock ports "
         "in the final database, registers by master, the rest combinational.",
         table(["group", "instances", "internal", "switching", "leakage", "sum", "sign-off", "gap"], parts.group_rows)),
        ("Macros by source, mW (estimate: typical-only macro Liberty)", "",
         table(["source", "mW"], parts.split_rows)),
        ("Each macro, mW (estimate)", "",
         table(["instance", "cell", "clock pins", "enable pins", "internal", "residue", "switching", "leakage",
                "buses (not in report)"],
               parts.per_macro)),
        (f"Memory clock pins over {start_ns:g} to {end_ns:g} ns ({edges} clk edges, {bist_cycles} in BIST mode)",
         "Needed cycles from the RTL run, duty of the enable pin from the netlist's activity, and the pin's power "
         "clocked always, gated exactly and on a registered enable (estimate).",
         table(["pin", "needed", "share", "enable duty", "difference", "registered", "extra", "always mW",
                "exact mW", "registered mW"], pin_rows)),
        ("Power with the memory clocks gated, mW (estimate)",
         f"Pins needed per cycle: mean {mean_needed:.2f}, {dict(sorted(per_cycle.items()))}. "
         f"With registered enables: mean {mean_registered:.2f}, {dict(sorted(per_cycle_registered.items()))}. "
         "The clock gates' own power is not included.",
         table(["case", "total", "macro group", "memory clock pins"], estimate_rows)),
        ("Clock group by clock, role and cell, mW", "",
         table(["clock", "role", "cell", "instances", "internal", "switching", "leakage", "sum"], tree_rows)),
        ("Clock leaves", f"{len(register_leaves)} leaf nets drive registers, driven by "
         f"{dict(collections.Counter(leaf['role'] for leaf in register_leaves))}. "
         f"Leaf drivers over 15 um from their registers' centre: {leaf_counts[15.0][0]} "
         f"({leaf_counts[15.0][1]} gated), over 10 um: {leaf_counts[10.0][0]} ({leaf_counts[10.0][1]} gated). "
         f"Clock gates over 15 um from the centre of all their registers: {gate_counts[15.0]} of "
         f"{len(gate_distances)}, over 10 um: {gate_counts[10.0]}. "
         f"Leaf drivers' power: internal {leaf_power[0]:.3f}, switching {leaf_power[1]:.3f}, "
         f"leakage {leaf_power[2]:.3f} mW.",
         table(["leaf driver", "cell", "registers", "leaf", "distance um"], far_rows)),
        ("Items over 2 mW", "", table(["item", "instances", "mW"], big_rows)),
    ]
    text = []
    for title, note, body in sections:
        text += [title, "-" * len(title), ""]
        if note:
            text += [note, ""]
        text += [body, ""]
    (arguments.out / "baseline.rst").write_text("\n".join(text))
    summary = {
        "level": arguments.level, "figures": figures, "sources_differing": run_data.differing,
        "allowance_mw": parts.allowance,
        "groups_mw": {group: dict(zip(KINDS, parts.totals[group])) for group in GROUPS},
        "gaps_mw": parts.gaps, "macro_clock_pins_mw": parts.clock_pin_mw, "macro_enable_pins_mw": parts.enable_pin_mw,
        "macro_bus_pins_mw": parts.bus_pin_mw,
        "macro_internal_residue_mw": parts.residue, "edges": edges, "bist_cycles": bist_cycles,
        "needed_cycles": dict(needed), "registered_cycles": dict(covered),
        "clock_pins_always_mw": full, "clock_pins_exact_mw": gated_exact, "clock_pins_registered_mw": gated_registered,
        "power_exact_mw": figures["power_mw"] - full + gated_exact,
        "power_registered_mw": figures["power_mw"] - full + gated_registered,
        "pins_per_cycle_mean": mean_needed, "pins_per_cycle_registered_mean": mean_registered,
        "leaves_over_15um": leaf_counts[15.0][0], "leaves_over_10um": leaf_counts[10.0][0],
        "gates_over_15um": gate_counts[15.0], "gates_over_10um": gate_counts[10.0],
        "worst_gates": [[round(distance, 2), gate, weight] for distance, gate, weight in gate_distances[:5]],
    }
    (arguments.out / "baseline.json").write_text(json.dumps(summary, indent=1))
    report(f"Wrote {arguments.out / 'baseline.rst'}")
    report("POWER BASELINE DONE")


if __name__ == "__main__":
    try:
        main()
    except BaselineError as error:
        print(f"POWER BASELINE ERROR: {error}", file=sys.stderr)
        sys.exit(1)
