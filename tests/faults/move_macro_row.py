#!/usr/bin/env python3
# Deliberate test bug: moves every macro of one row of a DEF up, off its supply strap.
import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('def_file')
parser.add_argument('pattern', help='instance names, such as u_bank_0_*')
parser.add_argument('--up-um', type=float, required=True)
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()
units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))

# MACROS
start = text.index('\nCOMPONENTS ')
end = text.index('\nEND COMPONENTS', start)
component = re.compile(r'(\n\s*- (\S+) (\S+) \+ (?:FIXED|FIRM|PLACED|COVER) \( (-?\d+) )(-?\d+)( \) \S+)')
moved = []

def shift(match):
    name = match.group(2).replace('\\', '')
    if not fnmatch.fnmatchcase(name, args.pattern) or 'sram' not in match.group(3):
        return match.group(0)
    moved.append(name)
    return match.group(1) + str(int(match.group(5)) + round(args.up_um * units)) + match.group(6)

body = component.sub(shift, text[start:end])
if not moved:
    sys.exit('move_macro_row: no macro matches %s in %s' % (args.pattern, args.def_file))

# The copy is replaced, never written through, in case it is a link.
temporary = args.def_file + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text[:start] + body + text[end:])
os.replace(temporary, args.def_file)
print('move_macro_row: %d macros up by %.2f um in %s' % (len(moved), args.up_um, args.def_file))
