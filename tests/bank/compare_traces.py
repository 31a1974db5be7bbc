#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

TRAFFIC = re.compile(r"^bank traffic: (\d+) cycles, (\d+) reads \(\d+ low, \d+ high, (\d+) of known words\)")


def judge_run(folder, problems):
    name = folder.name
    status = folder / "status"
    log = folder / "bank.log"
    trace = folder / "cap_data.trace"
    if not status.is_file() or status.read_text().strip() != "0":
        text = status.read_text().strip() if status.is_file() else "none"
        problems.append(f"{name}: the simulator exited with status {text}")
    if not log.is_file():
        problems.append(f"{name}: no log {log}")
        return None, []
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if "BANK TB FAIL" in line or line.startswith("MISMATCH") or line.startswith("ERROR"):
            problems.append(f"{name}: {line.strip()}")
    if not any(line.strip() == "BANK TB PASS" for line in lines):
        problems.append(f"{name}: the testbench did not print BANK TB PASS")
    traffic = None
    for line in lines:
        found = TRAFFIC.match(line)
        if found:
            traffic = tuple(int(value) for value in found.groups())
    if traffic is None:
        problems.append(f"{name}: no traffic summary in {log}")
    if not trace.is_file() or trace.stat().st_size == 0:
        problems.append(f"{name}: the trace {trace} is missing or empty")
        return traffic, []
    return traffic, trace.read_text().splitlines()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", required=True)
    parser.add_argument("reference", type=Path)
    parser.add_argument("derivative", type=Path)
    args = parser.parse_args()

    problems = []
    reference, reference_trace = judge_run(args.reference, problems)
    derivative, derivative_trace = judge_run(args.derivative, problems)

    # TRACES
    if reference_trace and derivative_trace:
        if reference is not None and len(reference_trace) != reference[0]:
            problems.append(f"{args.reference.name}: {len(reference_trace)} trace lines for {reference[0]} cycles")
        differences = 0
        for reference_line, derivative_line in zip(reference_trace, derivative_trace):
            if reference_line != derivative_line:
                differences += 1
                if differences <= 5:
                    cycle = reference_line.split()[0]
                    problems.append(f"traces differ at cycle {cycle}: "
                                    f"{args.reference.name} {reference_line.split()[-1]}, "
                                    f"{args.derivative.name} {derivative_line.split()[-1]}")
        if differences > 5:
            problems.append(f"traces differ in {differences} cycles in all")
        if len(reference_trace) != len(derivative_trace):
            problems.append(f"traces differ in length: {len(reference_trace)} and {len(derivative_trace)} cycles")
    if reference and derivative and reference != derivative:
        problems.append(f"the runs saw different traffic: {reference} and {derivative}")

    if problems:
        for text in problems:
            print(f"BANK TEST FAIL {text}")
        sys.exit(1)
    cycles, reads, known = reference
    print(f"BANK TEST PASS seed {args.seed}: cap_data equal in {cycles} cycles, "
          f"{reads} reads ({known} of known words), both wrappers")


if __name__ == "__main__":
    main()
