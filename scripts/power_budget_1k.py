#!/usr/bin/env python3
import argparse
import heapq
import os
import re
import statistics
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_worklist as worklist  # noqa: E402

VOLTAGE = 1.8
CLOCK_HZ = 100e6
WIRE_FF_PER_UM = 0.19
LOGIC_GOAL_MW = 45.0
BANKS = [(buffer, bank) for buffer in range(2) for bank in range(4)]

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
MACRO_DIR = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_sram_macros")
CELL_LIBERTY = os.path.join(PDK_ROOT, "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib")
MACRO_1K = "sky130_sram_1kbyte_1rw1r_32x256_8"
MACRO_2K = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Floorplan F1: rotated macros 397.5 wide, 479.78 high
PAIR_CHANNEL = 40.0
BANK_CHANNEL = 60.0
OUTER_CHANNEL = 120.0
CENTRAL_CHANNEL = 600.0
# Floorplan F2: four rows of 397.5 in 1808.8 um leave about 44 um per channel
ROW_CHANNEL = 44.0

# Read data may carry a wire this long behind a macro output before the
# output's max_capacitance forces a buffer, whose wire then counts as logic.
STUB_UM = 10.0
HOLD_STUB_UM = 10.0
ENABLE_WIRE_UM_PER_LOAD = 20.0

SHARED = {"write data": [f"din0[{bit}]" for bit in range(32)],
          "write address": [f"addr0[{bit}]" for bit in range(8)],
          "read address": [f"addr1[{bit}]" for bit in range(8)]}
GATED_GROUPS = {"SRAM read capture": 8, "lane copies of the sweep values": 4, "stored sweep values": 2}


def fail(message):
    sys.exit(f"power_budget_1k: {message}")


def switching_mw(capacitance_ff, transitions_per_s):
    return 0.5 * capacitance_ff * 1e-15 * VOLTAGE ** 2 * transitions_per_s * 1e3


# READERS
def read_activity(path):
    rates = {}
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                rates[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return rates


def read_spef(path, wanted):
    names = {}
    capacitance = {}
    scale = {"PF": 1e3, "FF": 1.0}
    unit = 1e3
    mapping = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, name = line.split()
                unit = float(value) * scale[name.upper()]
            elif line.startswith("*NAME_MAP"):
                mapping = True
            elif line.startswith("*D_NET"):
                mapping = False
                _, key, total = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                if net in wanted:
                    capacitance[net] = float(total) * unit
            elif mapping and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
    return capacitance


def read_pin_caps(path, cells):
    caps = defaultdict(dict)
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match:
                cell = match.group(1) if match.group(1) in cells else None
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"capacitance\s*:\s*([0-9.eE+-]+)", stripped)
            if match and pin and pin not in caps[cell]:
                caps[cell][pin] = float(match.group(1)) * 1e3
    return caps


def read_macro_caps(path):
    caps = {}
    bus = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            match = re.match(r"(bus|pin)\s*\(\s*(\w+)", stripped)
            if match:
                bus = match.group(2)
                continue
            match = re.match(r"capacitance\s*:\s*([0-9.eE+-]+)", stripped)
            if match and bus and bus not in caps:
                caps[bus] = float(match.group(1)) * 1e3
            match = re.match(r"max_capacitance\s*:\s*([0-9.eE+-]+)", stripped)
            if match and bus:
                caps.setdefault(bus + ".max", float(match.group(1)) * 1e3)
    return caps


def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    pins = {}
    for match in re.finditer(r"PIN (\S+)(.*?)END \1", text, re.S):
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", match.group(2))
        if rect:
            pins[match.group(1)] = tuple(map(float, rect.groups()))
    return width, height, pins


