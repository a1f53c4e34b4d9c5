#!/usr/bin/env python3
# Clock leaf placement against the registers

import collections
import math
import os
import sys

# The specification's reach of a leaf driver, and a closer band that is only counted
LIMIT_UM = 15.0
BAND_UM = 10.0

CLOCKS = ("clk", "pclk", "tck")
ROLES = ("buffer", "gate", "other")
LEAF_COLUMNS = ("driver", "master", "role", "clock", "gate", "net", "registers", "macros", "x_um", "y_um",
                "sink_x_um", "sink_y_um", "distance_um")
CELL_COLUMNS = ("instance", "master", "role", "clock", "gate", "x_um", "y_um")


def fail(text):
    print(f"CLOCK LEAVES FAIL: {text}")
    sys.exit(1)


def read_table(path, columns):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    print(f"Reading {path}")
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path} ({error})")
    if not lines or not lines[0].strip():
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    for column in columns:
        if column not in header:
            fail(f"{path} has no column {column}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path}:{number}: {len(fields)} fields, the header names {len(header)}")
        rows.append((number, dict(zip(header, fields))))
    if not rows:
        fail(f"{path} holds a header and no rows")
    return rows


def value(path, number, row, column, kind=float):
    try:
        result = kind(row[column])
    except ValueError:
        fail(f"{path}:{number}: {column} is '{row[column]}', not a number")
    if not math.isfinite(result) or result < 0:
        fail(f"{path}:{number}: {column} is {row[column]}")
    return result


def plain(name):
    return name.replace("\\", "")


def spread(values):
    return f"min {min(values)}, mean {sum(values) / len(values):.1f}, max {max(values)}"


