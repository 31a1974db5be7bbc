#!/usr/bin/env python3
# Deliberate test bug: replaces one text in an RTL file of the fault's copy, for the bench faults of the new logic.
import os
import sys

if len(sys.argv) != 4:
    sys.exit('usage: rtl_mutant.py FILE OLD NEW')
path, old, new = sys.argv[1:4]
with open(path) as handle:
    text = handle.read()

found = text.count(old)
if found != 1:
    sys.exit('rtl_mutant: %r found %d times in %s, expected once' % (old, found, path))

temporary = path + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text.replace(old, new))
os.replace(temporary, path)
print('rtl_mutant: %s: %r is now %r' % (path, old, new))
