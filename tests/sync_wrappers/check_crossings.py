#!/usr/bin/env python3
# Clock-domain crossings of the elaborated RTL

import collections
import gzip
import json
import os
import re
import sys
import tomllib

SYNC_WRAPPERS = ("cell_sync", "cell_sync_clear")
RESET_WRAPPERS = ("cell_reset_sync",)
# The reset synchronizer's bypass select, which carries the scan test mode
SCAN_MODE_PIN = "scan_mode"
CONSTANTS = ("0", "1", "x", "z")
SAMPLED_TIMING = ("setup_", "hold_", "recovery_", "removal_")
LAUNCH_TIMING = ("rising_edge", "falling_edge")
SHOWN = 12


def fail(text):
    print(f"SYNC WRAPPERS FAIL: {text}")
    sys.exit(1)


def read_json(path):
    print(f"Reading {path}")
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def listing(items):
    items = sorted(items)
    more = f" and {len(items) - SHOWN} more" if len(items) > SHOWN else ""
    return ", ".join(items[:SHOWN]) + more


def register(label):
    return re.sub(r"\[\d+\]$", "", label)


def pattern_match(patterns, label):
    for pattern in patterns:
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")))
        if expression.fullmatch(label) or expression.fullmatch(register(label)):
            return True
    return False


# Liberty cells

LIBERTY_TOKEN = re.compile(
    r'(?P<skip>\s+|/\*.*?\*/|\\\n)'
    r'|(?P<open>(?P<group>\w+)\s*\((?P<group_name>[^)]*)\)\s*\{)'
    r'|(?P<close>\})'
    r'|(?P<simple>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;\n{}]*)\s*;?)'
    r'|(?P<complex>\w+\s*\([^)]*\)\s*;?)', re.S)


