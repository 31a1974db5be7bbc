#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TIE_MASTER = 'sky130_fd_sc_hd__conb_1'
CLOCK_REPEATER = re.compile(r'^sky130_fd_sc_hd__(clkbuf|clkinv|buf|inv|clkdlybuf)\w*_\d+$')
SPARE_NAME = re.compile(r'^spare_(\w+?)_(\d+|pins)_([a-z0-9]+_\d+)_(\d+)$')

faults = []


def fail(message):
    print(f'spare_report: {message}')
    sys.exit(1)


def fault(message):
    faults.append(message)


# SETTINGS
def tcl_setting(text, name):
    found = re.search(r'^set %s (\{\n.*?\n\}|\{[^}\n]*\}|\S+)' % name, text, re.M | re.S)
    if found is None:
        fail(f'setting {name} is missing')
    value = found.group(1)
    if not value.startswith('{'):
        return value
    return value[1:-1].replace('{', ' ').replace('}', ' ').split()


def read_settings(path):
    with open(path) as handle:
        text = handle.read()
    mix = tcl_setting(text, 'spare_mix')
    groups = tcl_setting(text, 'spare_groups')
    pin_groups = tcl_setting(text, 'spare_pin_groups')
    settings = {
        'mix': {mix[i]: int(mix[i + 1]) for i in range(0, len(mix), 2)},
        'clusters': {},
        'mouth': float(tcl_setting(text, 'spare_mouth_um')),
        'halo': float(tcl_setting(text, 'macro_halo_um')),
        'strip': float(tcl_setting(text, 'north_strip_um')),
    }
    index = 0
    while index < len(groups):
        name = groups[index]
        index += 1
        prefixes = []
        while not groups[index].isdigit():
            prefixes.append(groups[index])
            index += 1
        settings['clusters'][name] = int(groups[index])
        index += 1
    for index in range(0, len(pin_groups), 2):
        settings['clusters'][pin_groups[index]] += 1
    return settings


# LIBRARY
def read_library(paths):
    directions = {}
    sizes = {}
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
                elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == 'END' and len(words) > 1 and words[1] == macro:
                    macro = None
    if 'unithd' not in sizes:
        fail(f'no site unithd in {" ".join(paths)}')
    return directions, sizes


