import argparse
import fnmatch
import json
import math
import os
import re
import sys
from collections import defaultdict

CLOCK_PORT = "clk"
LOGIC_TOLERANCE = 0.005  # of logic_power_mw
FIGURES = ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
           "combinational_power_mw", "leakage_power_mw")
TRUNK = "ungated trunk"

LIBRARY = "sky130_fd_sc_hd__"
PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|tap|decap|diode|fakediode)")
UNLISTED_PHYSICAL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|tap|decap)")
REGISTER = re.compile(r"sky130_fd_sc_hd__((s|e|se)?df|dl[xr])")
CLOCK_GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp")
BUFFER = re.compile(r"sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf|buf|inv|bufinv|bufbuf|dlygate|dlymetal)")
CLOCK_MUX = re.compile(r"sky130_fd_sc_hd__mux2i?_")

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "Z", "dout0", "dout1"}
INPUT_PIN = re.compile(r"([A-D][1-4]?(_N)?|A0|S|CIN|CLK|CLK_N|D|DE|SCD|SCE|GATE|GATE_N|RESET_B|SET_B|"
                       r"TE|TE_B|DIODE|SLEEP|SLEEP_B|addr\d|clk\d|csb\d|din\d|web\d|wmask\d)")
REGISTER_CLOCK_PINS = ("CLK", "CLK_N", "GATE", "GATE_N")


def fail(message):
    sys.exit(f"power_worklist: {message}")