# GEOMETRY
# DEF orientations: FW is MXR90 and FE is MYR90.
def transform(orient, width, height, x, y):
    return {"N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x)}[orient]


def rotated_size(orient, width, height):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


def pin_point(macro, orient, origin, name):
    """Pin centre on the placed macro's boundary, and the side it faces."""
    width, height, pins = macro
    x0, y0, x1, y1 = pins[name]
    corners = [transform(orient, width, height, x, y) for x, y in ((x0, y0), (x1, y1))]
    size_x, size_y = rotated_size(orient, width, height)
    low_x, high_x = sorted(point[0] for point in corners)
    low_y, high_y = sorted(point[1] for point in corners)
    x, y = (low_x + high_x) / 2, (low_y + high_y) / 2
    if low_x <= 1e-6:
        side, x = "west", 0.0
    elif high_x >= size_x - 1e-6:
        side, x = "east", size_x
    elif low_y <= 1e-6:
        side, y = "south", 0.0
    else:
        side, y = "north", size_y
    return origin[0] + x, origin[1] + y, side


class Routing:
    """Shortest rectilinear paths around macros on the grid of macro edges and pins."""

    def __init__(self, blocks, region):
        self.blocks = blocks
        self.region = region

    def inside(self, x, y):
        return any(x0 + 1e-6 < x < x1 - 1e-6 and y0 + 1e-6 < y < y1 - 1e-6 for x0, y0, x1, y1 in self.blocks)

    def grid(self, points, sources):
        xs = {self.region[0], self.region[2]}
        ys = {self.region[1], self.region[3]}
        for x0, y0, x1, y1 in self.blocks:
            xs |= {x0, x1}
            ys |= {y0, y1}
        for x, y in points:
            xs.add(x)
            ys.add(y)
        for y, x0, x1 in sources:
            xs |= {x0, x1}
            ys.add(y)
        xs, ys = sorted(xs), sorted(ys)
        nodes = {(x, y) for x in xs for y in ys if not self.inside(x, y)}
        links = defaultdict(list)
        for row in ys:
            for left, right in zip(xs, xs[1:]):
                if (left, row) in nodes and (right, row) in nodes and not self.inside((left + right) / 2, row):
                    links[(left, row)].append(((right, row), right - left))
                    links[(right, row)].append(((left, row), right - left))
        for column in xs:
            for low, high in zip(ys, ys[1:]):
                if (column, low) in nodes and (column, high) in nodes and not self.inside(column, (low + high) / 2):
                    links[(column, low)].append(((column, high), high - low))
                    links[(column, high)].append(((column, low), high - low))
        return nodes, links

    @staticmethod
    def distances(links, starts):
        best = {node: 0.0 for node in starts}
        queue = [(0.0, node) for node in starts]
        while queue:
            distance, node = heapq.heappop(queue)
            if distance > best.get(node, float("inf")):
                continue
            for other, length in links[node]:
                if distance + length < best.get(other, float("inf")):
                    best[other] = distance + length
                    heapq.heappush(queue, (distance + length, other))
        return best

    def net(self, first, second, sources):
        """Wire of each pin alone from the nearest source, and of both pins on one tree."""
        nodes, links = self.grid([first, second], sources)
        starts = [node for node in nodes for y, x0, x1 in sources if node[1] == y and x0 <= node[0] <= x1]
        from_source = self.distances(links, starts)
        from_first = self.distances(links, [first])
        from_second = self.distances(links, [second])
        both = min(from_source[node] + from_first[node] + from_second[node] for node in from_source
                   if node in from_first and node in from_second)
        return from_source[first], from_source[second], both

    def pair(self, first, second):
        """Two wires that meet at one point, as the read data of a pair meets at its mux."""
        nodes, links = self.grid([first, second], [])
        from_first = self.distances(links, [first])
        from_second = self.distances(links, [second])
        best = min((from_first[node] + from_second[node], from_first[node], from_second[node])
                   for node in from_first if node in from_second)
        return best[1], best[2]


# Bank pair layouts: (left orientation, right orientation, rotated, source edges)
def pair_layout(macro, option, row):
    width, height, _ = macro
    left, right = option["orients"]
    size_x, size_y = rotated_size(left, width, height)
    gap = option["gap"]
    origins = [(0.0, 0.0), (size_x + gap, 0.0)]
    blocks = [(x, y, x + size_x, y + size_y) for x, y in origins]
    span = (-BANK_CHANNEL / 2, 2 * size_x + gap + BANK_CHANNEL / 2)
    if option["floorplan"] == "F1":
        if row == 0:
            region = (span[0], -OUTER_CHANNEL, span[1], size_y + CENTRAL_CHANNEL)
            sources = [(size_y, span[0], span[1])]
        else:
            region = (span[0], -CENTRAL_CHANNEL, span[1], size_y + OUTER_CHANNEL)
            sources = [(0.0, span[0], span[1])]
    else:
        region = (span[0], -ROW_CHANNEL, span[1], size_y + ROW_CHANNEL)
        sources = [(0.0, span[0], span[1]), (size_y, span[0], span[1])]
    return {"routing": Routing(blocks, region), "origins": origins, "orients": (left, right),
            "sources": sources}


def pair_geometry(macro, option, row):
    layout = pair_layout(macro, option, row)
    result = {}
    for group, pins in SHARED.items():
        for name in pins:
            points = [pin_point(macro, orient, origin, name)
                      for orient, origin in zip(layout["orients"], layout["origins"])]
            alone_first, alone_second, both = layout["routing"].net(points[0][:2], points[1][:2],
                                                                    layout["sources"])
            result[name] = {"alone": (alone_first, alone_second), "both": both,
                            "sides": (points[0][2], points[1][2])}
    for bit in range(32):
        name = f"dout1[{bit}]"
        points = [pin_point(macro, orient, origin, name)
                  for orient, origin in zip(layout["orients"], layout["origins"])]
        result[name] = {"read": layout["routing"].pair(points[0][:2], points[1][:2]),
                        "sides": (points[0][2], points[1][2])}
    return result


OPTIONS = [
    {"name": "F1 as planned", "floorplan": "F1", "gap": PAIR_CHANNEL, "rows": [("E", "W"), ("E", "W")]},
    {"name": "F1 planned, mirrored", "floorplan": "F1", "gap": PAIR_CHANNEL,
     "choices": [("E", "W"), ("E", "FE"), ("FW", "W"), ("FW", "FE")]},
    {"name": "F1 swapped", "floorplan": "F1", "gap": PAIR_CHANNEL, "rows": [("W", "E"), ("W", "E")]},
    {"name": "F1 swapped, mirrored", "floorplan": "F1", "gap": PAIR_CHANNEL,
     "choices": [("W", "E"), ("W", "FW"), ("FE", "E"), ("FE", "FW")]},
    {"name": "F2", "floorplan": "F2", "gap": PAIR_CHANNEL, "rows": [("N", "N")] * 2},
    {"name": "F2, mirrored", "floorplan": "F2", "gap": PAIR_CHANNEL,
     "choices": [("N", "N"), ("FN", "N"), ("N", "FN")]},
]
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90",
                "FE": "MYR90"}


