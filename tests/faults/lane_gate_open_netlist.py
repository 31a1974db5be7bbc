#!/usr/bin/env python3
# Deliberate test bug: ties a lane clock gate's enable high in a netlist, for the sign-off faults.
import os
import re
import sys

netlist, lane = sys.argv[1:3]
with open(netlist) as handle:
    text = handle.read()

instance = re.compile(r'\n\s*sky130_fd_sc_hd__s?dlclkp_\d+\s+\\u_lane_gate_%s\.\S*\s*\((.*?)\);' % re.escape(lane), re.S)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit('lane_gate_open_netlist: %d gate cells of lane %s in %s' % (len(found), lane, netlist))
ports = found[0].group(1)
enable = re.search(r'\.GATE\((.*?)\)', ports)
if enable is None:
    sys.exit('lane_gate_open_netlist: the gate cell of lane %s has no GATE pin' % lane)
ports = ports[:enable.start()] + ".GATE(1'b1)" + ports[enable.end():]

temporary = netlist + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text[:found[0].start(1)] + ports + text[found[0].end(1):])
os.replace(temporary, netlist)
print("lane_gate_open_netlist: lane %s gate takes 1'b1 instead of %s in %s" % (lane, enable.group(1).strip(), netlist))
