#!/usr/bin/env python3
# Deliberate test bug: moves a spare flop's clock pin onto the clock net of a register in a DEF, for the sign-off faults.
import os
import re
import sys

def_file, spare, register = sys.argv[1:4]
with open(def_file) as handle:
    text = handle.read()

# OFF ITS LEAF
pin = list(re.finditer(r' \( %s CLK \)' % re.escape(spare), text))
if len(pin) != 1:
    sys.exit('spare_clock_moved: %d clock pins of %s in %s' % (len(pin), spare, def_file))
text = text[:pin[0].start()] + text[pin[0].end():]

# ONTO THE REGISTER'S NET
# The register is named as in the RTL, without the suffix that synthesis adds.
clock = list(re.finditer(r' \( (%s\$\S*) CLK \)' % re.escape(register), text))
if len(clock) != 1:
    sys.exit('spare_clock_moved: %d clock pins of %s in %s' % (len(clock), register, def_file))
net = re.search(r'^    - (\S+)', text[text.rindex('\n    - ', 0, clock[0].start()) + 1:]).group(1)
at = clock[0].end()
text = text[:at] + ' ( %s CLK )' % spare + text[at:]

temporary = def_file + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text)
os.replace(temporary, def_file)
print('spare_clock_moved: %s CLK moved to %s, the clock net of %s, in %s'
      % (spare, net, clock[0].group(1), def_file))
