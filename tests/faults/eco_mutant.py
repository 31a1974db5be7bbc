#!/usr/bin/env python3
# Deliberate test bug: replaces one text in a file of the patched copy, for the sign-off faults of the change.
import os
import sys

if len(sys.argv) != 4:
    sys.exit('usage: eco_mutant.py FILE OLD NEW')
path, old, new = sys.argv[1:4]
with open(path) as handle:
    text = handle.read()

found = text.count(old)
if found != 1:
    sys.exit('eco_mutant: %r found %d times in %s, expected once' % (old, found, path))

temporary = path + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text.replace(old, new))
os.replace(temporary, path)
print('eco_mutant: %s: %r is now %r' % (path, old, new))
