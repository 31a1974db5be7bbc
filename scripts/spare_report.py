#!/usr/bin/env python3
import argparse
import collections
import fnmatch
import math
import re
import sys

TIE_MASTER = 'sky130_fd_sc_hd__conb_1'
CLOCK_REPEATER = re.compile(r'^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv|clkdlybuf)\w*_\d+$')
CLOCK_GATE = re.compile(r'^sky130_fd_sc_hd__s?dlclkp_\d+$')
CLOCK_MUX = re.compile(r'^sky130_fd_sc_hd__mux2i?_\d+$')
REGISTER = re.compile(r'^sky130_fd_sc_hd__s?e?df\w*_\d+$')
SCAN_FLOP = re.compile(r'^sky130_fd_sc_hd__s\w*df\w*_\d+$')
SPARE_NAME = re.compile(r'^spare_(\w+?)_(\d+|pins)_([a-z0-9]+_\d+)_(\d+)$')
DIODE_PREFIX = 'sky130_fd_sc_hd__diode_'
CLOCK_PORT = 'clk'
SCAN_ENABLE_PORT = 'scan_en'

faults = []


def fail(message):
    print(f'spare_report: {message}')
    print('SPARE REPORT FAIL')
    sys.exit(1)


def fault(message):
    faults.append(message)


# SETTINGS
def tcl_words(text):
    words = []
    depth = 0
    word = ''
    for char in text:
        if char == '{':
            if depth > 0:
                word += char
            depth += 1
        elif char == '}':
            depth -= 1
            if depth > 0:
                word += char
            else:
                words.append(word)
                word = ''
        elif char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ''
        else:
            word += char
    if depth != 0:
        fail(f'unbalanced braces in the settings near {text[:40]!r}')
    if word:
        words.append(word)
    return words


def tcl_setting(text, name):
    found = None
    for found in re.finditer(r'^set %s (\{\n.*?\n\}|\{[^}\n]*\}|\S+)' % name, text, re.M | re.S):
        pass
    if found is None:
        fail(f'setting {name} is missing')
    value = found.group(1)
    if not value.startswith('{'):
        return value
    return tcl_words(value[1:-1])


def number_setting(text, name):
    value = tcl_setting(text, name)
    try:
        return float(value)
    except (TypeError, ValueError):
        fail(f'setting {name} is {value}, not a number')


def read_settings(paths):
    text = ''
    for path in paths:
        with open(path) as handle:
            text += handle.read() + '\n'

    mix = tcl_setting(text, 'spare_mix')
    groups = tcl_setting(text, 'spare_groups')
    pin_groups = tcl_setting(text, 'spare_pin_groups') if re.search(r'^set spare_pin_groups ', text, re.M) else []
    if len(mix) % 2 or len(groups) % 3 or len(pin_groups) % 2:
        fail('spare_mix, spare_groups or spare_pin_groups is not a list of pairs or triples')
    settings = {
        'mix': {mix[i]: int(mix[i + 1]) for i in range(0, len(mix), 2)},
        'clusters': {},
        'core_kinds': tcl_setting(text, 'spare_core_kinds'),
        'registers': tcl_setting(text, 'spare_distance_registers'),
        'distance': number_setting(text, 'spare_distance_um'),
        'stub': number_setting(text, 'spare_clock_stub_um'),
        'mouth': number_setting(text, 'spare_mouth_um'),
        'halo': number_setting(text, 'macro_halo_um'),
        'strip': number_setting(text, 'north_strip_um'),
    }
    if not settings['core_kinds'] or not settings['registers']:
        fail('spare_core_kinds or spare_distance_registers is empty')
    for index in range(0, len(groups), 3):
        settings['clusters'][groups[index]] = int(groups[index + 2])
    if re.search(r'^set spare_cover_group ', text, re.M):
        cover = tcl_setting(text, 'spare_cover_group')
        settings['clusters'][cover] = settings['clusters'].get(cover, 0) + int(tcl_setting(text, 'spare_cover_clusters'))
    for index in range(0, len(pin_groups), 2):
        group = pin_groups[index]
        settings['clusters'][group] = settings['clusters'].get(group, 0) + 1
    return settings