# LAYOUT
def read_def(path):
    layout = {'components': {}, 'nets': {}, 'pins': collections.defaultdict(list), 'core': None}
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
            elif section in ('COMPONENTS', 'NETS'):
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
                else:
                    found = re.match(r'\s*- (\S+)', text)
                    if found is None:
                        fail(f'unparsed net in {path}: {text.strip()[:80]}')
                    head = text.split(' + ')[0]
                    pins = [(inst.replace('\\', ''), pin) for inst, pin in re.findall(r'\( (\S+) (\S+) \)', head)]
                    net = found.group(1).replace('\\', '')
                    layout['nets'][net] = pins
                    for inst, pin in pins:
                        layout['pins'][inst].append((pin, net))
    if 'units' not in layout or not rows or not layout['components'] or not layout['nets']:
        fail(f'{path} lacks units, rows, components or nets')
    layout['rows'] = rows
    return layout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--placed', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--lef', required=True, nargs='+')
    parser.add_argument('--synth', required=True)
    parser.add_argument('--settings', required=True)
    parser.add_argument('--revision', required=True, choices=['A', 'B'])
    parser.add_argument('--out', required=True)
    parser.add_argument('--patch', help='plan of a metal-only change that uses spares')
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    directions, sizes = read_library(arguments.lef)
    placed = read_def(arguments.placed)
    final = read_def(arguments.final)
    units = final['units']
    components = final['components']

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
        for inst, pin in planned:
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

    # CLOCK ROOT
    # Each flop's clock is followed up through clock buffers and inverters to
    # the net whose driver is neither. The functional registers' most common
    # root is the tree's.
    drivers = {}
    for net, pins in final['nets'].items():
        for inst, pin in pins:
            master = components.get(inst, (None,))[0]
            if inst != 'PIN' and master and directions.get(master, {}).get(pin) == 'OUTPUT':
                drivers[net] = (inst, master)

    def clock_root(net):
        for _ in range(64):
            inst, master = drivers.get(net, (None, None))
            if master is None or not CLOCK_REPEATER.match(master):
                return net
            inputs = [n for p, n in final['pins'][inst] if directions[master].get(p) == 'INPUT']
            if len(inputs) != 1:
                return net
            net = inputs[0]
        return None

    roots = collections.Counter()
    for name, (master, _) in components.items():
        if master.startswith('sky130_fd_sc_hd__sdf') and not name.startswith('spare_'):
            clock = dict(final['pins'][name]).get('CLK')
            if clock:
                roots[clock_root(clock)] += 1
    if not roots:
        fail('no functional register has a clock')
    tree_root = roots.most_common(1)[0][0]

    # PINS
    for name, (group, cluster, kind, master, place) in spares.items():
        connected = dict(final['pins'][name])
        for pin, direction in directions[master].items():
            net = connected.get(pin)
            if (name, pin) in planned:
                if net != planned[(name, pin)]:
                    fault(f'{name}: {pin} is on {net}, the plan gives {planned[(name, pin)]}')
                elif direction == 'OUTPUT' and len(final['nets'][net]) < 2:
                    fault(f'{name}: output {pin} drives nothing on {net}')
                continue
            if direction == 'INPUT':
                if net is None:
                    fault(f'{name}: input {pin} is open')
                elif pin == 'CLK':
                    driver = drivers.get(net, (None, None))[1]
                    if driver is None or not driver.startswith('sky130_fd_sc_hd__clkbuf'):
                        fault(f'{name}: clock net {net} is not driven by a clock buffer')
                    elif clock_root(net) != tree_root:
                        fault(f'{name}: clock net {net} leads to {clock_root(net)}, not to the tree root {tree_root}')
                else:
                    tie = drivers.get(net)
                    others = [p for p in final['nets'][net]
                              if p[0] == 'PIN' or directions.get(components.get(p[0], ('',))[0], {}).get(p[1]) == 'OUTPUT']
                    if tie is None or tie[1] != TIE_MASTER or len(others) != 1:
                        fault(f'{name}: input {pin} is on net {net}, which no tie cell alone drives')
            elif net is not None:
                loads = [p for p in final['nets'][net] if p != (name, pin)]
                if loads:
                    fault(f'{name}: output {pin} drives {" ".join("/".join(p) for p in loads[:3])}')

    # PLACE
    x0 = min(x for x, _ in final['rows']) / units
    y0 = min(y for _, y in final['rows']) / units
    y1 = max(y for _, y in final['rows']) / units + sizes['unithd'][1]
    strip_bottom = y1 - settings['strip'] if arguments.revision == 'A' else y1
    macros = []
    for name, (master, place) in components.items():
        if master.startswith('sky130_sram') and place:
            macros.append((place[1] / units, place[2] / units))
            width, height = sizes[master]
    if len(macros) != 8:
        fail(f'{len(macros)} macros in {arguments.final}, expected 8')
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
    lines = [f'# Written by scripts/spare_report.py from {arguments.final} and {arguments.placed}, revision {arguments.revision}',
             f'spares {len(spares)} in {len(clusters)} clusters, {100.0 * len(spares) / logic:.2f}% of the {logic} cells of the synthesized netlist',
             '', 'kind         count']
    lines += [f'{kind:12s} {count:5d}' for kind, count in sorted(kinds.items())]
    lines += ['', 'group        clusters spares']
    lines += [f'{group:12s} {per_group[group]:8d} {count:6d}' for group, count in sorted(groups.items())]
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
    lines += ['', 'spare                                   kind         x_um      y_um  orient']
    for name in sorted(spares):
        group, cluster, kind, master, place = spares[name]
        lines.append(f'{name:40s} {kind:10s} {place[1] / units:9.2f} {place[2] / units:9.2f}  {place[3]}')
    lines.append('')
    lines += [f'FAIL {message}' for message in faults]
    verdict = 'SPARE REPORT FAIL' if faults else 'SPARE REPORT PASS'
    planned_text = f'{len(used)} used as the plan gives, the others ' if arguments.patch else ''
    lines.append(f'{verdict} {len(spares)} spares, {len(faults)} faults: {planned_text}inputs tied, outputs open, '
                 f'clocks on the tree at {tree_root}, places unchanged since placement, clear of the keep-outs')
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    for line in lines[:2] + [f'FAIL {message}' for message in faults[:20]] + [lines[-1]]:
        print(line)
    sys.exit(1 if faults else 0)


if __name__ == '__main__':
    main()
