#!/usr/bin/env python3
# Deliberate test bug: moves the first wire point of one clock net in a DEF, for the sign-off faults.
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('def_file')
parser.add_argument('net')
parser.add_argument('--up-um', type=float, default=0.34)
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()

units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))

# NET STATEMENT
nets_start = text.index('\nNETS ')
nets_end = text.index('\nEND NETS', nets_start)
statement = re.compile(r'\n\s*- %s [^;]*;' % re.escape(args.net))
found = list(statement.finditer(text, nets_start, nets_end))
if len(found) != 1:
    sys.exit('move_clock_wire: %d nets named %s in %s' % (len(found), args.net, args.def_file))
old = found[0].group(0)
if '+ USE CLOCK' not in old:
    sys.exit('move_clock_wire: %s is not a clock net in %s' % (args.net, args.def_file))

# FIRST POINT OF THE WIRING
point = re.compile(r'(\+ (?:ROUTED|FIXED) \S+(?: TAPER| TAPERRULE \S+)? \( )(-?\d+) (-?\d+)( \))')
first = point.search(old)
if first is None:
    sys.exit('move_clock_wire: %s has no wiring in %s' % (args.net, args.def_file))
x, y = int(first.group(2)), int(first.group(3))
new_y = y + round(args.up_um * units)
new = old[:first.start()] + '%s%d %d%s' % (first.group(1), x, new_y, first.group(4)) + old[first.end():]

# The copy is replaced, never written through, in case it is a link.
temporary = args.def_file + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text[:found[0].start()] + new + text[found[0].end():])
os.replace(temporary, args.def_file)
print('move_clock_wire: %s wire point from (%.3f, %.3f) to (%.3f, %.3f) um in %s'
      % (args.net, x / units, y / units, x / units, new_y / units, args.def_file))
