#!/usr/bin/env python3
import argparse
import collections
import os
import sys
import time

import klayout.db as db

# SKY130 LAYER NAMES
LAYER_NAMES = {
    (22, 21): 'cfom.maskAdd',
    (22, 22): 'cfom.maskDrop',
    (33, 42): 'cp1m.maskDrop',
    (33, 43): 'cp1m.maskAdd',
    (64, 5): 'nwell.label',
    (64, 16): 'nwell.pin',
    (64, 18): 'dnwell',
    (64, 20): 'nwell',
    (64, 59): 'pwell.label',
    (65, 5): 'tap.label',
    (65, 20): 'diff',
    (65, 44): 'tap',
    (66, 5): 'poly.label',
    (66, 15): 'poly.short',
    (66, 20): 'poly',
    (66, 44): 'licon1',
    (66, 83): 'poly.model',
    (67, 5): 'li1.label',
    (67, 16): 'li1.pin',
    (67, 20): 'li1',
    (67, 44): 'mcon',
    (68, 5): 'met1.label',
    (68, 16): 'met1.pin',
    (68, 20): 'met1',
    (68, 44): 'via',
    (69, 5): 'met2.label',
    (69, 16): 'met2.pin',
    (69, 20): 'met2',
    (69, 44): 'via2',
    (70, 5): 'met3.label',
    (70, 16): 'met3.pin',
    (70, 20): 'met3',
    (70, 44): 'via3',
    (71, 5): 'met4.label',
    (71, 16): 'met4.pin',
    (71, 20): 'met4',
    (71, 44): 'via4',
    (72, 5): 'met5.label',
    (72, 16): 'met5.pin',
    (72, 20): 'met5',
    (78, 44): 'hvtp',
    (81, 2): 'areaid.core',
    (81, 4): 'areaid.standardc',
    (81, 23): 'areaid.diode',
    (93, 44): 'nsdm',
    (94, 20): 'psdm',
    (95, 20): 'npc',
    (122, 16): 'pwell.pin',
    (125, 44): 'lvtn',
    (235, 4): 'prBoundary',
}

# Only li1 and the metal and via stack count as metal masks. Any other layer
# number, named or not, is held as a base layer, so an unknown layer fails.
LOCAL_INTERCONNECT = 67
METAL_LAYERS = (68, 69, 70, 71, 72)

SHOWN_CAUSES = 3


def fail(message):
    print(f'mask_diff: {message}')
    sys.exit(1)


def layer_text(key):
    name = LAYER_NAMES.get(key)
    return f'{key[0]}/{key[1]}' + (f' {name}' if name else '')


def mask_class(key):
    if key[0] == LOCAL_INTERCONNECT:
        return 'li1'
    if key[0] in METAL_LAYERS:
        return 'metal'
    return 'base'


# LAYOUT
class Side:
    def __init__(self, path):
        if not os.path.isfile(path):
            fail(f'{path} is missing')
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail(f'{path} does not read: {error}')
        tops = self.layout.top_cells()
        if len(tops) != 1:
            fail(f'{path} has {len(tops)} top cells')
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        # Cells reached from the top, by name, with the layers each holds
        # through its own shapes and those of its children.
        self.cells = {}
        for index in [self.top.cell_index()] + list(self.top.called_cells()):
            cell = self.layout.cell(index)
            self.cells[cell.name] = cell
        self.held = {}
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            held = set(self.own_layers(cell))
            for child in cell.each_child_cell():
                held |= self.held[self.layout.cell(child).name]
            self.held[cell.name] = held

    def own_layers(self, cell):
        return [key for key, index in self.layers.items() if not cell.shapes(index).is_empty()]

    def shapes(self, cell, key):
        index = self.layers.get(key)
        return None if index is None else cell.shapes(index)

    def instances(self, cell):
        placements = collections.defaultdict(list)
        for instance in cell.each_inst():
            placements[instance.cell_index].append(instance.cell_inst.to_s())
        by_name = {}
        for index, texts in placements.items():
            prefix = len(f'#{index} ')
            by_name[self.layout.cell(index).name] = sorted(text[prefix:] for text in texts)
        return by_name


# OWN SHAPES OF ONE CELL ON ONE LAYER
# A layer differs when its merged area differs, or its count of shapes or
# its texts do. The count catches a shape drawn over an existing one, which
# leaves the mask as it was, so such a layer is over-reported.
def shapes_differ(before, after):
    count_before = before.size() if before is not None else 0
    count_after = after.size() if after is not None else 0
    if count_before == 0 and count_after == 0:
        return None
    if count_before != count_after:
        return f'{count_before} shapes before, {count_after} after'
    if texts(before) != texts(after):
        return 'texts differ'
    area = db.Region(before) ^ db.Region(after)
    if not area.is_empty():
        return f'area differs, {area.count()} polygons in the difference'
    return None


