#!/usr/bin/env python3
"""Own check of the spare cells on a database dump (flow/base_dump.tcl).

Checks that every cluster holds the planned kinds and masters, all LVT; that every input of a cluster's cells,
the spare flop's clock, D, SI and SE included, is on the cluster's tie net, driven by its TIELO, and that every
output is open; that every spare is fixed and every spare but the flop is dont_touch, as is each tie net; and
that every logic cell has each kind of spare gate within the reach (15 um, Manhattan distance between cell
centres). Reports the clusters, the spare cells and their area, on their own and as shares of the core and of
the standard-cell area.

Usage: check_spares.py DUMP [REACH_UM]
Exits 1 with a FAIL line for each problem, 0 with "SPARES PASS".
"""

import re
import sys

import numpy as np

# The plan's cluster: kind name (without its number) -> (master, count)
CLUSTER = {
    "inv": ("INVx2_ASAP7_75t_L", 2),
    "nand2_": ("NAND2x2_ASAP7_75t_L", 2),
    "nor2_": ("NOR2x2_ASAP7_75t_L", 2),
    "aoi22_": ("AOI22x1_ASAP7_75t_L", 1),
    "oai22_": ("OAI22x1_ASAP7_75t_L", 1),
    "xor2_": ("XOR2x1_ASAP7_75t_L", 1),
    "buf": ("BUFx4f_ASAP7_75t_L", 1),
    "delay": ("HB4xp67_ASAP7_75t_L", 1),
    "flop": ("SDFHx1_ASAP7_75t_L", 1),
}
TIE_MASTER = "TIELOx1_ASAP7_75t_L"
NAME = re.compile(r"^spare_(\d+)_(\d+)_([a-z0-9_]+?)(\d+)$")

failures = []


def fail(text):
    """Note a problem; print the first 40 of them"""
    failures.append(text)
    if len(failures) <= 40:
        print(f"FAIL: {text}")


