#!/usr/bin/env python3
"""Lowers each entry of the sweep lane's slope reciprocal table by one, in
turn, and runs the testbench on each copy with the sign-off command's bench
check. Prints one line per entry: the runs that failed, or that none did.

    scripts/reciprocal_sweep.py OUT [--cases REV] [-j N]

OUT receives one copy of the project per entry (build/ and .git left out).
--cases REV takes tests/cases from commit REV instead of the working tree.
A copy whose check gives no bench verdict stops the script with an error.
"""
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LANE = 'rtl/dem_sweep_lane.sv'
BINS = 32


def entry(b):
    return -(-(1 << 31) // (2 * b + 1))


def lower(text, b):
    """The lane's text with entry b one lower; each entry is found once."""
    pattern = re.compile(r"32'd%d(?=[,\s])" % entry(b))
    found = pattern.findall(text)
    if len(found) != 1:
        raise SystemExit('reciprocal_sweep: entry %d (%d) found %d times in %s'
                         % (b, entry(b), len(found), LANE))
    return pattern.sub("32'd%d" % (entry(b) - 1), text)


def copy_project(target, cases_rev):
    shutil.copytree(ROOT, target, symlinks=True,
                    ignore=shutil.ignore_patterns('build', '.git'))
    if cases_rev:
        shutil.rmtree(os.path.join(target, 'tests', 'cases'))
        archive = subprocess.run(['git', '-C', ROOT, 'archive', cases_rev, 'tests/cases'],
                                 check=True, capture_output=True).stdout
        subprocess.run(['tar', '-x', '-C', target], input=archive, check=True)


def run(out, b, cases_rev):
    folder = os.path.join(out, 'entry_%02d' % b)
    shutil.rmtree(folder, ignore_errors=True)
    repo = os.path.join(folder, 'repo')
    copy_project(repo, cases_rev)
    path = os.path.join(repo, LANE)
    with open(path) as handle:
        text = handle.read()
    with open(path, 'w') as handle:
        handle.write(lower(text, b))
    result = subprocess.run(['signoff', 'run', 'signoff/jongsong_dem.toml', '--only', 'bench',
                             '--out', os.path.join(folder, 'out')],
                            cwd=repo, capture_output=True, text=True)
    log = result.stdout + result.stderr
    with open(os.path.join(folder, 'signoff.log'), 'w') as handle:
        handle.write(log)
    verdict = re.search(r'^(PASS|FAIL)\s+bench\s+(.*)$', log, re.M)
    if not verdict:
        raise SystemExit('reciprocal_sweep: entry %d: no bench verdict in %s'
                         % (b, os.path.join(folder, 'signoff.log')))
    failed = re.findall(r'fail run/(\S+): BENCH FAIL (\d+) mismatches', log)
    if verdict.group(1) == 'FAIL' and not failed:
        raise SystemExit('reciprocal_sweep: entry %d: bench failed without a failed run; see %s'
                         % (b, os.path.join(folder, 'signoff.log')))
    if verdict.group(1) == 'PASS':
        return 'entry %2d  %10d -> %10d  passed the bench (%s)' % (
            b, entry(b), entry(b) - 1, verdict.group(2).split(',')[0])
    return 'entry %2d  %10d -> %10d  caught: %s' % (
        b, entry(b), entry(b) - 1,
        ', '.join('%s (%s mismatches)' % run for run in failed))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('out')
    parser.add_argument('--cases')
    parser.add_argument('-j', type=int, default=4)
    args = parser.parse_args()
    if shutil.which('signoff') is None:
        raise SystemExit('reciprocal_sweep: no signoff command')
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(ROOT, LANE)) as handle:
        text = handle.read()
    for b in range(BINS):
        lower(text, b)
    print('slope reciprocal entries lowered by one, bench on %s cases'
          % (args.cases or 'the working tree\'s'))
    with concurrent.futures.ThreadPoolExecutor(args.j) as pool:
        lines = list(pool.map(lambda b: run(out, b, args.cases), range(BINS)))
    for line in lines:
        print(line)
    caught = sum(1 for line in lines if 'caught' in line)
    print('%d of %d entries caught' % (caught, BINS))


if __name__ == '__main__':
    sys.exit(main())
