#!/usr/bin/env python3
# Deliberate test bug: ties one scan flop's scan input low in a netlist, for the sign-off faults.
import os
import re
import sys

netlist, register = sys.argv[1:3]
with open(netlist) as handle:
    text = handle.read()

# The register is named as in the RTL, without the suffix that synthesis adds.
instance = re.compile(r'\n\s*sky130_fd_sc_hd__sdf\w+\s+\\?%s\$\S*\s*\((.*?)\);' % re.escape(register), re.S)
found = list(instance.finditer(text))
if len(found) != 1:
    sys.exit('cut_scan_chain: %d scan flops named %s in %s' % (len(found), register, netlist))
ports = found[0].group(1)
scan_input = re.search(r'\.SCD\((.*?)\)', ports)
if scan_input is None:
    sys.exit('cut_scan_chain: %s has no SCD pin' % register)
ports = ports[:scan_input.start()] + ".SCD(1'b0)" + ports[scan_input.end():]

temporary = netlist + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text[:found[0].start(1)] + ports + text[found[0].end(1):])
os.replace(temporary, netlist)
print('cut_scan_chain: %s takes 1\'b0 instead of %s in %s' % (register, scan_input.group(1).strip(), netlist))