# LIBRARY
def read_library(paths):
    directions = {}
    sizes = {}
    shapes = collections.defaultdict(lambda: collections.defaultdict(list))
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ('MACRO', 'SITE') and len(words) == 2:
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == 'SIZE' and macro and pin is None:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == 'PIN' and macro:
                    pin = words[1]
                elif words[0] == 'DIRECTION' and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == 'USE' and macro and pin and words[1] in ('POWER', 'GROUND'):
                    directions[macro].pop(pin, None)
                    pin = None
                elif words[0] == 'RECT' and macro and pin:
                    x0, y0, x1, y1 = (float(word) for word in words[1:5])
                    shapes[macro][pin].append(((x0 + x1) / 2, (y0 + y1) / 2))
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    if 'unithd' not in sizes:
        fail(f'no site unithd in {" ".join(paths)}')
    return directions, sizes, shapes


# LAYOUT
def read_def(path):
    layout = {'components': {}, 'nets': {}, 'pins': collections.defaultdict(list), 'ports': {}}
    section = None
    statement = ''
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                layout['units'] = int(line.split()[3])
            elif line.startswith('ROW '):
                words = line.split()
                rows.append((int(words[3]), int(words[4])))
            elif re.match(r'^(COMPONENTS|NETS|SPECIALNETS|PINS) ', line):
                section = line.split()[0]
            elif line.startswith('END '):
                section = None
            elif section in ('COMPONENTS', 'NETS', 'PINS'):
                statement += line
                if not line.rstrip().endswith(';'):
                    continue
                text, statement = statement, ''
                if section == 'COMPONENTS':
                    found = re.match(r'\s*- (\S+) (\S+)(?: .*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+))?', text)
                    if found is None:
                        fail(f'unparsed component in {path}: {text.strip()[:80]}')
                    name = found.group(1).replace('\\', '')
                    place = None
                    if found.group(3):
                        place = (found.group(3), int(found.group(4)), int(found.group(5)), found.group(6))
                    layout['components'][name] = (found.group(2), place)
                elif section == 'PINS':
                    found = re.match(r'\s*- (\S+) .*?\+ DIRECTION (\w+)', text, re.S)
                    if found is None:
                        fail(f'unparsed pin in {path}: {text.strip()[:80]}')
                    layout['ports'][found.group(1).replace('\\', '')] = found.group(2)
                else:
                    found = re.match(r'\s*- (\S+)', text)
                    if found is None:
                        fail(f'unparsed net in {path}: {text.strip()[:80]}')
                    head = text.split(' + ')[0]
                    pins = [(inst.replace('\\', ''), pin.replace('\\', '')) for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head)]
                    net = found.group(1).replace('\\', '')
                    layout['nets'][net] = pins
                    for inst, pin in pins:
                        layout['pins'][inst].append((pin, net))
    if 'units' not in layout or not rows or not layout['components'] or not layout['nets'] or not layout['ports']:
        fail(f'{path} lacks units, rows, components, pins or nets')
    layout['rows'] = rows
    return layout