def main():
    if len(sys.argv) < 2:
        print("usage: check_spares.py DUMP [REACH_UM]")
        return 2
    dump = sys.argv[1]
    reach_limit = float(sys.argv[2]) if len(sys.argv) > 2 else 15.0

    units = None
    core = None
    insts = {}
    pins = {}
    with open(dump) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "units":
                units = float(fields[1])
            elif kind == "core":
                core = [int(value) for value in fields[1:5]]
            elif kind in ("die", "row"):
                pass
            elif kind == "inst" and len(fields) == 13:
                name, master, mtype, x, y, orient, status, dont_touch, x0, y0, x1, y1 = fields[1:]
                insts[name] = {
                    "master": master, "type": mtype, "status": status, "dont_touch": dont_touch == "1",
                    "box": (int(x0), int(y0), int(x1), int(y1)),
                }
            elif kind == "pin" and len(fields) == 6:
                pins.setdefault(fields[1], []).append(
                    {"pin": fields[2], "io": fields[3], "net": fields[4], "net_dont_touch": fields[5] == "1"})
            else:
                fail(f"{dump}:{number}: unreadable line")
    if units is None or core is None or not insts:
        fail(f"{dump} has no units, core or instances")
        return 1

    # Group the spares by cluster
    clusters = {}
    for name, inst in insts.items():
        if not name.startswith("spare_"):
            continue
        match = NAME.match(name)
        if not match:
            fail(f"spare {name} does not follow spare_<row>_<column>_<kind><n>")
            continue
        row, column, kind, index = match.groups()
        clusters.setdefault((int(row), int(column)), {})[kind + index] = name
    if not clusters:
        fail("the database holds no spare cells")
        return 1

    area = 0.0
    positions = {kind: [] for kind in CLUSTER}
    for (row, column), members in sorted(clusters.items()):
        prefix = f"spare_{row}_{column}"
        tie_net = f"{prefix}_tie"
        expected = {f"{kind}{index}": master for kind, (master, count) in CLUSTER.items()
                    for index in range(1, count + 1)}
        expected["tie1"] = TIE_MASTER
        if set(members) != set(expected):
            fail(f"cluster {prefix} holds {sorted(members)}, not {sorted(expected)}")
        for member, name in members.items():
            inst = insts[name]
            x0, y0, x1, y1 = inst["box"]
            area += (x1 - x0) * (y1 - y0) / units / units
            if member in expected and inst["master"] != expected[member]:
                fail(f"{name} is {inst['master']}, not {expected[member]}")
            if inst["status"] not in ("FIRM", "LOCKED", "FIXED"):
                fail(f"{name} is {inst['status']}, not fixed")
            is_flop = member.startswith("flop")
            if not is_flop and not inst["dont_touch"]:
                fail(f"{name} is not dont_touch")
            if is_flop and inst["dont_touch"]:
                fail(f"{name} is dont_touch, which stops the tree builder")
            for pin in pins.get(name, []):
                if pin["pin"] in ("VDD", "VSS"):
                    if pin["net"] != pin["pin"]:
                        fail(f"{name}/{pin['pin']} is on {pin['net']}")
                elif pin["io"] == "INPUT":
                    if pin["net"] != tie_net:
                        fail(f"{name}/{pin['pin']} is on {pin['net']}, not the cluster's tie net {tie_net}")
                    elif not pin["net_dont_touch"]:
                        fail(f"tie net {tie_net} is not dont_touch")
                elif pin["io"] == "OUTPUT":
                    want = tie_net if member == "tie1" else "-"
                    if pin["net"] != want:
                        fail(f"{name}/{pin['pin']} is on {pin['net']}, not {'open' if want == '-' else want}")
            if name not in pins:
                fail(f"the dump has no pins of {name}")
            kind = re.sub(r"\d+$", "", member)
            if kind in positions:
                positions[kind].append(((x0 + x1) / 2 / units, (y0 + y1) / 2 / units))

    # Every logic cell: not spare, fill, tap or macro
    logic = [inst for name, inst in insts.items()
             if not name.startswith("spare_") and inst["type"] in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")]
    if not logic:
        fail("the dump has no logic cells")
        return 1
    centres = np.array([((inst["box"][0] + inst["box"][2]) / 2 / units,
                         (inst["box"][1] + inst["box"][3]) / 2 / units) for inst in logic])
    names = [name for name, inst in insts.items()
             if not name.startswith("spare_") and inst["type"] in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW")]
    logic_area = sum((i["box"][2] - i["box"][0]) * (i["box"][3] - i["box"][1]) for i in logic) / units / units
    print(f"Reach of each spare kind from {len(logic)} logic cells (Manhattan, cell centres, um):")
    worst_reach = 0.0
    for kind, spots in positions.items():
        if not spots:
            fail(f"no spare of kind {kind}")
            continue
        spots = np.array(spots)
        nearest = np.full(len(centres), np.inf)
        for start in range(0, len(spots), 64):
            block = spots[start:start + 64]
            distance = (np.abs(centres[:, None, 0] - block[None, :, 0])
                        + np.abs(centres[:, None, 1] - block[None, :, 1])).min(axis=1)
            nearest = np.minimum(nearest, distance)
        worst = int(np.argmax(nearest))
        over = int((nearest > reach_limit).sum())
        worst_reach = max(worst_reach, float(nearest[worst]))
        print(f"  {kind.rstrip('_'):6s} {len(spots):4d} spares, mean {nearest.mean():5.2f}, worst {nearest[worst]:5.2f}"
              f" at {names[worst]} ({centres[worst][0]:.1f}, {centres[worst][1]:.1f}), {over} cells over {reach_limit}")
        if over:
            fail(f"{over} logic cells have no {kind.rstrip('_')} spare within {reach_limit} um"
                 f" (worst {nearest[worst]:.2f} um at {names[worst]})")

    cells = sum(len(members) for members in clusters.values())
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    print(f"Spares: {len(clusters)} clusters, {cells} cells, {area:.1f} um2: {100 * area / core_area:.2f}% of the"
          f" core ({core_area:.1f} um2), {100 * area / logic_area:.2f}% of the logic cells' area ({logic_area:.1f} um2);"
          f" worst reach {worst_reach:.2f} um")
    if len(failures) > 40:
        print(f"({len(failures) - 40} more problems not printed)")
    if failures:
        print(f"SPARES FAIL: {len(failures)} problems")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
