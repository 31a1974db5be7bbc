#!/usr/bin/env python3
# Deliberate test bug: moves the D input of a register onto a spare cell's output in a DEF, for the sign-off faults.
import os
import re
import sys

def_file, spare, output, register = sys.argv[1:5]
with open(def_file) as handle:
    text = handle.read()

# LOAD OFF ITS NET
load = list(re.finditer(r' \( (%s\$\S*) D \)' % re.escape(register), text))
if len(load) != 1:
    sys.exit('spare_output_used: %d D inputs of %s in %s' % (len(load), register, def_file))
instance = load[0].group(1)
if re.search(r'\( %s %s \)' % (re.escape(spare), re.escape(output)), text):
    sys.exit('spare_output_used: %s %s is already connected in %s' % (spare, output, def_file))
text = text[:load[0].start()] + text[load[0].end():]

# NEW NET FROM THE SPARE
nets = re.search(r'^NETS (\d+) ;\n', text, re.M)
if nets is None:
    sys.exit('spare_output_used: no NETS section in %s' % def_file)
net = '    - spare_fault_net ( %s %s ) ( %s D ) + USE SIGNAL ;\n' % (spare, output, instance)
text = (text[:nets.start()] + 'NETS %d ;\n' % (int(nets.group(1)) + 1) + net + text[nets.end():])

temporary = def_file + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text)
os.replace(temporary, def_file)
print('spare_output_used: %s %s drives %s D in %s' % (spare, output, instance, def_file))
