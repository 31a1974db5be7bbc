#!/usr/bin/env python3
# Writes a layout's DEF without its instances of the given macro, and without
# their pins on the nets, so that a configuration without that macro's views
# can read the rest.
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('def_file')
parser.add_argument('macro')
parser.add_argument('out')
args = parser.parse_args()

with open(args.def_file) as handle:
    text = handle.read()

# COMPONENTS
match = re.search(r'^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS', text, re.M | re.S)
if match is None:
    sys.exit(f'drop_macros_def: {args.def_file} has no COMPONENTS section')
entries = re.findall(r'^\s*- .*?;\s*$\n?', match.group(2), re.M | re.S)
if len(entries) != int(match.group(1)):
    sys.exit(f'drop_macros_def: read {len(entries)} of {match.group(1)} components')
dropped = set()
kept = []
for entry in entries:
    name, master = entry.split()[1:3]
    if master == args.macro:
        dropped.add(name)
    else:
        kept.append(entry)
if not dropped:
    sys.exit(f'drop_macros_def: no instance of {args.macro} in {args.def_file}')
text = text[:match.start()] + f'COMPONENTS {len(kept)} ;\n' + ''.join(kept) + text[match.start(2) + len(match.group(2)):]

# NET CONNECTIONS
connection = re.compile(r'\( (\S+) \S+ \)')
removed = 0


def strip(found):
    global removed
    if found.group(1) in dropped:
        removed += 1
        return ''
    return found.group(0)


for section in ('NETS', 'SPECIALNETS'):
    found = re.search(r'^%s \d+ ;\n.*?^END %s' % (section, section), text, re.M | re.S)
    if found:
        text = text[:found.start()] + connection.sub(strip, found.group(0)) + text[found.end():]

with open(args.out, 'w') as handle:
    handle.write(f'# Written by scripts/drop_macros_def.py from {args.def_file} without {args.macro}\n' + text)
print(f'drop_macros_def: {len(dropped)} instances of {args.macro} and {removed} of their net pins left out of '
      f'{args.out}')