def parse_group(text, start, path):
    stack = [{"children": []}]
    position = start
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            fail(f"unparsed Liberty in {path}: {text[position:position + 60]!r}")
        position = match.end()
        if match.group("open"):
            group = {"kind": match.group("group"), "name": match.group("group_name").strip().strip('"'),
                     "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
        elif match.group("close"):
            stack.pop()
            if len(stack) == 1:
                return stack[0]["children"][0]
        elif match.group("simple"):
            stack[-1]["attributes"][match.group("key")] = match.group("value").strip().strip('"')
    fail(f"unterminated cell group in {path}")


def cell_model(name, files, texts):
    header = re.compile(r'\bcell\s*\(\s*"?' + re.escape(name) + r'"?\s*\)\s*\{')
    for path in files:
        if path not in texts:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                texts[path] = handle.read()
        match = header.search(texts[path])
        if match:
            cell = parse_group(texts[path], match.start(), path)
            break
    else:
        fail(f"no Liberty cell {name} in {' '.join(files)}")

    # Sort the pins into clocks, sampled inputs, logic inputs and outputs
    pins = {}
    for group in cell["children"]:
        if group["kind"] in ("pin", "bus"):
            timing = [(child["attributes"].get("related_pin", "").strip('"').strip(),
                       child["attributes"].get("timing_type", "combinational"))
                      for child in group["children"] if child["kind"] == "timing"]
            pins[group["name"]] = (group["attributes"], timing)
    clocks = {pin for pin, (attributes, _) in pins.items()
              if attributes.get("direction") == "input" and attributes.get("clock") == "true"}
    model = {"kind": "library", "clocks": clocks, "sampled": {}, "logic": set(), "outputs": {}}
    for pin, (attributes, timing) in pins.items():
        if attributes.get("direction") != "output":
            continue
        related = sorted({related for related, _ in timing if related in clocks})
        if attributes.get("clock_gate_out_pin") == "true" and related:
            model["outputs"][pin] = ("gated", related)
        elif "function" in attributes:
            inputs = [word for word in re.findall(r"\w+", attributes["function"]) if word in pins]
            model["outputs"][pin] = ("function", inputs)
            model["logic"].update(inputs)
        elif len(related) == 1 and any(kind in LAUNCH_TIMING for _, kind in timing):
            model["outputs"][pin] = ("launched", related[0])
        else:
            fail(f"cannot classify output {name}/{pin} in {path}")
    for pin, (attributes, timing) in pins.items():
        if attributes.get("direction") != "input" or pin in clocks:
            continue
        related = sorted({related for related, kind in timing
                          if related in clocks and kind.startswith(SAMPLED_TIMING)})
        if len(related) == 1:
            model["sampled"][pin] = related[0]
        elif pin not in model["logic"]:
            fail(f"cannot classify input {name}/{pin} in {path}")
    return model


# Yosys cells after techmap

def internal_model(kind):
    if kind in ("$check", "$print", "$assert", "$assume", "$cover"):
        return {"kind": "sink"}
    if re.fullmatch(r"\$_(DLATCH|DLATCHSR|SR)_[NP01]*_", kind):
        fail(f"latch {kind} in the RTL, which this check does not trace")
    if re.fullmatch(r"\$_(DFFSR|DFFSRE|ALDFF|ALDFFE|DFF|DFFE)_[NP01]*_", kind):
        return {"kind": "flop", "data": ("D", "E"), "asynchronous": ("R", "S", "L", "AD")}
    if re.fullmatch(r"\$_(SDFF|SDFFE|SDFFCE)_[NP01]*_", kind):
        return {"kind": "flop", "data": ("D", "E", "R"), "asynchronous": ()}
    if re.fullmatch(r"\$_(BUF|NOT|AND|NAND|OR|NOR|XOR|XNOR|ANDNOT|ORNOT|MUX|NMUX|AOI3|OAI3|AOI4|OAI4)_", kind):
        return {"kind": "gate"}
    fail(f"unmapped cell type {kind} in the netlist")


def read_crossings(design_root, top):
    crossings = []
    pending = [os.path.join("signoff", f"{top}.toml")]
    while pending:
        path = os.path.join(design_root, pending.pop())
        print(f"Reading {path}")
        try:
            with open(path, "rb") as handle:
                config = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            fail(f"cannot read {path}: {error}")
        include = config.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
        crossings.extend(config.get("crossing", []))
    if not crossings:
        fail("the sign-off configuration lists no crossing")
    qualified = [entry for entry in crossings if entry.get("scheme") == "qualified"]
    for entry in qualified:
        if not entry.get("to") or not entry.get("from"):
            fail(f"a qualified crossing lacks 'from' or 'to': {entry}")
    print(f"{len(crossings)} crossing entries, {len(qualified)} of them qualified")
    return qualified


def read_hierarchy(path, top):
    hierarchy = read_json(path)["modules"]
    if top not in hierarchy:
        fail(f"no module {top} in {path}")

    # Walk the instances from the top
    instances = {}
    walk = [(top, [])]
    while walk:
        module, scope = walk.pop()
        for cell_name, cell in hierarchy[module]["cells"].items():
            child = cell["type"]
            if child in hierarchy and "blackbox" not in hierarchy[child]["attributes"]:
                instances[".".join(scope + [cell_name])] = child
                walk.append((child, scope + [cell_name]))

    # Name each register by the net on its Q in the module that holds it
    register_nets = set()
    for scope, module in [("", top)] + list(instances.items()):
        entry = hierarchy[module]
        prefix = scope + "." if scope else ""
        local = {}
        for net, item in entry["netnames"].items():
            if item.get("hide_name"):
                continue
            for position, bit in enumerate(item["bits"]):
                rank = (net in entry["ports"], len(net), net)
                if bit not in CONSTANTS and (bit not in local or rank < local[bit][0]):
                    local[bit] = (rank, prefix + net, position)
        for cell in entry["cells"].values():
            if cell["type"].startswith("$") and "Q" in cell["connections"]:
                register_nets.update(local[bit][1:] for bit in cell["connections"]["Q"] if bit in local)

    # Note the wrappers and the ports of the reset synchronizers
    wrappers = {}
    reset_ports = {}
    for scope, module in instances.items():
        kind = module.split("$")[0]
        if kind in SYNC_WRAPPERS + RESET_WRAPPERS:
            wrappers[scope] = kind
        if kind in RESET_WRAPPERS:
            ports = hierarchy[module]["ports"]
            if ports.get(SCAN_MODE_PIN, {}).get("direction") != "input":
                fail(f"reset synchronizer {scope} has no {SCAN_MODE_PIN} input")
            reset_ports[scope] = [f"{scope}.{port}" for port, item in ports.items() if item["direction"] == "output"]
    print(f"{len(instances)} instances, {len(wrappers)} of them synchronizer wrappers:")
    for scope in sorted(wrappers):
        print(f"  {wrappers[scope]} {scope}")
    if not any(kind in SYNC_WRAPPERS for kind in wrappers.values()):
        fail("no synchronizer wrapper in the design")
    return wrappers, reset_ports, register_nets


def main():
    if len(sys.argv) != 5:
        fail("usage: check_crossings.py DESIGN_ROOT HIERARCHY_JSON NETLIST_JSON LIBERTY_LIST")
    design_root, hierarchy_path, netlist_path, liberty_list = sys.argv[1:]

    # Read the design description, its crossing list and its hierarchy
    design = read_json(os.path.join(design_root, "design.json"))
    try:
        top = design["top"]
        clock_ports = frozenset(clock["port"] for clock in design["clocks"])
    except (KeyError, TypeError) as error:
        fail(f"design.json lacks {error}")
    qualified = read_crossings(design_root, top)
    wrappers, reset_ports, register_nets = read_hierarchy(hierarchy_path, top)

    # Read the flat netlist
    netlist = read_json(netlist_path)["modules"]
    if top not in netlist:
        fail(f"no module {top} in {netlist_path}")
    flat = netlist[top]
    cells = flat["cells"]
    nested = {cell["type"] for cell in cells.values()
              if cell["type"] in netlist and "blackbox" not in netlist[cell["type"]]["attributes"]}
    if nested:
        fail(f"the netlist is not flat: {listing(nested)}")

    # Name every bit by its register, or else by its outermost public net
    ranked = {}
    for net, entry in flat["netnames"].items():
        if entry.get("hide_name"):
            continue
        depth = len(entry["attributes"].get("hdlname", net).split(" "))
        width = len(entry["bits"])
        for position, bit in enumerate(entry["bits"]):
            if bit in CONSTANTS:
                continue
            index = entry.get("offset", 0) + (width - 1 - position if entry.get("upto") else position)
            label = net if width == 1 and not entry.get("offset") else f"{net}[{index}]"
            held = (net, position) in register_nets
            rank = (not held, -depth if held else depth, len(label), label)
            if bit not in ranked or rank < ranked[bit][0]:
                ranked[bit] = (rank, label)
    names = {bit: label for bit, (_, label) in ranked.items()}
    held = {bit for bit, ((unheld, *_), _) in ranked.items() if not unheld}
    del ranked

    def bit_name(bit):
        return names.get(bit, f"net {bit}")

    # Model every cell type
    with open(liberty_list) as handle:
        liberty_files = [line.strip() for line in handle if line.strip()]
    liberty_texts = {}
    models = {}
    for cell in cells.values():
        kind = cell["type"]
        if kind in models:
            continue
        if kind.startswith("$"):
            models[kind] = internal_model(kind)
        elif kind in netlist and "blackbox" in netlist[kind]["attributes"]:
            models[kind] = cell_model(kind, liberty_files, liberty_texts)
            roles = ", ".join(f"{pin} {role[0]}" for pin, role in sorted(models[kind]["outputs"].items()))
            print(f"Library cell {kind}: clocks {', '.join(sorted(models[kind]['clocks'])) or 'none'}; {roles}")
        else:
            fail(f"cell type {kind} is neither a Yosys cell nor a library cell")
    del liberty_texts

    # Index the drivers
    drivers = {}
    for port, entry in flat["ports"].items():
        if entry["direction"] == "input":
            for bit in entry["bits"]:
                drivers[bit] = ("port", port)
    flops = []
    library_cells = []
    for cell_name, cell in cells.items():
        model = models[cell["type"]]
        connections = cell["connections"]
        if model["kind"] == "library":
            roles = model["clocks"] | set(model["sampled"]) | model["logic"] | set(model["outputs"])
            unknown = set(connections) - roles
            if unknown:
                fail(f"{cell_name} ({cell['type']}) has pins without a Liberty role: {listing(unknown)}")
            library_cells.append((cell_name, cell, model))
            for pin, role in model["outputs"].items():
                for bit in connections.get(pin, []):
                    drivers[bit] = ("library", cell_name, pin, role)
        elif model["kind"] == "flop":
            flops.append((cell_name, cell, model))
            drivers[connections["Q"][0]] = ("flop", cell_name)
        elif model["kind"] == "gate":
            inputs = [bit for pin, direction in cell["port_directions"].items() if direction == "input"
                      for bit in connections[pin]]
            for pin, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in connections[pin]:
                        drivers[bit] = ("gate", inputs)
    print(f"{len(flops)} flop bits, {len(library_cells)} library cells")
    unnamed = [bit_name(bit) for bit in (cell["connections"]["Q"][0] for _, cell, _ in flops) if bit not in held]
    if unnamed:
        fail(f"{len(unnamed)} flop bits have no register name in the hierarchy: {listing(unnamed)}")

    def logic_inputs(bit):
        driver = drivers.get(bit)
        if driver is None:
            return []
        if driver[0] == "gate":
            return driver[1]
        if driver[0] == "library" and driver[3][0] == "function":
            return [each for pin in driver[3][1] for each in cells[driver[1]]["connections"][pin]]
        return []

    # Trace every clock pin back to the clock ports, through clock gates, buffers and logic
    clock_memo = {}

    def clock_sources(start):
        if start in clock_memo:
            return clock_memo[start]
        found = set()
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            driver = drivers.get(bit)
            if bit in CONSTANTS:
                found.add(f"constant {bit}")
            elif driver is None:
                found.add(f"undriven net {bit_name(bit)}")
            elif driver[0] == "port":
                found.add(driver[1])
            elif driver[0] == "flop":
                found.add(f"register {bit_name(bit)}")
            elif driver[0] == "library" and driver[3][0] == "gated":
                stack.extend(cells[driver[1]]["connections"][pin][0] for pin in driver[3][1])
            elif driver[0] == "library" and driver[3][0] == "launched":
                found.add(f"macro output {driver[1]}/{driver[2]}")
            else:
                stack.extend(logic_inputs(bit))
        clock_memo[start] = frozenset(found)
        return clock_memo[start]

    clock_errors = []

    def clock_of(bit, where):
        found = clock_sources(bit)
        if len(found) != 1 or not found <= clock_ports:
            clock_errors.append(f"{where}: clock pin traces to {', '.join(sorted(found)) or 'nothing'}")
            return None
        return next(iter(found))

    print("Tracing clock pins")
    flop_domain = {}
    for cell_name, cell, model in flops:
        q_bit = cell["connections"]["Q"][0]
        flop_domain[q_bit] = clock_of(cell["connections"]["C"][0], bit_name(q_bit))
    pin_domain = {}
    for cell_name, cell, model in library_cells:
        for pin in model["clocks"]:
            for bit in cell["connections"].get(pin, []):
                pin_domain[(cell_name, pin)] = clock_of(bit, f"{cell_name}/{pin}")
    if clock_errors:
        for error in clock_errors[:SHOWN]:
            print(f"  {error}")
        fail(f"{len(clock_errors)} clock pins do not trace to exactly one clock port")
    census = collections.Counter(flop_domain.values())
    print("Flop bits by clock: " + ", ".join(f"{clock} {census[clock]}" for clock in sorted(clock_ports)))

    # Cut the trace at each reset synchronizer output, a source in its own clock, and at the scan mode
    # scan_mode is static during a scan test and enters clk and pclk without a synchronizer, so the net on the
    # reset synchronizers' bypass select is cut as a static signal.
    stops = {}
    static_bits = set()
    for scope, outputs in sorted(reset_ports.items()):
        clocks = {flop_domain[bit] for bit in flop_domain if bit_name(bit).startswith(scope + ".")}
        missing = [net for net in outputs + [f"{scope}.{SCAN_MODE_PIN}"] if net not in flat["netnames"]]
        if len(clocks) != 1 or missing:
            fail(f"reset synchronizer {scope} has flops in {sorted(clocks)}, missing nets {missing}")
        domain = clocks.pop()
        for net in outputs:
            for bit in flat["netnames"][net]["bits"]:
                stops[bit] = (domain, net)
        select = [bit for bit in flat["netnames"][f"{scope}.{SCAN_MODE_PIN}"]["bits"] if bit not in CONSTANTS]
        static_bits.update(select)
        print(f"  {scope}: {', '.join(outputs)} is a source in {domain}; "
              f"{', '.join(bit_name(bit) for bit in select) or 'a constant'} on its {SCAN_MODE_PIN} is static")

    # Gather the clocks whose registers reach each bit through logic
    domain_memo = {}

    def leaf(bit):
        if bit in CONSTANTS:
            return frozenset()
        if bit in static_bits:
            return frozenset(["static"])
        if bit in stops:
            return frozenset([stops[bit][0]])
        driver = drivers.get(bit)
        if driver is None:
            return frozenset(["undriven"])
        if driver[0] == "port":
            return frozenset(["clock" if driver[1] in clock_ports else "input"])
        if driver[0] == "flop":
            return frozenset([flop_domain[bit]])
        if driver[0] == "library" and driver[3][0] == "gated":
            return frozenset(["clock"])
        if driver[0] == "library" and driver[3][0] == "launched":
            return frozenset([pin_domain[(driver[1], driver[3][1])]])
        return None

    def domains(start):
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in domain_memo:
                continue
            own = leaf(bit)
            if own is not None:
                domain_memo[bit] = own
                continue
            inputs = logic_inputs(bit)
            if expanded:
                domain_memo[bit] = frozenset().union(*(domain_memo[each] for each in inputs))
                continue
            stack.append((bit, True))
            stack.extend((each, False) for each in inputs if each not in domain_memo)
        return domain_memo[start]

    def sources(start, wanted):
        found = set()
        seen = set()
        stack = [start]
        while stack:
            bit = stack.pop()
            if bit in seen or not domains(bit) & wanted:
                continue
            seen.add(bit)
            if leaf(bit) is not None:
                driver = drivers.get(bit)
                if bit in stops:
                    found.add(stops[bit][1])
                elif driver and driver[0] == "library":
                    found.add(f"{driver[1]}/{driver[2]}")
                elif driver and driver[0] == "port":
                    found.add(driver[1])
                else:
                    found.add(bit_name(bit))
                continue
            stack.extend(logic_inputs(bit))
        return found

    # List the endpoints: flop data pins, and library pins sampled by a clock
    print("Tracing data pins")
    endpoints = []
    asynchronous = []
    for cell_name, cell, model in flops:
        connections = cell["connections"]
        q_bit = connections["Q"][0]
        data = [connections[pin][0] for pin in model["data"] if pin in connections]
        endpoints.append((bit_name(q_bit), flop_domain[q_bit], data, q_bit))
        asynchronous.extend((bit_name(q_bit), flop_domain[q_bit], connections[pin][0])
                            for pin in model["asynchronous"] if pin in connections)
    for cell_name, cell, model in library_cells:
        for pin, clock_pin in model["sampled"].items():
            bits = cell["connections"].get(pin, [])
            for index, bit in enumerate(bits):
                label = f"{cell_name}/{pin}" + (f"[{index}]" if len(bits) > 1 else "")
                endpoints.append((label, pin_domain[(cell_name, clock_pin)], [bit], None))
    print(f"{len(endpoints)} endpoint bits, {len(asynchronous)} asynchronous set, reset and load pins")

    problems = []
    static_reach = collections.Counter()
    for label, domain, data, _ in endpoints:
        reached = frozenset().union(*(domains(bit) for bit in data))
        if "clock" in reached:
            problems.append(f"{label}: a clock reaches its data pin")
        if "undriven" in reached:
            problems.append(f"{label}: an undriven net reaches its data pin")
        if "static" in reached:
            static_reach[domain] += 1
    print("Endpoint bits that see the static scan mode: "
          + (", ".join(f"{clock} {static_reach[clock]}" for clock in sorted(static_reach)) or "none"))

    # Hold asynchronous pins to ports and to reset synchronizer outputs of their own clock
    stop_names = {net for _, net in stops.values()}
    for label, domain, bit in asynchronous:
        reached = domains(bit) - {"input"}
        if not reached:
            continue
        found = sources(bit, reached)
        if reached - {domain} or not found <= stop_names:
            problems.append(f"{label}: asynchronous pin driven from {listing(found)}")

    # Judge each crossing endpoint
    def first_stage(label, q_bit, data):
        for scope, kind in wrappers.items():
            if kind in SYNC_WRAPPERS and label.startswith(scope + "."):
                cone = set()
                for bit in data:
                    cone |= sources(bit, clock_ports)
                inside = {bit_name(bit) for bit in flop_domain
                          if bit != q_bit and bit_name(bit).startswith(scope + ".")}
                return None if cone & inside else scope
        return None

    results = []
    carried = set()
    for label, domain, data, q_bit in endpoints:
        foreign = frozenset().union(*(domains(bit) for bit in data)) & clock_ports - {domain}
        if not foreign:
            continue
        found = set()
        for bit in data:
            found |= sources(bit, foreign)
        scope = first_stage(label, q_bit, data) if q_bit is not None else None
        verdict = f"first stage of {wrappers[scope]} {scope}" if scope else ""
        carried.add(scope)
        for entry in qualified:
            if not verdict and pattern_match(entry["to"], label) and all(pattern_match(entry["from"], each)
                                                                         for each in found):
                verdict = "qualified crossing from " + ", ".join(entry["from"])
        results.append((label, domain, ", ".join(sorted(foreign)), found, verdict))
    if not results:
        fail("no crossing endpoint found, so the trace saw no crossing at all")

    # Report by register
    groups = {}
    for label, domain, foreign, found, verdict in results:
        group = groups.setdefault((register(label), domain, foreign, verdict), [[], set()])
        group[0].append(label)
        group[1].update(register(each) for each in found)
    print(f"Crossing endpoints: {len(results)} bits in {len(groups)} registers and pins")
    failed = []
    for (name, domain, foreign, verdict), (labels, found) in sorted(groups.items()):
        name = labels[0] if len(labels) == 1 else f"{name} ({len(labels)} bits)"
        print(f"  {name}, {domain} from {foreign} ({listing(found)})")
        print(f"    {verdict or 'NOT IN A SYNCHRONIZER WRAPPER'}")
        if not verdict:
            failed.append(name)
    idle = sorted(scope for scope, kind in wrappers.items() if kind in SYNC_WRAPPERS and scope not in carried)
    print(f"Synchronizer wrappers without a crossing: {', '.join(idle) or 'none'}")
    for problem in problems:
        print(f"  {problem}")

    accepted = sum(1 for *_, verdict in results if verdict)
    print(f"{accepted} of {len(results)} crossing endpoint bits accepted")
    reasons = []
    if failed:
        reasons.append(f"another clock's data outside a synchronizer wrapper at {listing(failed)}")
    if problems:
        reasons.append(f"a clock, an undriven net or a register reaches {len(problems)} data or reset pins")
    if reasons:
        fail("; ".join(reasons))
    print("SYNC WRAPPERS PASS")


if __name__ == "__main__":
    main()
