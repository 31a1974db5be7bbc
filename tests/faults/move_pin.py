#!/usr/bin/env python3
# Deliberate test bug: moves one pin of a DEF, for the sign-off faults.
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('def_file')
parser.add_argument('pin')
parser.add_argument('--to-edge', choices=['west', 'east'])
parser.add_argument('--up-um', type=float, default=0.0)
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()

units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))
die = [int(value) for value in re.search(r'^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;',
                                         text, re.M).groups()]

# PIN BLOCK
# The DEF keeps the bus brackets of a pin name unescaped.
pins_start = text.index('\nPINS ')
pins_end = text.index('\nEND PINS', pins_start)
block = re.compile(r'\n\s*- %s \+ NET .*?;' % re.escape(args.pin), re.S)
found = list(block.finditer(text, pins_start, pins_end))
if len(found) != 1:
    sys.exit('move_pin: %d pins named %s in %s' % (len(found), args.pin, args.def_file))
old = found[0].group(0)
place = re.search(r'\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)', old)
x, y = int(place.group(2)), int(place.group(3))

# NEW PLACE
# A pin mirrored across the die keeps its shape on the other edge.
new_x, new_y = x, y + round(args.up_um * units)
if args.to_edge == 'east':
    new_x = die[2] - (x - die[0])
elif args.to_edge == 'west':
    new_x = die[0] + (die[2] - x)
if (new_x, new_y) == (x, y):
    sys.exit('move_pin: nothing to move')
new = old[:place.start()] + '+ %s ( %d %d )' % (place.group(1), new_x, new_y) + old[place.end():]

# The copy is replaced, never written through, in case it is a link.
temporary = args.def_file + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text[:found[0].start()] + new + text[found[0].end():])
os.replace(temporary, args.def_file)
print('move_pin: %s from (%.3f, %.3f) to (%.3f, %.3f) um in %s'
      % (args.pin, x / units, y / units, new_x / units, new_y / units, args.def_file))