def texts(shapes):
    found = []
    for shape in shapes.each(db.Shapes.STexts):
        found.append((shape.text_string, str(shape.text_trans)))
    return sorted(found)


def compare(before, after):
    changes = collections.defaultdict(list)

    def mark(keys, cause):
        for key in keys:
            changes[key].append(cause)

    if abs(before.layout.dbu - after.layout.dbu) > 1e-12:
        fail(f'database units differ: {before.layout.dbu} and {after.layout.dbu}')
    if before.top.name != after.top.name:
        fail(f'top cells differ: {before.top.name} and {after.top.name}')

    # CELLS ON ONE SIDE ONLY
    for name in sorted(set(before.cells) - set(after.cells)):
        mark(before.held[name], f'cell {name} only before')
    for name in sorted(set(after.cells) - set(before.cells)):
        mark(after.held[name], f'cell {name} only after')

    # CELLS ON BOTH SIDES
    for name in sorted(set(before.cells) & set(after.cells)):
        cell_before = before.cells[name]
        cell_after = after.cells[name]
        keys = set(before.own_layers(cell_before)) | set(after.own_layers(cell_after))
        for key in sorted(keys):
            cause = shapes_differ(before.shapes(cell_before, key), after.shapes(cell_after, key))
            if cause:
                mark([key], f'cell {name}: {cause}')

        # A child placed differently marks every layer the child holds.
        placed_before = before.instances(cell_before)
        placed_after = after.instances(cell_after)
        for child in sorted(set(placed_before) | set(placed_after)):
            list_before = placed_before.get(child, [])
            list_after = placed_after.get(child, [])
            if list_before == list_after:
                continue
            held = before.held.get(child, set()) | after.held.get(child, set())
            mark(held, f'cell {name}: placements of {child} differ '
                       f'({len(list_before)} before, {len(list_after)} after)')
    return changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--base', nargs='+', metavar='LAYER/DATATYPE',
                        help='base layers in place of every layer outside li1 and the metal stack')
    parser.add_argument('--out')
    args = parser.parse_args()

    start = time.time()
    before = Side(args.before)
    after = Side(args.after)
    changes = compare(before, after)

    if args.base:
        base = set()
        for text in args.base:
            parts = text.split('/')
            if len(parts) != 2 or not all(part.isdigit() for part in parts):
                fail(f'base layers are given as layer/datatype, not {text}')
            base.add((int(parts[0]), int(parts[1])))
    else:
        base = {key for key in set(before.layers) | set(after.layers) if mask_class(key) == 'base'}

    # REPORT
    lines = [f'before {args.before}', f'after  {args.after}',
             f'top cell {before.top.name}, {len(before.cells)} cells before, {len(after.cells)} after',
             f'layers in either file: {len(set(before.layers) | set(after.layers))}', '']
    sections = [('BASE LAYERS', sorted(key for key in changes if key in base)),
                ('LOCAL INTERCONNECT', sorted(key for key in changes if key not in base and mask_class(key) == 'li1')),
                ('METAL LAYERS', sorted(key for key in changes if key not in base and mask_class(key) == 'metal'))]
    others = sorted(key for key in changes if key not in base and mask_class(key) == 'base')
    if others:
        sections.append(('OTHER LAYERS', others))
    for title, keys in sections:
        lines.append(title)
        if not keys:
            lines.append('  no change')
        for key in keys:
            causes = changes[key]
            lines.append(f'  {layer_text(key)}: {causes[0]}')
            for cause in causes[1:SHOWN_CAUSES]:
                lines.append(f'      {cause}')
            if len(causes) > SHOWN_CAUSES:
                lines.append(f'      and {len(causes) - SHOWN_CAUSES} more')
        lines.append('')

    changed_base = sections[0][1]
    changed_other = [key for title, keys in sections[1:] for key in keys]
    lines.append(f'compared in {time.time() - start:.0f} s')
    if changed_base:
        verdict = 'base layers changed: ' + ', '.join(layer_text(key) for key in changed_base)
    elif changed_other:
        verdict = 'base layers unchanged, layers changed: ' + ', '.join(layer_text(key) for key in changed_other)
    else:
        verdict = 'no layer differs'
    lines.append(verdict)

    report = '\n'.join(lines) + '\n'
    if args.out:
        os.makedirs(os.path.dirname(args.out) or '.', exist_ok=True)
        with open(args.out, 'w') as handle:
            handle.write(report)
    for line in lines[:-1]:
        print(f'mask_diff: {line}' if line else '')
    print(f'mask_diff: {verdict}')
    sys.exit(1 if changed_base else 0)


main()