# CONNECTIVITY
class Netlist:
    def __init__(self, layout, directions, sizes, shapes):
        self.layout = layout
        self.components = layout['components']
        self.directions = directions
        self.sizes = sizes
        self.shapes = shapes
        self.units = layout['units']
        self.drivers = collections.defaultdict(list)
        for net, pins in layout['nets'].items():
            for inst, pin in pins:
                if self.direction(inst, pin) == 'OUTPUT':
                    self.drivers[net].append((inst, pin))

    # Buffers and inverters of any kind pass scan data on, as repair and hold
    # fixing leave them.
    def repeater(self, master):
        return set(self.directions.get(master, {})) in ({'A', 'X'}, {'A', 'Y'})

    def master(self, inst):
        return self.components.get(inst, (None,))[0]

    def direction(self, inst, pin):
        if inst == 'PIN':
            port = self.layout['ports'].get(pin)
            return {'INPUT': 'OUTPUT', 'OUTPUT': 'INPUT'}.get(port, port)
        return self.directions.get(self.master(inst), {}).get(pin)

    def connections(self, inst):
        return dict(self.layout['pins'][inst])

    def inputs(self, inst):
        return {pin: net for pin, net in self.layout['pins'][inst] if self.direction(inst, pin) == 'INPUT'}

    def outputs(self, inst):
        return {pin: net for pin, net in self.layout['pins'][inst] if self.direction(inst, pin) == 'OUTPUT'}

    # Antenna diodes load no logic.
    def loads(self, net, skip=None):
        return [p for p in self.layout['nets'].get(net, []) if p != skip and self.direction(*p) == 'INPUT'
                and not (self.master(p[0]) or '').startswith(DIODE_PREFIX)]

    def driver(self, net):
        found = self.drivers.get(net, [])
        return found[0] if len(found) == 1 else None

    def tie_driven(self, net):
        found = self.drivers.get(net, [])
        return len(found) == 1 and self.master(found[0][0]) == TIE_MASTER

    def centre(self, inst):
        master, place = self.components[inst]
        width, height = self.sizes[master]
        return place[1] / self.units + width / 2, place[2] / self.units + height / 2

    # Average of the pin's shape centres, turned with the cell.
    def pin_point(self, inst, pin):
        master, place = self.components[inst]
        points = self.shapes[master].get(pin)
        if not points or place is None:
            return None
        width, height = self.sizes[master]
        px = sum(x for x, _ in points) / len(points)
        py = sum(y for _, y in points) / len(points)
        x, y, orient = place[1] / self.units, place[2] / self.units, place[3]
        turned = {'N': (px, py), 'S': (width - px, height - py), 'FN': (width - px, py), 'FS': (px, height - py)}
        if orient not in turned:
            return None
        dx, dy = turned[orient]
        return x + dx, y + dy

    # Scan inputs and ports that a net reaches through repeaters, and every
    # other load on the way.
    def scan_successors(self, net):
        flops, ports, others = [], [], []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads(net):
                master = self.master(inst)
                if inst == 'PIN' and re.match(r'^scan_out\[\d+\]$', pin):
                    ports.append(pin)
                elif pin == 'SCD' and master and SCAN_FLOP.match(master):
                    flops.append(inst)
                elif master and self.repeater(master):
                    pending.extend(self.outputs(inst).values())
                else:
                    others.append((inst, pin))
        return flops, ports, others

    def repeated_from(self, net):
        for _ in range(64):
            found = self.driver(net)
            if found is None:
                return None
            inst, pin = found
            if inst == 'PIN':
                return pin
            master = self.master(inst)
            inputs = list(self.inputs(inst).values())
            if not self.repeater(master) or len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    # The ways from a clock net up to the clock port: through repeaters and
    # the root mux's data inputs. Each way ends with the port it reached, or
    # with what stopped it, and lists the clock gates it passed.
    def clock_paths(self, net, gates=(), depth=0):
        found = self.driver(net)
        if found is None or depth > 64:
            return [(None, gates, f'net {net} has {len(self.drivers.get(net, []))} drivers')]
        inst, pin = found
        if inst == 'PIN':
            return [(pin, gates, None)]
        master = self.master(inst)
        if CLOCK_GATE.match(master):
            return self.clock_paths(self.connections(inst).get('CLK'), gates + (inst,), depth + 1)
        if CLOCK_REPEATER.match(master):
            inputs = list(self.inputs(inst).values())
            if len(inputs) == 1:
                return self.clock_paths(inputs[0], gates, depth + 1)
        if CLOCK_MUX.match(master):
            paths = []
            for pin_name, source in self.inputs(inst).items():
                if pin_name != 'S':
                    paths += self.clock_paths(source, gates, depth + 1)
            return paths
        return [(None, gates, f'{inst} ({master}) drives {net}')]


