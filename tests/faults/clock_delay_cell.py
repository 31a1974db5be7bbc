#!/usr/bin/env python3
# Deliberate test bug: turns the clock buffer above one flop into a delay cell in a DEF, for the sign-off faults.
import os
import re
import sys

DELAY_CELL = 'sky130_fd_sc_hd__dlygate4sd3_1'     # pins A and X, as a buffer has

def_file, register = sys.argv[1:3]
with open(def_file) as handle:
    text = handle.read()

# CLOCK NET OF THE FLOP
# A net's pins follow its name, and its driver comes first.
sink = re.search(r'\( %s\$\S* CLK \)' % re.escape(register), text)
if sink is None:
    sys.exit('clock_delay_cell: no clock pin of %s in %s' % (register, def_file))
net_start = text.rindex('\n    - ', 0, sink.start())
driver = re.match(r'\n    - \S+ \( (\S+) X \)', text[net_start:])
if driver is None:
    sys.exit('clock_delay_cell: the clock net of %s has no buffer first' % register)
buffer = driver.group(1)

# BUFFER TO DELAY CELL
component = re.compile(r'(\n    - %s )(sky130_fd_sc_hd__clkbuf_\d+)( )' % re.escape(buffer))
found = list(component.finditer(text))
if len(found) != 1:
    sys.exit('clock_delay_cell: %d clock buffers named %s in %s' % (len(found), buffer, def_file))
master = found[0].group(2)

temporary = def_file + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text[:found[0].start(2)] + DELAY_CELL + text[found[0].end(2):])
os.replace(temporary, def_file)
print('clock_delay_cell: %s above %s is %s instead of %s in %s'
      % (buffer, register, DELAY_CELL, master, def_file))
