#!/usr/bin/env python3
# Deliberate test bug: feeds one flop's output back to its data input in a netlist, for the sign-off faults.
import os
import re
import sys

netlist, register = sys.argv[1:3]
with open(netlist) as handle:
    text = handle.read()

instance = re.compile(r'\n\s*sky130_fd_sc_hd__\w*df\w+\s+\\?%s\$\S*\s*\((.*?)\);' % re.escape(register), re.S)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit('hold_register: %d flops named %s in %s' % (len(found), register, netlist))
ports = found[0].group(1)
data = re.search(r'\.D\((.*?)\)', ports)
output = re.search(r'\.Q\((.*?)\)', ports)
if data is None or output is None:
    sys.exit('hold_register: %s has no D or Q pin' % register)
ports = ports[:data.start()] + '.D(%s)' % output.group(1) + ports[data.end():]

temporary = netlist + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text[:found[0].start(1)] + ports + text[found[0].end(1):])
os.replace(temporary, netlist)
print('hold_register: %s loads its own output %s instead of %s in %s'
      % (register, output.group(1).strip(), data.group(1).strip(), netlist))