def some(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def unit_of(instance):
    if instance.startswith(("spare_", "tie_spare_")):
        return "spare"
    if "." in instance:
        return instance.split(".", 1)[0]
    return "top"


def register_group(instance):
    spare = re.match(r"spare_([a-z]+)_\d+_", instance)
    if spare:
        return f"spare.{spare.group(1)}"
    base = re.sub(r"\[[^\]]*\]", "", instance.split("$", 1)[0])
    if "." not in base:
        return f"top.{base}"
    return base


def branch_name(gate):
    return re.sub(r"\.u_cell$", "", gate)


# READING THE NETLIST
def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    if re.fullmatch(r"\d*'[bBhHdD][0-9a-fA-FxXzZ_]+", token):
        return None
    return token


def net_list(expression):
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        if not expression.endswith("}"):
            return None
        return [net_name(part) for part in expression[1:-1].split(",")]
    return [net_name(expression)]


def read_netlist(path):
    with open(need_file(path)) as handle:
        text = handle.read()
    text = re.sub(r"^\s*//[^\n]*$", "", text, flags=re.M)

    cells = {}
    connections = {}
    ports = {"input": [], "output": []}
    aliases = []
    modules = 0
    ended = False
    instance_pattern = re.compile(r"(\S+)\s+(\\\S+\s|[^\s(]+)\s*\((.*)\)", re.S)
    pin_pattern = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)")
    declaration = re.compile(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)")
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                fail(f"{path}: holds more than one module, and only a flat netlist is read")
            continue
        if keyword == "endmodule":
            ended = True
            continue
        if keyword == "wire":
            continue
        if keyword in ("input", "output", "inout"):
            match = declaration.fullmatch(statement)
            if not match:
                fail(f"{path}: unparsed port declaration: {statement[:80]}")
            direction, high, low, name = match.groups()
            if direction == "inout":
                fail(f"{path}: inout port {name} is not handled")
            if high is None:
                ports[direction].append(name)
            else:
                step = 1 if int(high) >= int(low) else -1
                ports[direction] += [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]
            continue
        if keyword == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s?|\S+)", statement)
            if not match:
                fail(f"{path}: unparsed assign: {statement[:80]}")
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = instance_pattern.fullmatch(statement)
        if not match:
            fail(f"{path}: unparsed statement: {statement[:80]}")
        cell, name, body = match.groups()
        name = name.strip().lstrip("\\")
        if name in cells:
            fail(f"{path}: instance {name} appears twice")
        cells[name] = cell
        found = pin_pattern.findall(body)
        if len(found) != len(re.findall(r"\.\w+\s*\(", body)):
            fail(f"{path}: unparsed connections of {name}")
        pins = []
        for pin, expression in found:
            nets = net_list(expression)
            if nets is None:
                fail(f"{path}: unparsed connection .{pin} of {name}")
            pins += [(pin, net) for net in nets if net is not None]
        connections[name] = pins
    if modules != 1 or not ended:
        fail(f"{path}: no whole module found")

    # One net per assign
    canonical = {}

    def resolve(net):
        while net in canonical:
            net = canonical[net]
        return net

    for left, right in aliases:
        if left is None or right is None:
            continue
        left, right = resolve(left), resolve(right)
        if left != right:
            canonical[left] = right

    drivers = {}
    loads = defaultdict(list)
    for port in ports["input"]:
        drivers[resolve(port)] = (None, port)
    for name, pins in connections.items():
        for index, (pin, net) in enumerate(pins):
            net = resolve(net)
            pins[index] = (pin, net)
            if pin in OUTPUT_PINS:
                if net in drivers:
                    fail(f"{path}: net {net} has two drivers, {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
            elif INPUT_PIN.fullmatch(pin):
                loads[net].append((name, pin))
            else:
                fail(f"{path}: direction of pin {pin} of {cells[name]} is not known")
    output_ports = defaultdict(list)
    for port in ports["output"]:
        output_ports[resolve(port)].append(port)
    return {"path": path, "cells": cells, "pins": connections, "drivers": drivers, "loads": loads,
            "output_ports": output_ports}


# READING THE RUN
def read_power(path):
    rows = {}
    with open(need_file(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: first row must be instance, cell, internal_w, switching_w, leakage_w, total_w")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not fields[0] or not fields[1] or not line.endswith("\n"):
                    raise ValueError
                figures = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{line_number}: unparsed row: {line.strip()[:100]}")
            if not all(math.isfinite(figure) for figure in figures):
                fail(f"{path}:{line_number}: figure is not a number: {line.strip()[:100]}")
            name = fields[0].replace("\\", "")
            if name in rows:
                fail(f"{path}:{line_number}: second row for {name}")
            rows[name] = (fields[1], figures)
    if not rows:
        fail(f"{path} has no instance rows")
    return rows


def read_activity(path):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    applier = 0
    with open(need_file(path)) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            # The file ends in the loop that applies the rates to pins and ports.
            if applier or line.startswith("foreach {objects setter} "):
                applier += line.count("{") - line.count("}")
                continue
            if not line.strip():
                continue
            match = pattern.fullmatch(line)
            try:
                if not match:
                    raise ValueError
                rate = float(match.group(2))
                float(match.group(3))
            except ValueError:
                fail(f"{path}:{line_number}: unparsed line: {line[:100]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in rates:
                fail(f"{path}:{line_number}: second rate for {name}")
            rates[name] = rate
    if applier:
        fail(f"{path}: the closing loop is cut short")
    if not rates.get(CLOCK_PORT):
        fail(f"{path} gives no toggle rate for {CLOCK_PORT}")
    return rates


def read_figures(path):
    with open(need_file(path)) as handle:
        try:
            figures = json.load(handle).get("figures", {})
        except json.JSONDecodeError as error:
            fail(f"{path}: not JSON: {error}")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


# CHECKING NAMES
# Fill, tap and decap cells have no signal pins and may be left out of a
# netlist. Every other instance must be in both files with the same cell.
def match_names(power, netlist):
    cells = netlist["cells"]
    absent = [name for name, (cell, _) in power.items() if name not in cells and not UNLISTED_PHYSICAL.match(cell)]
    if absent:
        fail(f"instances of the power table missing from {netlist['path']} ({len(absent)}): {some(absent)}")
    unpowered = [name for name, cell in cells.items() if name not in power and not UNLISTED_PHYSICAL.match(cell)]
    if unpowered:
        fail(f"instances of {netlist['path']} without a power row ({len(unpowered)}): {some(unpowered)}")
    changed = [name for name, (cell, _) in power.items() if name in cells and cells[name] != cell]
    if changed:
        fail(f"instances with another cell in {netlist['path']} than in the power table ({len(changed)}): "
             f"{some(changed)}")


# CLOCK TREE
def trace_clock(netlist):
    cells = netlist["cells"]
    pins = netlist["pins"]
    drivers = netlist["drivers"]

    def clock_inputs(name):
        cell = cells[name]
        if CLOCK_GATE.match(cell):
            keys = ("CLK",)
        elif CLOCK_MUX.match(cell):
            keys = ("A0", "A1")
        else:
            keys = ("A",)
        return [net for pin, net in pins[name] if pin in keys]

    def is_sink(name, pin):
        cell = cells[name]
        if not cell.startswith(LIBRARY):
            return pin.startswith("clk")
        if REGISTER.match(cell):
            return pin in REGISTER_CLOCK_PINS
        return CLOCK_GATE.match(cell) is not None and pin == "CLK"

    # Walk up from every clock pin
    tree = set()
    roots = set()
    logic_driven = set()
    pending = [net for name, connected in pins.items() for pin, net in connected if is_sink(name, pin)]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver, pin = drivers.get(net, (None, None))
        if driver is None:
            if pin is None:
                fail(f"clock net {net} has no driver")
            roots.add(pin)
            continue
        cell = cells[driver]
        if BUFFER.match(cell) or CLOCK_GATE.match(cell) or CLOCK_MUX.match(cell):
            tree.add(driver)
            pending += clock_inputs(driver)
        else:
            logic_driven.add(driver)
    if logic_driven:
        fail(f"clock pins are driven by logic: {some(logic_driven)}")

    # Nearest gate above each net
    branches = {}

    def branch_of(net):
        path = []
        while net not in branches:
            driver, _ = drivers.get(net, (None, None))
            if driver is None or driver not in tree:
                branches[net] = TRUNK
                break
            if CLOCK_GATE.match(cells[driver]):
                branches[net] = branch_name(driver)
                break
            path.append(net)
            net = clock_inputs(driver)[0]
        for step in path:
            branches[step] = branches[net]
        return branches[net]

    cell_branch = {}
    for name in tree:
        if CLOCK_GATE.match(cells[name]):
            cell_branch[name] = branch_name(name)
        else:
            cell_branch[name] = branch_of(clock_inputs(name)[0])

    sink_branch = {}
    for name, connected in pins.items():
        for pin, net in connected:
            if is_sink(name, pin) and not CLOCK_GATE.match(cells[name]):
                sink_branch[name] = branch_of(net)
    return {"cells": cell_branch, "sinks": sink_branch, "roots": roots}


# LOGIC CONE
# Each cell's power is split evenly between the units whose registers, macro
# inputs, clock gate enables or output ports its outputs reach through logic.
def logic_units(netlist, logic, others):
    pins = netlist["pins"]
    loads = netlist["loads"]
    output_ports = netlist["output_ports"]

    index = {}

    def bit(unit):
        if unit not in index:
            index[unit] = len(index)
        return 1 << index[unit]

    # Endpoint units of each net
    ends = defaultdict(int)
    for net in output_ports:
        ends[net] |= bit("ports")
    for name in others:
        for pin, net in pins[name]:
            if pin not in OUTPUT_PINS:
                ends[net] |= bit(unit_of(name))

    outputs = {name: [net for pin, net in pins[name] if pin in OUTPUT_PINS] for name in logic}
    fanout = {}
    for name, nets in outputs.items():
        fanout[name] = [load for net in nets for load, _ in loads.get(net, ()) if load in logic]

    reach = {}
    state = {}
    for start in logic:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            name, finished = stack.pop()
            if finished:
                mask = 0
                for net in outputs[name]:
                    mask |= ends.get(net, 0)
                for load in fanout[name]:
                    mask |= reach[load]
                reach[name] = mask
                state[name] = 2
                continue
            if state.get(name) == 2:
                continue
            if state.get(name) == 1:
                fail(f"combinational loop through {name}")
            state[name] = 1
            stack.append((name, True))
            stack += [(load, False) for load in fanout[name] if state.get(load) != 2]

    units = sorted(index, key=index.get)
    return {name: [unit for position, unit in enumerate(units) if mask >> position & 1]
            for name, mask in reach.items()}


# BUILDING THE TABLES
def empty_row():
    return {"cells": 0, "flops": 0, "macros": 0, "power": [0.0, 0.0, 0.0, 0.0], "shares": [],
            "clocks": set()}


def add_power(row, figures, weight=1.0):
    for position, figure in enumerate(figures):
        row["power"][position] += figure * 1e3 * weight


def analyse(run, netlist_path, table_only=None):
    power = read_power(os.path.join(run, "power", "instances.tsv"))
    rates = read_activity(os.path.join(run, "activity", "activity.tcl"))
    figures = None if table_only else read_figures(os.path.join(run, "report.json"))
    netlist = read_netlist(netlist_path)
    match_names(power, netlist)
    clock = trace_clock(netlist)
    cycle_rate = rates[CLOCK_PORT] / 2

    # Sort cells by class
    classes = {}
    for name, (cell, _) in power.items():
        if not cell.startswith(LIBRARY):
            classes[name] = "macro"
        elif PHYSICAL.match(cell):
            classes[name] = "physical"
        elif name in clock["cells"]:
            classes[name] = "clock"
        elif REGISTER.match(cell):
            classes[name] = "register"
        else:
            classes[name] = "logic"
    logic = {name for name, kind in classes.items() if kind == "logic"}
    others = [name for name, kind in classes.items() if kind in ("register", "macro", "clock")]
    reached = logic_units(netlist, logic, others)

    tables = {"clock": defaultdict(empty_row), "register": defaultdict(empty_row),
              "logic": defaultdict(empty_row), "other": defaultdict(empty_row)}
    flop_shares = {}
    missing = []
    for name, (cell, values) in power.items():
        kind = classes[name]
        if kind == "clock":
            row = tables["clock"][clock["cells"][name]]
            row["cells"] += 1
            add_power(row, values)
        elif kind == "register":
            rate = rates.get(f"{name}.Q", rates.get(f"{name}.Q_N"))
            if rate is None:
                missing.append(name)
                continue
            share = rate / cycle_rate
            group = register_group(name)
            row = tables["register"][group]
            row["flops"] += 1
            row["shares"].append(share)
            row["clocks"].add(clock["sinks"].get(name, "no clock"))
            add_power(row, values)
            flop_shares[name] = (group, share, values[3] * 1e3)
        elif kind == "logic":
            units = reached[name] or ["spare" if unit_of(name) == "spare" else "unloaded"]
            for unit in units:
                row = tables["logic"][unit]
                row["cells"] += 1 / len(units)
                add_power(row, values, 1 / len(units))
        else:
            row = tables["other"]["SRAM macros" if kind == "macro" else "physical cells"]
            row["cells"] += 1
            add_power(row, values)
    if missing:
        fail(f"registers without a Q toggle rate in the activity ({len(missing)}): {some(missing)}")

    # Flops and macros per branch
    for name, branch in clock["sinks"].items():
        row = tables["clock"][branch]
        if classes[name] == "register":
            row["flops"] += 1
        else:
            row["macros"] += 1

    # Sum check
    sums = {kind: sum(row["power"][3] for row in table.values()) for kind, table in tables.items()}
    macro = tables["other"]["SRAM macros"]["power"][3]
    logic_sum = sums["clock"] + sums["register"] + sums["logic"] + sums["other"] - macro
    if figures is None:
        return {"run": run, "netlist": netlist_path, "figures": None, "table_only": table_only,
                "tables": tables, "sums": sums, "logic_sum": logic_sum, "flops": flop_shares,
                "cycle_rate": cycle_rate, "roots": clock["roots"],
                "flops_branch": {name: clock["sinks"].get(name, "no clock") for name in flop_shares}}
    logic_figure = figures["power_mw"] - figures["macro_power_mw"]
    if abs(logic_sum - logic_figure) > LOGIC_TOLERANCE * logic_figure:
        fail(f"{run}: the table's non-macro rows add to {logic_sum:.3f} mW, but report.json gives "
             f"logic_power_mw {logic_figure:.3f} mW (power_mw {figures['power_mw']:.3f} less macro_power_mw "
             f"{figures['macro_power_mw']:.3f}), more than {LOGIC_TOLERANCE:.1%} apart")
    return {"run": run, "netlist": netlist_path, "figures": figures, "tables": tables, "sums": sums,
            "logic_sum": logic_sum, "flops": flop_shares, "cycle_rate": cycle_rate, "roots": clock["roots"],
            "flops_branch": {name: clock["sinks"].get(name, "no clock") for name in flop_shares}}


# CANDIDATE GROUPS
def read_candidates(path):
    with open(need_file(path)) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["group", "patterns", "remedy"]:
        fail(f"{path}: first row must be the column names group, patterns, remedy")
    candidates = []
    for line_number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not all(field.strip() for field in fields):
            fail(f"{path}:{line_number}: a row has three fields: group, patterns, remedy")
        # A leading ! excludes
        patterns = fields[1].split()
        include = [pattern for pattern in patterns if not pattern.startswith("!")]
        exclude = [pattern[1:] for pattern in patterns if pattern.startswith("!")]
        if not include:
            fail(f"{path}:{line_number}: no pattern to include")
        candidates.append({"name": fields[0], "include": include, "exclude": exclude, "remedy": fields[2]})
    return candidates


def candidate_of(group, candidates):
    return [candidate["name"] for candidate in candidates
            if any(fnmatch.fnmatchcase(group, pattern) for pattern in candidate["include"])
            and not any(fnmatch.fnmatchcase(group, pattern) for pattern in candidate["exclude"])]


def candidate_rows(result, candidates, strict):
    rows = {candidate["name"]: {"flops": 0, "register": 0.0, "clock": 0.0, "shares": [], "saving": 0.0,
                                "branches": [], "remedy": candidate["remedy"]} for candidate in candidates}
    members = {}
    for group in result["tables"]["register"]:
        found = candidate_of(group, candidates)
        if len(found) > 1:
            fail(f"register group {group} matches more than one candidate group: {', '.join(found)}")
        if found:
            members[group] = found[0]
    for name, (group, share, total) in result["flops"].items():
        if group in members:
            row = rows[members[group]]
            row["flops"] += 1
            row["register"] += total
            row["shares"].append(share)
            row["saving"] += total * max(0.0, 1.0 - share)

    # Branches whose flops all sit in one candidate group
    owners = defaultdict(set)
    for name, branch in result["flops_branch"].items():
        owners[branch].add(members.get(result["flops"][name][0]))
    branches = result["tables"]["clock"]
    for branch, found in owners.items():
        if branch in branches and branch != TRUNK and len(found) == 1 and None not in found:
            row = rows[found.pop()]
            row["clock"] += branches[branch]["power"][3]
            row["branches"].append(branch)

    empty = [name for name, row in rows.items() if not row["flops"]]
    if strict and empty:
        fail(f"candidate groups match no register: {', '.join(empty)}")
    return rows


# REPORT
def mean(values):
    return sum(values) / len(values) if values else None


def clock_label(clocks):
    names = sorted(clocks)
    if names == [TRUNK]:
        return "ungated"
    if len(names) == 1:
        return names[0]
    return "mixed: " + " ".join("ungated" if name == TRUNK else name for name in names)


def section_rows(result, candidates, strict):
    tables = result["tables"]
    sections = {"clock": [], "register": [], "logic": [], "other": [], "candidate": []}
    for branch, row in tables["clock"].items():
        sections["clock"].append({"name": branch, "cells": row["cells"], "flops": row["flops"],
                                  "macros": row["macros"], "power": row["power"]})
    for group, row in tables["register"].items():
        shares = row["shares"]
        sections["register"].append({"name": group, "flops": row["flops"], "power": row["power"],
                                     "share": mean(shares), "low": min(shares), "high": max(shares),
                                     "clock": clock_label(row["clocks"])})
    for unit, row in tables["logic"].items():
        sections["logic"].append({"name": unit, "cells": row["cells"], "power": row["power"]})
    for name, row in tables["other"].items():
        sections["other"].append({"name": name, "cells": row["cells"], "power": row["power"]})
    for name, row in candidate_rows(result, candidates, strict).items():
        sections["candidate"].append({"name": name, "flops": row["flops"], "register": row["register"],
                                      "clock_mw": row["clock"], "share": mean(row["shares"]),
                                      "saving": row["saving"], "branches": row["branches"],
                                      "remedy": row["remedy"], "power": [None, None, None,
                                                                         row["register"] + row["clock"]]})
    return sections


TITLES = {
    "clock": "CLOCK TREE BY GATED BRANCH",
    "register": "REGISTERS BY UNIT AND REGISTER",
    "logic": "COMBINATIONAL LOGIC BY UNIT",
    "other": "PHYSICAL CELLS AND MACROS",
    "candidate": "CANDIDATE GROUPS",
}

NOTES = {
    "clock": ["Each buffer, inverter and clock mux counts in the branch of the nearest clock gate above it,",
              "and each gate in its own branch. Flops and macros are those whose clock pin the branch drives.",
              "Buffers above every gate form the ungated trunk, which also drives the ungated flops."],
    "register": ["change = share of all workload cycles in which the flop's Q changed (Q toggles over clk cycles).",
                 "For a flop clocked every cycle this is the share of cycles in which D differed from Q at the",
                 "edge. For a flop behind a clock gate it is the share of cycles in which it loaded a new value.",
                 "Mean, lowest and highest over the group's bits."],
    "logic": ["Each cell counts in the units whose registers, macro inputs, clock gate enables or output ports",
              "(ports) its outputs reach through logic, split evenly where it reaches several, so cell counts",
              "can be fractions. Spare cells count in spare, and cells that reach nothing in unloaded."],
    "other": [],
    "candidate": ["register = power of the group's flops. clock = power of the gated branches whose flops all",
                  "belong to the group. total = register + clock.",
                  "bound = sum over the group's flops of flop power x (1 - change share), an estimate of the most",
                  "that gating every cycle without a change could save on the registers alone."],
}


def number(value, digits=3):
    if value is None:
        return "-"
    if round(value, digits) == 0:
        value = 0.0
    return f"{value:.{digits}f}"


def count(value):
    if value is None:
        return "-"
    return f"{value:.1f}" if value != int(value) else f"{int(value)}"


def columns(section, row):
    power = row["power"]
    if section == "clock":
        return [count(row["cells"]), count(row["flops"]), count(row["macros"])] + [number(value) for value in power]
    if section == "register":
        return [count(row["flops"])] + [number(value) for value in power] + \
               [number(row["share"]), number(row["low"]), number(row["high"]), row["clock"]]
    if section == "candidate":
        return [count(row["flops"]), number(row["register"]), number(row["clock_mw"]), number(power[3]),
                number(row["share"]), number(row["saving"]), row["remedy"]]
    return [count(row["cells"])] + [number(value) for value in power]


HEADINGS = {
    "clock": ["cells", "flops", "macros", "internal", "switching", "leakage", "total"],
    "register": ["flops", "internal", "switching", "leakage", "total", "change", "lowest", "highest", "clock"],
    "logic": ["cells", "internal", "switching", "leakage", "total"],
    "other": ["cells", "internal", "switching", "leakage", "total"],
    "candidate": ["flops", "register", "clock", "total", "change", "bound", "remedy"],
}

TSV_COLUMNS = ["section", "name", "cells", "flops", "macros", "internal_mw", "switching_mw", "leakage_mw",
               "total_mw", "change_share", "lowest_share", "highest_share", "clock", "register_mw",
               "attached_clock_mw", "saving_bound_mw", "remedy", "old_total_mw", "difference_mw"]


def tsv_fields(section, row):
    power = row["power"]
    fields = {"section": section, "name": row["name"]}
    for key in ("cells", "flops", "macros"):
        if key in row:
            fields[key] = count(row[key])
    if section != "candidate":
        for key, value in zip(("internal_mw", "switching_mw", "leakage_mw", "total_mw"), power):
            fields[key] = number(value, 6)
    if section == "register":
        fields.update(change_share=number(row["share"], 4), lowest_share=number(row["low"], 4),
                      highest_share=number(row["high"], 4), clock=row["clock"])
    if section == "candidate":
        fields.update(register_mw=number(row["register"], 6), attached_clock_mw=number(row["clock_mw"], 6),
                      change_share=number(row["share"], 4), saving_bound_mw=number(row["saving"], 6),
                      clock=" ".join(row["branches"]), remedy=row["remedy"], total_mw=number(power[3], 6))
    return fields


def merge(new_rows, old_rows, ordered):
    old_by_name = {row["name"]: row for row in old_rows or []}
    new_names = {row["name"] for row in new_rows}
    pairs = [(row, old_by_name.get(row["name"])) for row in new_rows]
    pairs += [(None, row) for row in old_rows or [] if row["name"] not in new_names]
    if ordered:
        return pairs
    return sorted(pairs, key=lambda pair: -(pair[0] or pair[1])["power"][3])


def format_table(headings, lines):
    table = [headings] + lines
    widths = [max(len(line[position]) for line in table) for position in range(len(headings))]
    numeric = [position > 0 and all(re.fullmatch(r"-?[0-9.]+|-", line[position]) for line in lines)
               for position in range(len(headings))]
    output = []
    for line in table:
        cells = [text.rjust(widths[position]) if numeric[position] else text.ljust(widths[position])
                 for position, text in enumerate(line)]
        output.append("  ".join(cells).rstrip())
    return output


def write_report(new, old, candidates, groups_path, folder):
    new_sections = section_rows(new, candidates, True)
    old_sections = section_rows(old, candidates, False) if old else None
    figures = new["figures"]
    lines = ["POWER WORKLIST", ""]
    lines.append(f"Run      {new['run']}")
    lines.append(f"Netlist  {new['netlist']}")
    if old:
        lines.append(f"Old run      {old['run']}")
        lines.append(f"Old netlist  {old['netlist']}")
    lines.append(f"Groups   {groups_path}")
    lines.append("")
    lines.append("Power in mW on the sign-off workload.")
    lines.append("")

    # Totals against report.json
    def totals(result):
        figures = result["figures"]
        macro = result["tables"]["other"]["SRAM macros"]["power"][3]
        if figures is None:
            return [("power_mw", None, result["logic_sum"] + macro),
                    ("macro_power_mw", None, macro),
                    ("logic_power_mw", None, result["logic_sum"]),
                    ("clock_power_mw", None, result["sums"]["clock"]),
                    ("sequential_power_mw", None, result["sums"]["register"]),
                    ("combinational_power_mw", None, result["sums"]["logic"]),
                    ("physical cells", None, result["tables"]["other"]["physical cells"]["power"][3])]
        return [("power_mw", figures["power_mw"], result["logic_sum"] + macro),
                ("macro_power_mw", figures["macro_power_mw"], macro),
                ("logic_power_mw", figures["power_mw"] - figures["macro_power_mw"], result["logic_sum"]),
                ("clock_power_mw", figures["clock_power_mw"], result["sums"]["clock"]),
                ("sequential_power_mw", figures["sequential_power_mw"], result["sums"]["register"]),
                ("combinational_power_mw", figures["combinational_power_mw"], result["sums"]["logic"]),
                ("physical cells", None, result["tables"]["other"]["physical cells"]["power"][3])]

    headings = ["figure", "report.json", "table"] + (["old report.json", "old table", "difference"] if old else [])
    body = []
    for position, (name, figure, table) in enumerate(totals(new)):
        line = [name, number(figure), number(table)]
        if old:
            _, old_figure, old_table = totals(old)[position]
            difference = figure - old_figure if figure is not None and old_figure is not None \
                else table - old_table
            line += [number(old_figure), number(old_table), number(difference)]
        body.append(line)
    lines += format_table(headings, body)
    lines.append("")
    if figures is None:
        lines.append("TABLE ONLY: report.json was not read, so no figure of sign-off's stands beside the table and "
                     "the table's sums")
        lines.append(f"are not held to one. Reason given: {new['table_only']}")
        lines.append("The table's power_mw and macro_power_mw hold the macros' rows of instances.tsv, without the fixed "
                     "power per macro")
        lines.append("of sign-off's power.macro_mw setting.")
    else:
        lines.append(f"logic_power_mw is power_mw less macro_power_mw. The table's non-macro rows agree with it within "
                     f"{LOGIC_TOLERANCE:.1%}.")
        fixed = figures["macro_power_mw"] - new["tables"]["other"]["SRAM macros"]["power"][3]
        lines.append(f"macro_power_mw holds {fixed:.3f} mW more than the macros' rows in instances.tsv. That is the "
                     f"fixed power per macro")
        lines.append("of sign-off's power.macro_mw setting, so power_mw differs from the table's sum by the same.")
    lines.append(f"The clock tree holds every cell whose output is a clock, clock gates included. Its roots are the "
                 f"ports {', '.join(sorted(new['roots']))}.")
    lines.append(f"Workload clock cycles per second from the activity of {CLOCK_PORT}: {new['cycle_rate']:.4g}.")
    if old and old["cycle_rate"] != new["cycle_rate"]:
        lines.append(f"The old run's workload clock cycles per second: {old['cycle_rate']:.4g}.")

    tsv = ["\t".join(TSV_COLUMNS)]
    for section in ("clock", "register", "logic", "other", "candidate"):
        lines += ["", "", TITLES[section]] + NOTES[section] + [""]
        headings = list(HEADINGS[section])
        cut = headings.index("total") + 1
        if old:
            headings[cut:cut] = ["old total", "difference"]
        body = []
        for row, old_row in merge(new_sections[section], old_sections[section] if old else None,
                                   section == "candidate"):
            name = (row or old_row)["name"]
            fields = columns(section, row) if row else ["-"] * len(HEADINGS[section])
            if old:
                old_total = old_row["power"][3] if old_row else None
                difference = row["power"][3] - old_total if row and old_row else None
                fields[cut:cut] = [number(old_total), number(difference)]
            body.append([name] + fields)
            if row:
                record = tsv_fields(section, row)
            else:
                record = {"section": section, "name": name}
            if old:
                record["old_total_mw"] = number(old_row["power"][3], 6) if old_row else "-"
                record["difference_mw"] = number(row["power"][3] - old_row["power"][3], 6) \
                    if row and old_row else "-"
            tsv.append("\t".join(record.get(column, "") for column in TSV_COLUMNS))
        lines += format_table(["name"] + headings, body)

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "power_worklist.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(folder, "power_worklist.tsv"), "w") as handle:
        handle.write("\n".join(tsv) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder")
    parser.add_argument("--netlist", required=True, help="the run's layout netlist")
    parser.add_argument("--old", help="older sign-off run folder to compare with")
    parser.add_argument("--old-netlist", help="the older run's layout netlist")
    parser.add_argument("--groups", required=True, help="candidate groups")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--logic-limit-mw", type=float,
                        help="fail when the table's logic_power_mw (standard cells and clock tree) exceeds this")
    parser.add_argument("--table-only", metavar="REASON",
                        help="read the new run's instances.tsv without its report.json figures, for a run whose power "
                             "check stopped after writing the table; the reason is printed in the report")
    arguments = parser.parse_args()
    if arguments.old is not None and not arguments.old_netlist:
        fail("--old needs --old-netlist")
    if not os.path.isdir(arguments.run):
        fail(f"{arguments.run} is not a folder")

    candidates = read_candidates(arguments.groups)
    new = analyse(arguments.run, arguments.netlist, arguments.table_only)
    old = analyse(arguments.old, arguments.old_netlist) if arguments.old else None
    write_report(new, old, candidates, arguments.groups, arguments.out)
    if arguments.table_only:
        print(f"power_worklist: TABLE ONLY, without sign-off's figures: {arguments.table_only}")
    print(f"power_worklist: {os.path.join(arguments.out, 'power_worklist.rpt')}")
    if arguments.logic_limit_mw is not None:
        verdict = "PASS" if new["logic_sum"] <= arguments.logic_limit_mw else "FAIL"
        print(f"POWER TABLE {verdict} logic_power_mw {new['logic_sum']:.3f} mW from {arguments.run}/power/instances.tsv, "
              f"limit {arguments.logic_limit_mw:.1f} mW")
        if verdict == "FAIL":
            sys.exit(1)


if __name__ == "__main__":
    main()
