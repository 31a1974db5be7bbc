#!/usr/bin/env python3
"""Writes the design file of the patched copy: the same design, with the RTL,
bench, model and case folder taken from the copy, and the copy's new runs."""
import json
import os
import sys

NEW_RUNS = ['+test=status']


def moved(path, copy):
    candidate = os.path.join(copy, path)
    return candidate if os.path.exists(candidate) else path


def case_files(folder, run):
    test = run.split('+test=')[1].split()[0]
    return [os.path.join(folder, test + suffix) for suffix in ('_stim.hex', '_maps.hex', '_events.hex')]


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: eco_design.py DESIGN_JSON COPY_DIR OUT_JSON')
    source, copy, out = sys.argv[1:]
    with open(source) as handle:
        design = json.load(handle)
    design['files'] = [moved(path, copy) for path in design['files']]
    design['inc'] = [moved(path, copy) for path in design['inc']]
    bench = design['bench']
    bench['files'] = [moved(path, copy) for path in bench['files']]
    bench['data'] = [moved(path, copy) for path in bench['data']]
    design['model'] = moved(design['model'], copy)

    # runs on the copy's cases
    cases = os.path.join(copy, 'tests', 'cases')
    runs = bench['plusargs'] + NEW_RUNS
    bench['plusargs'] = ['%s +cases=%s' % (run, cases) for run in runs]
    needed = [path for run in runs for path in case_files(cases, run)]

    for path in design['files'] + bench['files'] + bench['data'] + [design['model']] + needed:
        if not os.path.exists(path):
            sys.exit(f'eco_design: {path} is missing')
    with open(out, 'w') as handle:
        json.dump(design, handle, indent=2)
        handle.write('\n')


main()