# CHAINS
def trace_chains(netlist):
    chains = {}
    inputs = sorted((int(re.search(r'\d+', name).group()), name) for name, direction in netlist.layout['ports'].items()
                    if re.match(r'^scan_in\[\d+\]$', name) and direction == 'INPUT')
    if not inputs:
        fail('the final layout has no scan_in port')
    for index, port in inputs:
        stop = f'scan_out[{index}]'
        nets = [net for net, pins in netlist.layout['nets'].items() if ('PIN', port) in pins]
        order = []
        seen = set()
        net = nets[0] if len(nets) == 1 else None
        while True:
            if net is None:
                fault(f'chain {index} is open after {len(order)} flops')
                break
            flops, ports, _ = netlist.scan_successors(net)
            if not flops and stop in ports:
                break
            if len(flops) != 1:
                fault(f'chain {index} reaches scan inputs {flops[:3]} and ports {ports} after {len(order)} flops, at net {net}')
                break
            if flops[0] in seen:
                fault(f'chain {index} loops at {flops[0]}')
                break
            seen.add(flops[0])
            order.append(flops[0])
            net = netlist.connections(flops[0]).get('Q')
        chains[index] = order
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--placed', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--lef', required=True, nargs='+')
    parser.add_argument('--synth', required=True)
    parser.add_argument('--settings', required=True, nargs='+',
                        help='settings files; a later file overrides an earlier one')
    parser.add_argument('--revision', required=True, choices=['A', 'B', '1K'])
    parser.add_argument('--out', required=True)
    parser.add_argument('--patch', help='plan of a metal-only change that uses spares')
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    directions, sizes, shapes = read_library(arguments.lef)
    placed = read_def(arguments.placed)
    final = read_def(arguments.final)
    netlist = Netlist(final, directions, sizes, shapes)
    units = final['units']
    components = final['components']
    for master, _ in components.values():
        if master not in directions:
            fail(f'cell {master} of {arguments.final} is in none of the LEFs')

    # SPARES BY CLUSTER
    spares = {}
    clusters = collections.defaultdict(collections.Counter)
    for name, (master, place) in components.items():
        if not name.startswith('spare_'):
            continue
        found = SPARE_NAME.match(name)
        if found is None:
            fault(f'{name}: name is not spare_GROUP_CLUSTER_KIND_COPY')
            continue
        group, cluster, kind, _ = found.groups()
        if master != 'sky130_fd_sc_hd__' + kind:
            fault(f'{name}: {master} is not of kind {kind}')
        spares[name] = (group, cluster, kind, master, place)
        clusters[(group, cluster)][kind] += 1
    if not spares:
        fail(f'no spare cell in {arguments.final}')

    for (group, cluster), kinds in sorted(clusters.items()):
        if dict(kinds) != settings['mix']:
            fault(f'cluster {group} {cluster} holds {dict(kinds)}, not the mix {settings["mix"]}')
    per_group = collections.Counter(group for group, _ in clusters)
    for group, count in settings['clusters'].items():
        if per_group[group] != count:
            fault(f'group {group} has {per_group[group]} clusters, the settings give {count}')
    for group in per_group:
        if group not in settings['clusters']:
            fault(f'group {group} is not in the settings')

    # METAL-ONLY CHANGE
    # Pins that the plan connects must be on the plan's nets, and each new
    # net must hold exactly the pins that the plan puts on it. Every other
    # pin of a spare is held to the spare rules below.
    planned = {}
    planned_nets = collections.defaultdict(set)
    new_nets = set()
    if arguments.patch:
        with open(arguments.patch) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith('#'):
                    continue
                if words[0] == 'net' and len(words) == 2:
                    new_nets.add(words[1].replace('\\', ''))
                elif words[0] in ('cut', 'connect') and len(words) == 4:
                    inst, pin, net = (word.replace('\\', '') for word in words[1:])
                    if words[0] == 'connect':
                        if inst.startswith('spare_'):
                            planned[(inst, pin)] = net
                        planned_nets[net].add((inst, pin))
                    else:
                        planned_nets[net].discard((inst, pin))
                else:
                    fail(f'{arguments.patch} line {number} is not a plan line: {line.strip()}')
        if not planned:
            fail(f'{arguments.patch} connects no spare')
        for inst in sorted({inst for inst, _ in planned}):
            if inst not in spares:
                fault(f'{inst}: the plan connects it, but it is not a spare of the layout')
        for net in sorted(new_nets):
            found = set(final['nets'].get(net, []))
            if net not in final['nets']:
                fault(f'new net {net} of the plan is not in the layout')
            elif found != planned_nets[net]:
                fault(f'new net {net} holds {sorted(found)}, the plan gives {sorted(planned_nets[net])}')
    used = sorted({inst for inst, _ in planned})

    # UNCHANGED SINCE PLACEMENT
    placed_spares = {name for name in placed['components'] if name.startswith('spare_')}
    for name in sorted(placed_spares - set(spares)):
        fault(f'{name}: placed, but missing from the final layout')
    for name in sorted(set(spares) - placed_spares):
        fault(f'{name}: in the final layout, but not placed with the others')
    for name, (group, cluster, kind, master, place) in spares.items():
        if place is None or place[0] != 'FIXED':
            fault(f'{name}: not FIXED in the final layout')
        if name in placed['components'] and placed['components'][name] != (master, place):
            fault(f'{name}: {placed["components"][name]} when placed, {(master, place)} now')

    # CHAINS
    chains = trace_chains(netlist)
    chain_of = {flop: (index, position) for index, order in chains.items() for position, flop in enumerate(order)}

    # PINS
    # A flop's scan pins are on the chain, its D is tied and its Q reaches the
    # next scan input alone. Any other spare has its inputs tied and its
    # outputs open. A spare is free unless the plan uses it, an output drives
    # logic, or a flop breaks the chain or loses its tie on D. A fault of the
    # clock or of another input leaves it free.
    taken = set()
    clock_rows = []

    def spare_fault(name, message, takes=True):
        if takes:
            taken.add(name)
        fault(f'{name}: {message}')

    for name in sorted(spares):
        group, cluster, kind, master, place = spares[name]
        connected = netlist.connections(name)
        is_flop = bool(SCAN_FLOP.match(master))
        for pin, direction in sorted(directions[master].items()):
            net = connected.get(pin)
            if (name, pin) in planned:
                if net != planned[(name, pin)]:
                    spare_fault(name, f'{pin} is on {net}, the plan gives {planned[(name, pin)]}')
                elif direction == 'OUTPUT' and len(final['nets'][net]) < 2:
                    spare_fault(name, f'output {pin} drives nothing on {net}')
                continue
            if is_flop and pin == 'CLK':
                continue
            if is_flop and pin == 'SCD':
                if net is None:
                    spare_fault(name, 'input SCD is open')
                elif name not in chain_of:
                    spare_fault(name, f'SCD is on {net}, and the flop is on no scan chain')
            elif is_flop and pin == 'SCE':
                if net is None or netlist.repeated_from(net) != SCAN_ENABLE_PORT:
                    spare_fault(name, f'SCE is on {net}, which is not on the {SCAN_ENABLE_PORT} tree')
            elif is_flop and pin == 'Q':
                if net is None:
                    spare_fault(name, 'output Q is open, so the flop is on no chain')
                    continue
                flops, ports, others = netlist.scan_successors(net)
                if others:
                    spare_fault(name, f'output Q drives {" ".join("/".join(p) for p in others[:3])}')
                if len(flops) + len(ports) != 1:
                    spare_fault(name, f'output Q reaches {len(flops) + len(ports)} scan inputs and ports')
            elif direction == 'INPUT':
                if net is None:
                    spare_fault(name, f'input {pin} is open', takes=is_flop)
                elif not netlist.tie_driven(net):
                    spare_fault(name, f'input {pin} is on net {net}, which no tie cell alone drives', takes=is_flop)
            elif net is not None:
                loads = netlist.loads(net, skip=(name, pin))
                if loads:
                    spare_fault(name, f'output {pin} drives {" ".join("/".join(p) for p in loads[:3])}')

        # CLOCK ROOT
        # The flop's leaf is driven by a clock buffer whose ways up to the
        # clock port pass no clock gate, and it also clocks ordinary flops.
        if not is_flop:
            continue
        net = connected.get('CLK')
        row = {'name': name, 'net': net, 'driver': None, 'stub': None, 'chain': chain_of.get(name)}
        clock_rows.append(row)
        if (name, 'CLK') in planned:
            continue
        found = netlist.driver(net) if net else None
        if found is None or found[0] == 'PIN' or not CLOCK_REPEATER.match(netlist.master(found[0])):
            spare_fault(name, f'clock net {net} is not driven by a clock buffer', takes=False)
            continue
        row['driver'] = f'{found[0]} ({netlist.master(found[0]).replace("sky130_fd_sc_hd__", "")})'
        paths = netlist.clock_paths(net)
        clean = [path for path in paths if path[0] == CLOCK_PORT and not path[1]]
        gated = [gate for path in paths if path[0] == CLOCK_PORT for gate in path[1]]
        if not clean:
            if gated:
                spare_fault(name, f'clock net {net} is behind the clock gate {gated[0]}', takes=False)
            else:
                stops = [path[2] or f'port {path[0]}' for path in paths]
                spare_fault(name, f'clock net {net} does not lead to port {CLOCK_PORT}: {stops[0]}', takes=False)
        ordinary = [inst for inst, pin in netlist.loads(net) if pin == 'CLK' and not inst.startswith('spare_')
                    and REGISTER.match(netlist.master(inst) or '')]
        if not ordinary:
            spare_fault(name, f'clock net {net} clocks no ordinary flop', takes=False)
        start = netlist.pin_point(found[0], found[1])
        end = netlist.pin_point(name, 'CLK')
        if start is None or end is None:
            spare_fault(name, f'the clock stub from {found[0]}/{found[1]} cannot be measured', takes=False)
            continue
        row['stub'] = abs(start[0] - end[0]) + abs(start[1] - end[1])
        if row['stub'] > settings['stub']:
            spare_fault(name, f'clock stub of {row["stub"]:.1f} um from {found[0]}/{found[1]}, '
                              f'over {settings["stub"]:.1f} um', takes=False)

    free = {name for name in spares if name not in used and name not in taken}

    # DISTANCE
    # Every listed register to the nearest free spare of each core kind,
    # between cell centres.
    registers = {}
    matched = collections.Counter()
    for name, (master, place) in components.items():
        if name.startswith('spare_') or place is None or not REGISTER.match(master):
            continue
        for pattern in settings['registers']:
            if fnmatch.fnmatchcase(name, pattern):
                registers[name] = netlist.centre(name)
                matched[pattern] += 1
                break
    for pattern in settings['registers']:
        if not matched[pattern]:
            fault(f'distance: no register of the final layout matches {pattern}')
    distance_rows = []
    for prefix in settings['core_kinds']:
        points = [netlist.centre(name) for name in sorted(free) if spares[name][2].startswith(prefix)]
        kinds = sorted({kind for kind in settings['mix'] if kind.startswith(prefix)})
        if not kinds:
            fault(f'distance: core kind {prefix} is not in the mix')
        worst = (None, -1.0)
        over = 0
        for register, (x, y) in sorted(registers.items()):
            nearest = min((math.hypot(x - px, y - py) for px, py in points), default=math.inf)
            if nearest > worst[1]:
                worst = (register, nearest)
            if nearest > settings['distance']:
                over += 1
        distance_rows.append((prefix, ' '.join(kinds), len(points), worst, over))
        if over:
            fault(f'distance: {over} of {len(registers)} registers lie over {settings["distance"]:.0f} um from a free '
                  f'{prefix} spare, the worst {worst[0]} at {worst[1]:.1f} um')

    # PLACE
    x0 = min(x for x, _ in final['rows']) / units
    y0 = min(y for _, y in final['rows']) / units
    y1 = max(y for _, y in final['rows']) / units + sizes['unithd'][1]
    strip_bottom = y1 - settings['strip'] if arguments.revision == 'A' else y1
    macros = []
    turned = set()
    for name, (master, place) in components.items():
        if master.startswith('sky130_sram') and place:
            macros.append((place[1] / units, place[2] / units))
            width, height = sizes[master]
            turned.add(place[3] in ('E', 'W', 'FE', 'FW'))
    expected = 16 if arguments.revision == '1K' else 8
    if len(macros) != expected:
        fail(f'{len(macros)} macros in {arguments.final}, expected {expected}')
    if len(turned) != 1:
        fail(f'the macros of {arguments.final} are partly turned')
    if turned.pop():
        width, height = height, width
    keepouts = [(x - settings['halo'], y - settings['halo'], x + width + settings['halo'], y + height + settings['halo'], 'macro')
                for x, y in macros]
    columns = sorted({x for x, _ in macros})
    edges = sorted({y for _, y in macros} | {y + height for _, y in macros})
    for left, right in zip(columns, columns[1:]):
        for y in edges:
            keepouts.append((left + width - settings['mouth'], y - settings['mouth'],
                             right + settings['mouth'], y + settings['mouth'], 'channel mouth'))
    keepouts.append((-1e6, strip_bottom, 1e6, 1e6, 'north strip'))
    for name, (group, cluster, kind, master, place) in spares.items():
        if place is None:
            continue
        x, y = place[1] / units, place[2] / units
        if x < x0 or y < y0 or y >= y1:
            fault(f'{name}: at {x:.2f} {y:.2f}, outside the core')
        for bx0, by0, bx1, by1, what in keepouts:
            if bx0 < x < bx1 and by0 < y < by1:
                fault(f'{name}: at {x:.2f} {y:.2f}, inside a {what} keep-out')

    # REPORT
    kinds = collections.Counter(kind for _, _, kind, _, _ in spares.values())
    groups = collections.Counter(group for group, _, _, _, _ in spares.values())
    with open(arguments.synth) as handle:
        logic = sum(1 for line in handle if re.match(r'^\s*sky130_fd_sc_hd__\w+ ', line))
    if logic == 0:
        fail(f'no cell in {arguments.synth}')
    flops_on_chains = sum(1 for name in chain_of if name in spares)
    lines = [f'# Written by scripts/spare_report.py from {arguments.final} and {arguments.placed}, revision {arguments.revision}',
             f'spares {len(spares)} in {len(clusters)} clusters, {100.0 * len(spares) / logic:.2f}% of the {logic} cells of the synthesized netlist',
             '', 'kind         count']
    lines += [f'{kind:12s} {count:5d}' for kind, count in sorted(kinds.items())]
    lines += ['', 'group        clusters spares']
    lines += [f'{group:12s} {per_group[group]:8d} {count:6d}' for group, count in sorted(groups.items())]
    lines += ['', f'Distance from each of the {len(registers)} registers of {" ".join(settings["registers"])}',
              'to the nearest free spare of each core kind, between cell centres, in um.',
              f'The limit is {settings["distance"]:.1f} um.', '',
              'core kind  cells              free  worst register                                      distance  over']
    for prefix, kind_names, count, (register, distance), over in distance_rows:
        lines.append(f'{prefix:10s} {kind_names:16s} {count:6d}  {str(register):50s} {distance:9.1f} {over:5d}')
    lines += ['', 'chain  flops  spare flops']
    for index, order in sorted(chains.items()):
        lines.append(f'{index:5d} {len(order):6d} {sum(1 for name in order if name in spares):12d}')
    lines += ['', 'Spare flops: chain and position from scan_in, clock leaf net and its driver, and the stub, the',
              f'Manhattan distance in um from the driver\'s output pin to the flop\'s clock pin (limit {settings["stub"]:.1f} um).',
              '', 'spare flop                               chain position  clock leaf net                 '
              'leaf driver                               stub_um']
    for row in clock_rows:
        chain = f'{row["chain"][0]:5d} {row["chain"][1]:8d}' if row['chain'] else f'{"-":>5s} {"-":>8s}'
        stub = f'{row["stub"]:9.1f}' if row['stub'] is not None else f'{"-":>9s}'
        lines.append(f'{row["name"]:40s} {chain}  {str(row["net"]):30s} {str(row["driver"]):40s} {stub}')
    if arguments.patch:
        left = {name: spare for name, spare in spares.items() if name not in used}
        lines += ['', f'metal-only change {arguments.patch}: {len(used)} spares used, {len(left)} left',
                  '', 'spare used                               pins from the plan']
        for name in used:
            pins = ' '.join(f'{pin}={net}' for (inst, pin), net in sorted(planned.items()) if inst == name)
            lines.append(f'{name:40s} {pins}')
        lines += ['', 'left by kind   count']
        left_kinds = collections.Counter(kind for _, _, kind, _, _ in left.values())
        lines += [f'{kind:12s} {count:7d}' for kind, count in sorted(left_kinds.items())]
        lines += ['', 'left by group  spares']
        left_groups = collections.Counter(group for group, _, _, _, _ in left.values())
        lines += [f'{group:12s} {count:7d}' for group, count in sorted(left_groups.items())]
    lines += ['', 'cluster                      x_um      y_um  (centre of its cells)']
    for group, cluster in sorted(clusters):
        points = [(p[1] / units, p[2] / units) for g, c, _, _, p in spares.values() if (g, c) == (group, cluster) and p]
        lines.append(f'{group + " " + cluster:24s} {sum(x for x, _ in points) / len(points):9.2f} {sum(y for _, y in points) / len(points):9.2f}')
    lines += ['', 'spare                                   kind         x_um      y_um  orient  free']
    for name in sorted(spares):
        group, cluster, kind, master, place = spares[name]
        lines.append(f'{name:40s} {kind:10s} {place[1] / units:9.2f} {place[2] / units:9.2f}  {place[3]:6s}  '
                     f'{"yes" if name in free else "no"}')
    lines.append('')
    lines += [f'FAIL {message}' for message in faults]
    verdict = 'SPARE REPORT FAIL' if faults else 'SPARE REPORT PASS'
    planned_text = f'{len(used)} used as the plan gives, ' if arguments.patch else ''
    worst_text = ', '.join(f'{prefix} {distance:.1f}' for prefix, _, _, (_, distance), _ in distance_rows)
    held = ('leaves ungated and shared, inputs tied, outputs open, places unchanged since placement, '
            'clear of the keep-outs' if not faults else 'the FAIL lines above give the faults')
    lines.append(f'{verdict} {len(spares)} spares, {len(free)} free, {len(faults)} faults: {planned_text}'
                 f'{flops_on_chains} spare flops on the chains, worst distance per core kind {worst_text} um '
                 f'(limit {settings["distance"]:.0f}), {held}')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for line in lines[:2] + [f'FAIL {message}' for message in faults[:20]] + [lines[-1]]:
        print(line)
    if len(faults) > 20:
        print(f'spare_report: {len(faults) - 20} more faults in {arguments.out}')
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