# 3.1 DATA
def sram_nets(netlist, instance):
    nets = {}
    for pin, net in netlist["pins"][instance]:
        nets.setdefault(pin, []).append(net)
    # Buses come MSB first
    named = {}
    for pin, members in nets.items():
        if len(members) == 1:
            named[pin] = members[0]
        else:
            for bit, net in enumerate(reversed(members)):
                named[f"{pin}[{bit}]"] = net
    return named


def load_cap(netlist, net, cell_caps, macro_caps):
    total = 0.0
    for name, pin in netlist["loads"].get(net, ()):
        cell = netlist["cells"][name]
        if cell.startswith("sky130_sram"):
            total += macro_caps.get(pin, 0.0)
        else:
            total += cell_caps.get(cell, {}).get(pin, 0.0)
    return total


def cell_energy(power, rates, pattern, output):
    """Median internal energy per output transition and median leakage of a cell kind (fJ, mW)."""
    energies, leakages = [], []
    for name, (cell, figures) in power.items():
        if re.fullmatch(pattern, cell):
            rate = rates.get(f"{name}.{output}", (0.0, 0.0))[0]
            leakages.append(figures[2] * 1e3)
            if rate > 0:
                energies.append(figures[0] / rate * 1e15)
    return statistics.median(energies), statistics.median(leakages)


