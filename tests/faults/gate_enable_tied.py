#!/usr/bin/env python3
# Deliberate test bug: ties one power clock gate's enable high in a netlist, for the sign-off faults.
import os
import re
import sys

netlist, gate = sys.argv[1:3]
with open(netlist) as handle:
    text = handle.read()

instance = re.compile(r'\n\s*sky130_fd_sc_hd__s?dlclkp_\d+\s+\\%s\.u_cell\s*\((.*?)\);' % re.escape(gate), re.S)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit('gate_enable_tied: %d cells of the gate %s in %s' % (len(found), gate, netlist))
ports = found[0].group(1)
enable = re.search(r'\.GATE\((.*?)\)', ports)
if enable is None:
    sys.exit('gate_enable_tied: the gate %s has no GATE pin' % gate)
ports = ports[:enable.start()] + ".GATE(1'b1)" + ports[enable.end():]

temporary = netlist + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text[:found[0].start(1)] + ports + text[found[0].end(1):])
os.replace(temporary, netlist)
print("gate_enable_tied: %s takes 1'b1 instead of %s in %s" % (gate, enable.group(1).strip(), netlist))
