#!/usr/bin/env python3
# Deliberate test bug: moves the D input of a register onto the chained Q net of a spare flop in a DEF, for the sign-off faults.
import os
import re
import sys

def_file, spare, register = sys.argv[1:4]
with open(def_file) as handle:
    text = handle.read()

# LOAD OFF ITS NET
load = list(re.finditer(r' \( (%s\$\S*) D \)' % re.escape(register), text))
if len(load) != 1:
    sys.exit('spare_flop_output_shared: %d D inputs of %s in %s' % (len(load), register, def_file))
instance = load[0].group(1)
text = text[:load[0].start()] + text[load[0].end():]

# ONTO THE SPARE'S OUTPUT
output = list(re.finditer(r' \( %s Q \)' % re.escape(spare), text))
if len(output) != 1:
    sys.exit('spare_flop_output_shared: %d connections of %s Q in %s' % (len(output), spare, def_file))
net = re.search(r'^    - (\S+)', text[text.rindex('\n    - ', 0, output[0].start()) + 1:]).group(1)
at = output[0].end()
text = text[:at] + ' ( %s D )' % instance + text[at:]

temporary = def_file + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text)
os.replace(temporary, def_file)
print('spare_flop_output_shared: %s D moved onto %s, the Q net of %s, in %s'
      % (instance, net, spare, def_file))