def main():
    parser = argparse.ArgumentParser(
        usage="python3 scripts/power_budget_1k.py [--run RUN] [--layout LAYOUT] [--out FILE]",
        description="Estimated standard-cell power of the 1 KB SRAM derivative per floorplan option, from a "
                    "sign-off run of revision A of release 3.1. Run it from the checkout's top folder.")
    parser.add_argument("--run", default="build/signoff/jongsong_dem",
                        help="revision A's sign-off run folder (power, activity, parasitics, report.json)")
    parser.add_argument("--layout", default="build/jongsong_dem", help="folder of that run's final.v")
    parser.add_argument("--out", default="build/power_budget_1k.txt", help="copy of the printed table")
    arguments = parser.parse_args()
    run = arguments.run

    power = worklist.read_power(os.path.join(run, "power", "instances.tsv"))
    rates = read_activity(os.path.join(run, "activity", "activity.tcl"))
    figures = worklist.read_figures(os.path.join(run, "report.json"))
    netlist = worklist.read_netlist(os.path.join(arguments.layout, "final.v"))
    cycles_per_s = rates["clk"][0] / 2
    logic_mw = figures["power_mw"] - figures["macro_power_mw"]

    macro_1k = read_lef(os.path.join(MACRO_DIR, "lef", MACRO_1K + ".lef"))
    macro_caps = read_macro_caps(os.path.join(MACRO_DIR, "lib", MACRO_1K + "_TT_1p8V_25C.lib"))
    macro_caps_2k = read_macro_caps(os.path.join(MACRO_DIR, "lib", MACRO_2K + "_TT_1p8V_25C.lib"))
    pin_cap = macro_caps["din0"]
    if any(macro_caps[bus] != pin_cap for bus in ("addr0", "addr1")):
        fail("the 1 KB macro's din0, addr0 and addr1 differ in capacitance")
    read_max_ff = macro_caps["dout1.max"]
    cell_caps = read_pin_caps(CELL_LIBERTY, set(netlist["cells"].values()) |
                              {"sky130_fd_sc_hd__and2_1", "sky130_fd_sc_hd__mux2_1", "sky130_fd_sc_hd__sdlclkp_4",
                               "sky130_fd_sc_hd__sdfxtp_1", "sky130_fd_sc_hd__buf_2"})

    # NETS OF 3.1
    srams = {bank: f"u_bank_{bank[0]}_{bank[1]}.u_sram" for bank in BANKS}
    bank_nets = {bank: sram_nets(netlist, instance) for bank, instance in srams.items()}
    gates = {bank: f"u_bank_{bank[0]}_{bank[1]}.u_gate.u_cell" for bank in BANKS}
    wanted = {net for nets in bank_nets.values() for net in nets.values()}
    clock_nets = {}
    for name, pins in netlist["pins"].items():
        if name.startswith("u_bank_") and ".cap_data[" in name:
            clock_nets[name] = dict(pins)["CLK"]
    wanted |= set(clock_nets.values())
    gated_flops = defaultdict(list)
    candidates = worklist.read_candidates(os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "power_groups.tsv"))
    for name, (cell, _) in power.items():
        if worklist.REGISTER.match(cell) and not worklist.CLOCK_GATE.match(cell):
            found = worklist.candidate_of(worklist.register_group(name), candidates)
            if found and found[0] in GATED_GROUPS:
                gated_flops[found[0]].append(name)
                clock_nets[name] = dict(netlist["pins"][name]).get("CLK")
    wanted |= set(clock_nets.values())
    wire_ff = read_spef(os.path.join(run, "parasitics", "tt_025C_1v80.spef"), wanted)
    def net_power(net, rate):
        return switching_mw(wire_ff.get(net, 0.0) + load_cap(netlist, net, cell_caps, macro_caps_2k), rate)

    # 3.1 figures per bank and group: the net at the pin and the buffers behind it
    def path(net):
        nets, cells = [net], []
        driver = netlist["drivers"].get(net, (None, None))[0]
        while driver and worklist.BUFFER.match(netlist["cells"][driver]):
            cells.append(driver)
            inputs = [other for pin, other in netlist["pins"][driver] if pin == "A"]
            if len(inputs) != 1:
                break
            nets.append(inputs[0])
            driver = netlist["drivers"].get(inputs[0], (None, None))[0]
        return nets, cells

    paths = {}
    for bank in BANKS:
        for group, pins in SHARED.items():
            for pin in pins:
                paths[bank, pin] = path(bank_nets[bank][pin])
                wanted |= set(paths[bank, pin][0])
    wire_ff.update(read_spef(os.path.join(run, "parasitics", "tt_025C_1v80.spef"), wanted - set(wire_ff)))

    base = {}
    for bank in BANKS:
        for group, pins in SHARED.items():
            total = 0.0
            toggles = []
            length = []
            for pin in pins:
                rate = rates[f"{srams[bank]}.{pin}"][0]
                nets, cells = paths[bank, pin]
                total += net_power(nets[-1], rate)
                total += sum(power[cell][1][3] * 1e3 for cell in cells)
                toggles.append(rate / cycles_per_s)
                length.append(sum(wire_ff.get(net, 0.0) for net in nets) / WIRE_FF_PER_UM)
            base[bank, group] = {"mw": total, "toggle": statistics.mean(toggles), "um": statistics.mean(length),
                                 "buffers": statistics.mean(len(paths[bank, pin][1]) for pin in pins)}

    # Read data: dout1 nets are driven by the macro, so they land in the macro's row.
    read_check = []
    for bank in BANKS:
        nets = bank_nets[bank]
        estimate = sum(net_power(nets[f"dout1[{bit}]"], rates[f"{srams[bank]}.dout1[{bit}]"][0])
                       for bit in range(32) if f"dout1[{bit}]" in nets)
        read_check.append((estimate, power[srams[bank]][1][1] * 1e3))

    # CELL COSTS FROM 3.1
    gate_fixed = statistics.mean((power[gates[bank]][1][0] + power[gates[bank]][1][2]) * 1e3 for bank in BANKS)
    gate_clk_ff = cell_caps["sky130_fd_sc_hd__sdlclkp_4"]["CLK"]
    leaf_ff = []
    sinks = defaultdict(int)
    for name, net in clock_nets.items():
        sinks[net] += 0
    for name, pins in netlist["pins"].items():
        for pin, net in pins:
            if net in sinks and pin == "CLK":
                sinks[net] += 1
    for name, net in clock_nets.items():
        if name.startswith("u_bank_") and sinks[net]:
            flop_cell = netlist["cells"][name]
            leaf_ff.append(wire_ff.get(net, 0.0) / sinks[net] + cell_caps[flop_cell]["CLK"])
    leaf_sink_ff = statistics.mean(leaf_ff)
    leaf_sink_mw = switching_mw(leaf_sink_ff, 2 * CLOCK_HZ)
    capture_flops = [name for name in power if re.match(r"u_bank_\d_\d\.cap_data\[", name)]
    enable_flop_mw = statistics.mean(power[name][1][3] * 1e3 for name in capture_flops)
    mux_energy, mux_leakage = cell_energy(power, rates, r"sky130_fd_sc_hd__mux2_[124]", "X")
    and_energy, and_leakage = cell_energy(power, rates, r"sky130_fd_sc_hd__and2_[124]", "X")
    buffer_energy, buffer_leakage = cell_energy(power, rates, r"sky130_fd_sc_hd__buf_[1248]", "X")
    mux_caps = cell_caps["sky130_fd_sc_hd__mux2_1"]
    and_in_ff = cell_caps["sky130_fd_sc_hd__and2_1"]["A"]
    flop_d_ff = cell_caps["sky130_fd_sc_hd__sdfxtp_1"]["D"]

    # Access shares per bank half from the chip selects and address bit 8
    def halves(bank, port):
        sram = srams[bank]
        select = rates[f"{sram}.csb{port}"]
        high_bit = rates[f"{sram}.addr{port}[8]"]
        active = 1.0 - select[1]
        shares = (active * (1 - high_bit[1]), active * high_bit[1])
        return shares, select[0] + high_bit[0]

    # ADDED CELLS
    new_gates_mw = 8 * (gate_fixed + switching_mw(gate_clk_ff + STUB_UM * WIRE_FF_PER_UM, 2 * CLOCK_HZ))
    select_mw = 0.0
    mux_mw = 0.0
    for bank in BANKS:
        sram = srams[bank]
        select_rate = rates[f"{sram}.addr1[8]"][0]
        select_mw += enable_flop_mw + leaf_sink_mw
        select_load = 32 * mux_caps["S"] + 32 * STUB_UM * WIRE_FF_PER_UM
        mux_mw += switching_mw(select_load, select_rate) + 32 * mux_energy * 1e-15 * select_rate * 1e3
        for bit in range(32):
            rate = rates[f"{sram}.dout1[{bit}]"][0]
            mux_mw += mux_energy * 1e-15 * rate * 1e3 + mux_leakage
            mux_mw += switching_mw(flop_d_ff + STUB_UM * WIRE_FF_PER_UM, rate)

    # OPTIONS
    def choose_rows(option):
        if "rows" in option:
            return option["rows"]
        chosen = []
        for row in range(2):
            if row and option["floorplan"] == "F2":
                chosen.append(chosen[0])
                continue
            best = None
            for orients in option["choices"]:
                trial = dict(option, orients=orients)
                geometry = pair_geometry(macro_1k, trial, row)
                cost = sum(statistics.mean(rates[f"{srams[bank]}.{pin}"][0] for bank in BANKS
                                           if row_of(option, bank) == row)
                           * (geometry[pin]["both"] - statistics.mean(geometry[pin]["alone"]))
                           for pins in SHARED.values() for pin in pins)
                if best is None or cost < best[0]:
                    best = (cost, orients)
            chosen.append(best[1])
        return chosen

    # F1 rows are buffers, F2 rows are lanes with both buffers' banks of the lane side by side.
    def row_of(option, bank):
        return bank[0] if option["floorplan"] == "F1" else 0

    results = []
    for option in OPTIONS:
        rows = choose_rows(option)
        geometry = [pair_geometry(macro_1k, dict(option, orients=rows[row]), row) for row in range(2)]
        added = defaultdict(float)
        held = defaultdict(float)
        wire = defaultdict(list)
        for bank in BANKS:
            sram = srams[bank]
            shape = geometry[row_of(option, bank)]
            for group, pins in SHARED.items():
                port = 1 if group == "read address" else 0
                shares, enable_rate = halves(bank, port)
                for pin in pins:
                    rate, duty = rates[f"{sram}.{pin}"]
                    alone = shape[pin]["alone"]
                    single = statistics.mean(alone) * WIRE_FF_PER_UM + pin_cap
                    extra = (shape[pin]["both"] - statistics.mean(alone)) * WIRE_FF_PER_UM + pin_cap
                    wire[group].append(shape[pin]["both"] - statistics.mean(alone))
                    added[bank, group] += switching_mw(extra, rate)

                    # Each macro's own AND gate holds its pins low while the half is idle.
                    hold = switching_mw(2 * and_in_ff + HOLD_STUB_UM * WIRE_FF_PER_UM, rate)
                    for length, share in zip(alone, shares):
                        held_rate = rate * share + duty * enable_rate
                        hold += switching_mw(length * WIRE_FF_PER_UM + pin_cap, held_rate)
                        hold += and_energy * 1e-15 * held_rate * 1e3 + and_leakage
                    held[bank, group] += hold - switching_mw(single, rate)
                loads = len(pins)
                held[bank, group] += 2 * switching_mw(loads * (and_in_ff + ENABLE_WIRE_UM_PER_LOAD * WIRE_FF_PER_UM),
                                                      enable_rate)

            # Read data past the macro's drive limit takes a buffer, and then counts as logic.
            shares, _ = halves(bank, 1)
            total_share = sum(shares) or 1.0
            for bit in range(32):
                rate = rates[f"{sram}.dout1[{bit}]"][0]
                for length, share in zip(shape[f"dout1[{bit}]"]["read"], shares):
                    wire["read data"].append(length)
                    if length * WIRE_FF_PER_UM + mux_caps["A0"] > read_max_ff:
                        half_rate = rate * share / total_share
                        added[bank, "read data"] += switching_mw(length * WIRE_FF_PER_UM + mux_caps["A0"],
                                                                 half_rate)
                        added[bank, "read data"] += buffer_energy * 1e-15 * half_rate * 1e3 + buffer_leakage
        results.append({"option": option, "rows": rows, "added": added, "held": held, "wire": wire,
                        "sides": {pin: geometry[0][pin]["sides"] for pin in ("din0[0]", "addr0[1]", "addr1[1]",
                                                                              "dout1[0]")}})

    # GATING OF 3.1 REGISTER GROUPS
    gating = {}
    for group, count in GATED_GROUPS.items():
        flops = gated_flops[group]
        register = sum(power[name][1][3] * 1e3 for name in flops)
        saving = 0.0
        enables = []
        for name in flops:
            if group == "SRAM read capture":
                enable = rates[name.split(".")[0] + ".capture_en$_SDFF_PP0_.Q"][1]
            else:
                enable = rates.get(f"{name}.Q", (0.0, 0.0))[0] / cycles_per_s
            enables.append(enable)
            saving += (power[name][1][3] * 1e3 + leaf_sink_mw) * (1.0 - enable)
        cost = count * (gate_fixed + switching_mw(gate_clk_ff + STUB_UM * WIRE_FF_PER_UM, 2 * CLOCK_HZ))
        gating[group] = {"flops": len(flops), "register": register, "enable": statistics.mean(enables),
                         "saving": saving, "gates": count, "cost": cost}

    # REPORT
    lines = ["Standard-cell power of the 1 KB SRAM derivative, estimate", ""]
    lines.append(f"Run {run}: logic_power_mw {logic_mw:.2f} (power_mw {figures['power_mw']:.2f} less "
                 f"macro_power_mw {figures['macro_power_mw']:.2f}), goal {LOGIC_GOAL_MW:.1f}")
    lines.append(f"Workload {cycles_per_s * 1e-6:.0f} M cycles/s, {VOLTAGE} V, wire {WIRE_FF_PER_UM} fF/um, "
                 f"macro input pin {pin_cap:.2f} fF, dout1 max_capacitance {read_max_ff:.2f} fF")
    lines.append("3.1 figure of a group: its nets from the bank's port logic through repair buffers to the pin, "
                 "extracted (tt), with the buffers' power")
    estimate = sum(value[0] for value in read_check)
    reported = sum(value[1] for value in read_check)
    lines.append(f"dout1 nets of 3.1: {estimate * 1e3:.1f} uW by extraction and activity, "
                 f"{reported * 1e3:.1f} uW switching in the 8 SRAM rows of instances.tsv, so macro power")
    lines.append("")

    names = [result["option"]["name"] for result in results]
    lines.append("Orientations (buffer 0 row / buffer 1 row) and sides of din0, addr0[1], addr1[1], dout1 "
                 "(left / right, buffer 0 row)")
    for result in results:
        rows = " / ".join(f"{ORIENT_NAMES[left]}+{ORIENT_NAMES[right]}" for left, right in result["rows"])
        sides = ", ".join(f"{first[0].upper()}/{second[0].upper()}" for first, second in result["sides"].values())
        lines.append(f"  {result['option']['name']:<22} {rows:<28} {sides}")
    lines.append("")

    lines.append("Added wire per net, um (mean), beside 3.1's extracted path at the same fF/um and its buffers")
    header = f"  {'group':<15}{'3.1':>6}{'bufs':>5}" + "".join(f"{name:>23}" for name in names)
    lines.append(header)
    for group in list(SHARED) + ["read data"]:
        known = f"{statistics.mean(base[bank, group]['um'] for bank in BANKS):>6.0f}" \
                f"{statistics.mean(base[bank, group]['buffers'] for bank in BANKS):>5.1f}" \
            if group in SHARED else f"{'':>11}"
        lines.append(f"  {group:<15}{known}" + "".join(f"{statistics.mean(result['wire'][group]):>23.0f}"
                                                       for result in results))
    lines.append("")

    lines.append("Shared nets per bank, mW (3.1 figure, toggles per cycle, added without hold)")
    lines.append(f"  {'bank':<6}{'group':<15}{'3.1':>7}{'toggle':>8}" + "".join(f"{name:>23}" for name in names))
    for bank in BANKS:
        for group in list(SHARED) + ["read data"]:
            label = f"{bank[0]}_{bank[1]}"
            first = base.get((bank, group))
            known = f"{first['mw']:>7.3f}{first['toggle']:>8.3f}" if first else f"{'':>7}{'':>8}"
            lines.append(f"  {label:<6}{group:<15}{known}" +
                         "".join(f"{result['added'][bank, group]:>23.3f}" for result in results))
    lines.append("")

    lines.append("Summary, mW")
    lines.append(f"  {'item':<34}" + "".join(f"{name:>23}" for name in names))

    def row(label, values, digits=3):
        lines.append(f"  {label:<34}" + "".join(f"{value:>23.{digits}f}" for value in values))

    totals = []
    for group in list(SHARED) + ["read data"]:
        row(f"{group} (3.1 {sum(base[bank, group]['mw'] for bank in BANKS):.3f})" if group in SHARED
            else group, [sum(result["added"][bank, group] for bank in BANKS) for result in results])
    cells = new_gates_mw + select_mw + mux_mw
    row("8 macro clock gates", [new_gates_mw] * len(results))
    row("8 select flops", [select_mw] * len(results))
    row("256 muxes and select net", [mux_mw] * len(results))
    for result in results:
        result["total"] = sum(result["added"].values()) + cells
        result["hold"] = sum(result["held"].values()) + sum(value for key, value in result["added"].items()
                                                            if key[1] == "read data") + cells
        result["hold read"] = result["total"] - sum(result["added"][bank, "read address"] for bank in BANKS) \
            + sum(result["held"][bank, "read address"] for bank in BANKS)
    row("added", [result["total"] for result in results])
    row("derivative logic_power_mw", [logic_mw + result["total"] for result in results], 2)
    row("  with held inputs (all groups)", [logic_mw + result["hold"] for result in results], 2)
    row("  with held read address only", [logic_mw + result["hold read"] for result in results], 2)
    gated = sum(item["saving"] - item["cost"] for item in gating.values())
    row("  held read address and gating", [logic_mw + min(result["hold read"], result["total"]) - gated
                                           for result in results], 2)
    row("margin to 45.0 (no remedy)", [LOGIC_GOAL_MW - logic_mw - result["total"] for result in results], 2)
    lines.append("")

    lines.append("Gating of 3.1 register groups, mW")
    lines.append(f"  {'group':<33}{'flops':>6}{'register':>10}{'enable':>8}{'saving':>8}{'gates':>6}{'cost':>7}"
                 f"{'net':>7}")
    for group, item in gating.items():
        lines.append(f"  {group:<33}{item['flops']:>6}{item['register']:>10.3f}{item['enable']:>8.3f}"
                     f"{item['saving']:>8.3f}{item['gates']:>6}{item['cost']:>7.3f}"
                     f"{item['saving'] - item['cost']:>7.3f}")
    lines.append("")
    lines.append(f"Cell costs from 3.1: clock gate {gate_fixed * 1e3:.2f} uW internal and leakage, enable flop "
                 f"{enable_flop_mw * 1e3:.2f} uW, clock leaf {leaf_sink_ff:.1f} fF a sink ({leaf_sink_mw * 1e3:.2f} uW), "
                 f"mux2 {mux_energy:.1f} fJ and and2 {and_energy:.1f} fJ a transition")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