def main():
    if len(sys.argv) != 3:
        print("usage: check_leaves.py CLOCK_LEAVES_TSV CLOCK_CELLS_TSV")
        return 2
    leaves_path, cells_path = sys.argv[1], sys.argv[2]

    # Read the clock cells
    cells = {}
    for number, row in read_table(cells_path, CELL_COLUMNS):
        if row["role"] not in ROLES:
            fail(f"{cells_path}:{number}: role '{row['role']}' is not one of {', '.join(ROLES)}")
        if row["instance"] in cells:
            fail(f"{cells_path}:{number}: {plain(row['instance'])} is listed twice")
        row["x"] = value(cells_path, number, row, "x_um")
        row["y"] = value(cells_path, number, row, "y_um")
        cells[row["instance"]] = row

    # Read the leaves and hold each to its driver's cell row and its own coordinates
    leaves = []
    nets = set()
    for number, row in read_table(leaves_path, LEAF_COLUMNS):
        where = f"{leaves_path}:{number}"
        if row["role"] not in ROLES:
            fail(f"{where}: role '{row['role']}' is not one of {', '.join(ROLES)}")
        if row["clock"] not in CLOCKS:
            fail(f"{where}: clock '{row['clock']}' is not one of {', '.join(CLOCKS)}")
        if row["net"] in nets:
            fail(f"{where}: net {plain(row['net'])} is listed twice")
        nets.add(row["net"])
        cell = cells.get(row["driver"])
        if cell is None:
            fail(f"{where}: driver {plain(row['driver'])} is not in {cells_path}")
        if (cell["master"], cell["role"], cell["clock"]) != (row["master"], row["role"], row["clock"]):
            fail(f"{where}: driver {plain(row['driver'])} is {row['master']} {row['role']} on {row['clock']} here "
                 f"and {cell['master']} {cell['role']} on {cell['clock']} in {cells_path}")
        row["registers"] = value(leaves_path, number, row, "registers", int)
        row["macros"] = value(leaves_path, number, row, "macros", int)
        if row["registers"] + row["macros"] == 0:
            fail(f"{where}: leaf {plain(row['net'])} has no sink")
        for column in ("x_um", "y_um", "sink_x_um", "sink_y_um", "distance_um"):
            row[column] = value(leaves_path, number, row, column)
        distance = math.hypot(row["x_um"] - row["sink_x_um"], row["y_um"] - row["sink_y_um"])
        if abs(distance - row["distance_um"]) > 0.005:
            fail(f"{where}: distance {row['distance_um']} um does not match its coordinates ({distance:.3f} um)")
        row["distance"] = distance
        leaves.append(row)
    print(f"Read {len(cells)} clock cells and {len(leaves)} leaf nets")

    # Summarize the tree
    print("Clock cells by clock, role and master:")
    by_master = collections.Counter((cell["clock"], cell["role"], cell["master"]) for cell in cells.values())
    for (clock, role, master), count in sorted(by_master.items()):
        print(f"  {clock:5s} {role:7s} {master:24s} {count:6d}")
    by_role = collections.Counter((leaf["clock"], leaf["role"]) for leaf in leaves)
    print("Leaf nets by clock and driver role: "
          + ", ".join(f"{clock} {role} {count}" for (clock, role), count in sorted(by_role.items())))
    registers = [leaf["registers"] for leaf in leaves]
    macros = [leaf["macros"] for leaf in leaves]
    print(f"Registers per leaf: {spread(registers)}, {sum(registers)} in all")
    print(f"Macro clock pins per leaf: {spread(macros)}, {sum(macros)} in all")

    # Measure each leaf driver against the centre of its sinks
    macro_only = sum(1 for leaf in leaves if leaf["registers"] == 0)
    mixed = sum(1 for leaf in leaves if leaf["registers"] and leaf["macros"])
    print(f"Leaves measured to the centre of their registers: {len(leaves) - macro_only - mixed}, to their macro "
          f"clock pins (no register): {macro_only}, to registers and macro pins together: {mixed}")
    leaves.sort(key=lambda leaf: -leaf["distance"])
    far = [leaf for leaf in leaves if leaf["distance"] > LIMIT_UM]
    if far:
        print(f"Leaf drivers over {LIMIT_UM} um, farthest first:")
        for leaf in far:
            print(f"  {leaf['distance']:7.2f} um  {plain(leaf['driver'])} ({leaf['master']}, {leaf['role']}, "
                  f"{leaf['clock']}): {leaf['registers']} registers, {leaf['macros']} macro pins, driver at "
                  f"({leaf['x_um']:.1f}, {leaf['y_um']:.1f}), sinks at ({leaf['sink_x_um']:.1f}, "
                  f"{leaf['sink_y_um']:.1f})")
    for limit in (BAND_UM, LIMIT_UM):
        over = collections.Counter(leaf["role"] for leaf in leaves if leaf["distance"] > limit)
        print(f"Leaves over {limit} um: {sum(over.values())} of {len(leaves)} "
              f"({', '.join(f'{role} {over[role]}' for role in ROLES)})")
    worst = leaves[0]
    print(f"Worst leaf: {worst['distance']:.2f} um, {plain(worst['driver'])} ({worst['role']}, "
          f"{worst['registers']} registers, {worst['macros']} macro pins)")

    # Report each clock gate against every sink of the leaves below it, which the limit does not judge
    below = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for leaf in leaves:
        if leaf["gate"] in cells:
            weight = leaf["registers"] + leaf["macros"]
            entry = below[leaf["gate"]]
            entry[0] += weight
            entry[1] += weight * leaf["sink_x_um"]
            entry[2] += weight * leaf["sink_y_um"]
        elif leaf["gate"] != "-":
            fail(f"leaf {plain(leaf['net'])} is below gate {plain(leaf['gate'])}, which is not in {cells_path}")
    gates = sorted(((math.hypot(cells[gate]["x"] - sum_x / weight, cells[gate]["y"] - sum_y / weight), gate)
                    for gate, (weight, sum_x, sum_y) in below.items()), reverse=True)
    if gates:
        print(f"Clock gates against the centre of every sink below them (reported only): "
              f"{sum(1 for distance, _ in gates if distance > BAND_UM)} over {BAND_UM} um, "
              f"{sum(1 for distance, _ in gates if distance > LIMIT_UM)} over {LIMIT_UM} um of {len(gates)}, "
              f"worst {gates[0][0]:.2f} um at {plain(gates[0][1])}")

    # Judge
    problems = []
    for clock in CLOCKS:
        if not any(leaf["clock"] == clock for leaf in leaves):
            problems.append(f"clock {clock} has no leaf driven by a buffer or clock gate")
    if far:
        problems.append(f"leaf drivers over {LIMIT_UM} um from their registers: {len(far)}, worst "
                        f"{worst['distance']:.2f} um at {plain(worst['driver'])}")
    for problem in problems:
        print(f"CLOCK LEAVES FAIL: {problem}")
    if problems:
        return 1
    print("CLOCK LEAVES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
