#!/usr/bin/env python3
# Deliberate test bug: takes one input of a spare cell off its tie net in a DEF, for the sign-off faults.
import os
import re
import sys

def_file, spare, pin = sys.argv[1:4]
with open(def_file) as handle:
    text = handle.read()

connection = re.compile(r' \( %s %s \)' % (re.escape(spare), re.escape(pin)))
found = list(connection.finditer(text))
if len(found) != 1:
    sys.exit('spare_input_open: %d connections of %s %s in %s' % (len(found), spare, pin, def_file))

temporary = def_file + '.fault'
with open(temporary, 'w') as handle:
    handle.write(text[:found[0].start()] + text[found[0].end():])
os.replace(temporary, def_file)
print('spare_input_open: %s %s left open in %s' % (spare, pin, def_file))
