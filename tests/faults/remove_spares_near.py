#!/usr/bin/env python3
# Deliberate test bug: removes every spare of one kind near a register from a DEF, for the sign-off faults.
import os
import re
import sys

def_file, register, kind, radius = sys.argv[1:5]
radius = float(radius)
with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r'^UNITS DISTANCE MICRONS (\d+) ;', text, re.M).group(1))

# PLACES
# Cell origins stand in for their centres, so the radius should exceed the
# spare report's limit by a cell's width or more.
places = {}
for found in re.finditer(r'^    - (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', text, re.M):
    places[found.group(1)] = (found.group(2), int(found.group(3)) / units, int(found.group(4)) / units)
registers = [name for name in places if re.sub(r'\\', '', name).split('$')[0] == register]
if len(registers) != 1:
    sys.exit('remove_spares_near: %d registers named %s in %s' % (len(registers), register, def_file))
_, x, y = places[registers[0]]
removed = [name for name, (master, px, py) in places.items()
           if name.startswith('spare_') and master == 'sky130_fd_sc_hd__' + kind
           and ((px - x) ** 2 + (py - y) ** 2) ** 0.5 <= radius]
if not removed:
    sys.exit('remove_spares_near: no %s spare within %.0f um of %s' % (kind, radius, register))

# COMPONENTS AND PINS
for name in removed:
    text = re.sub(r'^    - %s .*?;\n' % re.escape(name), '', text, count=1, flags=re.M | re.S)
    text = re.sub(r' \( %s \S+ \)' % re.escape(name), '', text)
count = re.search(r'^COMPONENTS (\d+) ;', text, re.M)
text = text[:count.start(1)] + str(int(count.group(1)) - len(removed)) + text[count.end(1):]

temporary = def_file + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text)
os.replace(temporary, def_file)
print('remove_spares_near: %d %s spares within %.0f um of %s removed from %s: %s'
      % (len(removed), kind, radius, register, def_file, ' '.join(sorted(removed))))
