#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

TREE_CELL = re.compile(r'^sky130_fd_sc_hd__(clkbuf|clkinv|clkdlybuf\w*|buf|inv|sdlclkp|dlclkp|mux2|mux2i)_\d+$')
TREE_INPUTS = ('A', 'CLK', 'A0', 'A1')
TREE_OUTPUTS = ('X', 'Y', 'GCLK')
WIRING_STATUS = ('ROUTED', 'FIXED', 'COVER', 'NOSHIELD')
SHOWN_FAULTS = 20


def fail(message):
    print(f'clock_wiring: {message}')
    sys.exit(1)


# DEF SECTIONS
def section(text, keyword, path):
    start = re.search(r'^%s \d+ ;$' % keyword, text, re.M)
    end = re.search(r'^END %s$' % keyword, text, re.M)
    if start is None or end is None or end.start() < start.end():
        fail(f'{path} has no {keyword} section')
    return text[start.end():end.start()]


def statements(block, path, keyword):
    parts = block.split(';')
    if parts[-1].strip():
        fail(f'{path}: the {keyword} section ends without a semicolon')
    for part in parts[:-1]:
        words = part.split()
        if not words or words[0] != '-' or len(words) < 2:
            fail(f'{path}: unparsed {keyword} statement: {" ".join(words)[:80]}')
        yield words


# NETS
# A net's words split into its connections, its wiring and its other
# properties. The wiring is kept as a sorted list of segments, each one
# ROUTED or NEW statement with its words joined by single spaces, so that
# the same wires written in another order still compare equal.
class Net:
    def __init__(self, words):
        self.name = words[1]
        self.pins = []
        self.properties = []
        self.segments = []
        self.status = None
        index = 2
        while index < len(words) and words[index] == '(':
            close = words.index(')', index)
            self.pins.append(' '.join(words[index + 1:close]))
            index = close + 1
        segment = None
        for word in words[index:]:
            if word == '+':
                segment = None
                self.properties.append([])
                continue
            if self.properties and not self.properties[-1] and segment is None and word in WIRING_STATUS:
                self.properties.pop()
                self.status = word
                segment = []
                self.segments.append(segment)
                continue
            if segment is not None:
                if word == 'NEW':
                    segment = []
                    self.segments.append(segment)
                else:
                    segment.append(word)
                continue
            if not self.properties:
                raise ValueError(f'net {self.name}: unexpected word {word}')
            self.properties[-1].append(word)
        self.properties = sorted(' '.join(words) for words in self.properties)
        self.segments = sorted(' '.join(words) for words in self.segments)

    def is_clock(self):
        return 'USE CLOCK' in self.properties


def read_def(path):
    if not os.path.isfile(path):
        fail(f'{path} is missing')
    with open(path) as handle:
        text = handle.read()

    masters = {}
    for words in statements(section(text, 'COMPONENTS', path), path, 'COMPONENTS'):
        masters[words[1]] = words[2]

    nets = {}
    for words in statements(section(text, 'NETS', path), path, 'NETS'):
        try:
            net = Net(words)
        except ValueError as error:
            fail(f'{path}: {error}')
        nets[net.name] = net
    return masters, nets


# CLOCK NETS OF THE BEFORE LAYOUT
# The nets marked USE CLOCK, and any net that a buffer, inverter, gate or
# mux drives from one of them. The flow marks the whole tree, so the second
# set is expected to be empty. Nets of clkbuf and clkinv cells outside the
# tree are data nets that the resizer buffered and are left out.
def clock_nets(masters, nets):
    outputs = collections.defaultdict(list)
    for name, net in nets.items():
        for pin in net.pins:
            component, _, pin_name = pin.partition(' ')
            if pin_name in TREE_OUTPUTS:
                outputs[component].append(name)

    marked = {name for name, net in nets.items() if net.is_clock()}
    reached = set(marked)
    pending = list(marked)
    while pending:
        for pin in nets[pending.pop()].pins:
            component, _, pin_name = pin.partition(' ')
            if pin_name not in TREE_INPUTS or not TREE_CELL.match(masters.get(component, '')):
                continue
            for name in outputs[component]:
                if name not in reached:
                    reached.add(name)
                    pending.append(name)
    return marked, reached - marked


def connections(net, masters):
    found = []
    for pin in net.pins:
        component = pin.split(' ')[0]
        found.append(f'{pin} {masters.get(component, "")}'.strip())
    return collections.Counter(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--out')
    args = parser.parse_args()

    masters_before, nets_before = read_def(args.before)
    masters_after, nets_after = read_def(args.after)
    marked, unmarked = clock_nets(masters_before, nets_before)
    compared = sorted(marked | unmarked)
    if not compared:
        fail(f'{args.before} has no clock net')

    faults = []
    notes = []
    for name in compared:
        before = nets_before[name]
        after = nets_after.get(name)
        if after is None:
            faults.append(f'{name}: missing after')
            continue
        if before.segments != after.segments:
            changed = len(set(before.segments) - set(after.segments))
            faults.append(f'{name}: wiring differs, {changed} of {len(before.segments)} segments changed, '
                          f'{len(after.segments)} segments after')
        pins_before = connections(before, masters_before)
        pins_after = connections(after, masters_after)
        if pins_before != pins_after:
            lost = ', '.join(sorted((pins_before - pins_after).elements())) or 'none'
            gained = ', '.join(sorted((pins_after - pins_before).elements())) or 'none'
            faults.append(f'{name}: pins differ, only before: {lost}; only after: {gained}')
        if before.properties != after.properties:
            faults.append(f'{name}: properties differ, {" + ".join(before.properties)} before, '
                          f'{" + ".join(after.properties)} after')
        if before.status != after.status:
            notes.append(f'{name}: wiring status {before.status} before, {after.status} after')

    # A net that becomes a clock net only in the after layout is wired anew.
    for name in sorted(set(nets_after) - set(compared)):
        if nets_after[name].is_clock():
            faults.append(f'{name}: a clock net only after')

    # REPORT
    lines = [f'before {args.before}', f'after  {args.after}',
             f'{len(marked)} nets marked USE CLOCK, {len(unmarked)} more reached through the tree cells']
    lines += [f'note {note}' for note in notes]
    lines += faults
    if faults:
        verdict = f'FAIL {len(faults)} differences on {len(compared)} clock nets compared'
    else:
        verdict = f'PASS {len(compared)} clock nets compared, wiring and pins unchanged'
    lines.append(verdict)
    if args.out:
        os.makedirs(os.path.dirname(args.out) or '.', exist_ok=True)
        with open(args.out, 'w') as handle:
            handle.write('\n'.join(lines) + '\n')

    shown = lines[:-1]
    if len(faults) > SHOWN_FAULTS:
        shown = shown[:len(shown) - len(faults) + SHOWN_FAULTS] + [f'and {len(faults) - SHOWN_FAULTS} more differences']
    for line in shown + [verdict]:
        print(f'clock_wiring: {line}')
    sys.exit(1 if faults else 0)


main()
