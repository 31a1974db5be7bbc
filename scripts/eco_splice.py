#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f'eco_splice: {message}')
    sys.exit(1)


def sections(lines):
    """Start and end line of each top-level section of a DEF."""
    found = {}
    current = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if current is None and words[0] in ('VIAS', 'COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS'):
            current = (words[0], index)
        elif current is not None and words[0] == 'END' and len(words) > 1 and words[1] == current[0]:
            found[current[0]] = (current[1], index)
            current = None
    return found


def net_blocks(lines, start, end):
    """Net name -> its lines, in order, from a NETS or VIAS section."""
    blocks = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        match = re.match(r'^\s*- (\S+)', line)
        if match and name is None:
            name = match.group(1)
            blocks[name] = []
            order.append(name)
        if name is None:
            fail(f'line outside a block: {line.strip()}')
        blocks[name].append(line)
        if line.rstrip().endswith(';'):
            name = None
    if name is not None:
        fail(f'block {name} does not end')
    return blocks, order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--routed', required=True)
    parser.add_argument('--touched', required=True)
    parser.add_argument('--out', required=True)
    arguments = parser.parse_args()

    base = open(arguments.base).read().split('\n')
    patched = open(arguments.patched).read().split('\n')
    routed = open(arguments.routed).read().split('\n')
    touched = [name for name in open(arguments.touched).read().split() if name]

    # Cells, pins and power wiring must be the 1.1 layout's, line for line.
    base_sections = sections(base)
    patched_sections = sections(patched)
    routed_sections = sections(routed)
    for name in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS', 'VIAS'):
        for label, found in (('base', base_sections), ('patched', patched_sections), ('routed', routed_sections)):
            if name not in found:
                fail(f'{label} DEF has no {name} section')
    for name in ('COMPONENTS', 'PINS', 'SPECIALNETS'):
        start, end = base_sections[name]
        other_start, other_end = patched_sections[name]
        if base[start:end + 1] != patched[other_start:other_end + 1]:
            fail(f'{name} differ between the base and the patched DEF')
    start, end = base_sections['COMPONENTS']
    other_start, other_end = routed_sections['COMPONENTS']
    if base[start:end + 1] != routed[other_start:other_end + 1]:
        fail('COMPONENTS differ between the base and the routed DEF')

    # Vias: the routed DEF may add generated vias, and keeps every old one.
    old_vias, _ = net_blocks(patched, *patched_sections['VIAS'])
    new_vias, _ = net_blocks(routed, *routed_sections['VIAS'])
    for name, block in old_vias.items():
        if new_vias.get(name) != block:
            fail(f'via {name} changed or went missing in the routed DEF')
    added_vias = sorted(set(new_vias) - set(old_vias))

    # Touched nets take the routed wiring.
    patched_nets, order = net_blocks(patched, *patched_sections['NETS'])
    routed_nets, _ = net_blocks(routed, *routed_sections['NETS'])
    for name in touched:
        if name not in patched_nets:
            fail(f'touched net {name} is not in the patched DEF')
        if name not in routed_nets:
            fail(f'touched net {name} is not among the routed nets')
        if not any('ROUTED' in line for line in routed_nets[name]):
            fail(f'touched net {name} has no wiring in the routed DEF')
    for name in routed_nets:
        if name not in touched and any('ROUTED' in line for line in routed_nets[name]):
            fail(f'net {name} was routed but is not touched')

    out = []
    start, end = patched_sections['VIAS']
    out.extend(patched[:start])
    out.append(f'VIAS {len(new_vias)} ;')
    for name in list(old_vias) + added_vias:
        out.extend(new_vias[name])
    out.append('END VIAS')
    nets_start, nets_end = patched_sections['NETS']
    out.extend(patched[end + 1:nets_start + 1])
    for name in order:
        out.extend(routed_nets[name] if name in touched else patched_nets[name])
    out.extend(patched[nets_end:])
    with open(arguments.out, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'eco_splice: {len(touched)} nets spliced, {len(added_vias)} vias added, '
          f'{len(order) - len(touched)} nets as in the 1.1 layout')


main()
