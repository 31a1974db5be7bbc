import argparse
import os
import re
import sys

CORNER = "ss_100C_1v60"
CHECKS = {"max": ("setup", "output setup"), "min": ("hold", "output hold")}
TOLERANCE = 0.05  # ns, capture against func on the same path
SCAN_ENABLE = "scan_en"


def fail(message):
    sys.exit(f"worklist: {message}")


def some(names, count=6):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# READING STA.TSV
def read_table(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    table = {"periods": {}, "delays": {}, "macro_pins": set(), "setup": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "slack":
                try:
                    side, check, flag, slack, endpoint, startpoint = fields[1:]
                    slack = float(slack)
                    int(flag)
                except ValueError:
                    fail(f"{path}:{number}: unparsed slack row: {line.strip()}")
                if not endpoint or not startpoint or check not in CHECKS.get(side, ()):
                    fail(f"{path}:{number}: unparsed slack row: {line.strip()}")
                if side == "max":
                    if endpoint in table["setup"]:
                        fail(f"{path}:{number}: second setup row for {endpoint}")
                    table["setup"][endpoint] = (slack, startpoint)
            elif kind == "sdc" and fields[1] == "create_clock":
                try:
                    name = fields[fields.index("-name") + 1]
                    table["periods"][name] = float(fields[fields.index("-period") + 1])
                except (ValueError, IndexError):
                    fail(f"{path}:{number}: unparsed create_clock row")
            elif kind == "sdc" and fields[1] in ("set_input_delay", "set_output_delay") and "-max" in fields:
                try:
                    table["delays"][fields[-1].removeprefix("ports:")] = float(fields[2])
                except ValueError:
                    fail(f"{path}:{number}: unparsed {fields[1]} row")
            elif kind == "macro_pin":
                table["macro_pins"].add(fields[1])
            elif kind == "end":
                ended = True
    if not ended:
        fail(f"{path} stops before its end row")
    if not table["setup"]:
        fail(f"{path} has no setup slack rows")
    return table


def period(table, clock, path):
    if clock not in table["periods"]:
        fail(f"{path} has no create_clock row for {clock}")
    return table["periods"][clock]


def port_delay(table, port, path):
    if port not in table["delays"]:
        fail(f"{path} has no -max delay for port {port}")
    return table["delays"][port]


# MERGING THE TWO MODES
# Each endpoint keeps the worse of its func slack and its capture slack moved
# to the func period. A capture path moves by the period difference, with two
# exceptions. The SRAM macros launch read data on the falling edge, so a path
# from a macro pin is a half-cycle path and moves by half the difference. A
# port's budget may differ between the modes (the scan ports take half the
# period), so a port path also moves by the change of its budget. Paths from
# scan_en are scan paths and stay at the scan period.
def load_run(folder):
    func_path = os.path.join(folder, "func", CORNER, "sta.tsv")
    capture_path = os.path.join(folder, "capture", CORNER, "sta.tsv")
    func = read_table(func_path)
    capture = read_table(capture_path)
    func_period = period(func, "clk", func_path)
    scan_period = period(capture, "scan_clk", capture_path)

    endpoints = {endpoint: (slack, startpoint, "func") for endpoint, (slack, startpoint) in func["setup"].items()}
    mismatches = []
    for endpoint, (slack, startpoint) in capture["setup"].items():
        if startpoint == SCAN_ENABLE:
            if endpoint in endpoints:
                fail(f"{endpoint} is timed both from {SCAN_ENABLE} and from {endpoints[endpoint][1]}")
            endpoints[endpoint] = (slack, startpoint, "capture")
            continue
        shift = scan_period - func_period
        if startpoint in capture["macro_pins"]:
            shift /= 2
        for port in (startpoint, endpoint):
            if "/" not in port:
                shift -= port_delay(capture, port, capture_path) - port_delay(func, port, func_path)
        moved = slack - shift
        if endpoint in func["setup"] and func["setup"][endpoint][1] == startpoint:
            if abs(moved - func["setup"][endpoint][0]) > TOLERANCE:
                mismatches.append(endpoint)
        if endpoint not in endpoints or moved < endpoints[endpoint][0]:
            endpoints[endpoint] = (moved, startpoint, "capture")

    # The same path must give the same slack in both modes once moved.
    if mismatches:
        fail(f"{folder}: capture slack moved to {func_period:g} ns differs from func by more than "
             f"{TOLERANCE} ns on the same path at {len(mismatches)} endpoints: {some(mismatches)}")
    return {"endpoints": endpoints, "period": func_period, "scan_period": scan_period}


# GROUP RULES
def read_groups(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rules = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["group", "startpoint", "endpoint", "remedy"]:
        fail(f"{path}: first row must be the column names group, startpoint, endpoint, remedy")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(fields):
            fail(f"{path}:{number}: a rule has four fields: group, startpoint, endpoint, remedy")
        try:
            rules.append((fields[0], re.compile(fields[1]), re.compile(fields[2]), fields[3]))
        except re.error as error:
            fail(f"{path}:{number}: {error}")
        if any(name == fields[0] and remedy != fields[3] for name, _, _, remedy in rules):
            fail(f"{path}:{number}: group {fields[0]} has a second remedy")
    if not rules:
        fail(f"{path} holds no rules")
    return rules


def group_of(rules, endpoint, startpoint):
    for name, start_rule, end_rule, _ in rules:
        if start_rule.search(startpoint) and end_rule.search(endpoint):
            return name
    return None


def parse_runs(pairs, option):
    runs = {}
    for pair in pairs:
        revision, _, folder = pair.partition("=")
        if not revision or not folder:
            fail(f"{option} takes REVISION=FOLDER, not {pair}")
        runs[revision] = load_run(folder)
    return runs


# TABLE TEXT
def signed(value):
    return f"{value:+.2f}"


def worst(entries):
    return min(entries, key=lambda entry: entry[1]) if entries else None


def slack_text(entry, scan_period):
    if entry is None:
        return "-"
    return signed(entry[1]) + (f" at {scan_period:g}" if entry[2] == SCAN_ENABLE else "")


def list_table(title, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--threshold", type=float, required=True)
    parser.add_argument("--old", nargs="+", required=True, metavar="REVISION=FOLDER")
    parser.add_argument("--new", nargs="+", metavar="REVISION=FOLDER")
    parser.add_argument("--groups", required=True)
    parser.add_argument("--out")
    arguments = parser.parse_args()

    rules = read_groups(arguments.groups)
    old = parse_runs(arguments.old, "--old")
    new = parse_runs(arguments.new, "--new") if arguments.new else None
    revisions = list(old)
    if new is not None and sorted(new) != sorted(old):
        fail(f"--new names revisions {' '.join(sorted(new))}, --old names {' '.join(sorted(old))}")
    for runs, option in ((old, "--old"), (new or {}, "--new")):
        if len({(run["period"], run["scan_period"]) for run in runs.values()}) > 1:
            fail(f"the {option} runs differ in their clock periods")

    # WORKLIST
    listed = {name: {revision: [] for revision in revisions} for name, *_ in rules}
    unmatched = []
    for revision in revisions:
        for endpoint, (slack, startpoint, mode) in old[revision]["endpoints"].items():
            if slack >= arguments.threshold:
                continue
            name = group_of(rules, endpoint, startpoint)
            if name is None:
                unmatched.append(f"{revision}:{endpoint} (from {startpoint})")
            else:
                listed[name][revision].append((endpoint, slack, startpoint, mode))
    if unmatched:
        fail(f"{len(unmatched)} endpoints under {signed(arguments.threshold)} ns match no group: "
             f"{some(unmatched, 20)}")

    # 3.0 BY NAME AND BY RULE
    by_rule = {name: {revision: [] for revision in revisions} for name, *_ in rules}
    outside = {revision: [] for revision in revisions}
    if new is not None:
        for revision in revisions:
            for endpoint, (slack, startpoint, mode) in new[revision]["endpoints"].items():
                name = group_of(rules, endpoint, startpoint)
                target = by_rule[name][revision] if name else outside[revision]
                target.append((endpoint, slack, startpoint, mode))

    old_period = old[revisions[0]]["period"]
    scan_period = old[revisions[0]]["scan_period"]
    new_period = new[revisions[0]]["period"] if new else None
    new_scan_period = new[revisions[0]]["scan_period"] if new else None
    pair = " / ".join(revisions)
    header = ["group", f"endpoints, {' + '.join(revisions)} ({pair})", f"2.0 worst at {old_period:g} ns, {pair}",
              "remedy", f"3.0 worst, same endpoints, {pair}", f"3.0 worst, group rules, {pair}"]
    rows = [header]
    names_rows = [["group"] + [f"worst endpoint in 2.0, {revision}" for revision in revisions]]
    remedies = {name: remedy for name, _, _, remedy in rules}
    for name in remedies:
        counts = [len(listed[name][revision]) for revision in revisions]
        old_worst = [worst(listed[name][revision]) for revision in revisions]
        if new is None:
            same = rule = "not run"
        else:
            same_cells = []
            for revision in revisions:
                endpoints = new[revision]["endpoints"]
                names = [entry[0] for entry in listed[name][revision]]
                found = [(endpoint, *endpoints[endpoint]) for endpoint in names if endpoint in endpoints]
                missing = len(names) - len(found)
                same_cells.append(slack_text(worst(found), new_scan_period)
                                  + (f" ({missing} not found)" if missing else ""))
            same = " / ".join(same_cells)
            rule = " / ".join(slack_text(worst(by_rule[name][revision]), new_scan_period) for revision in revisions)
        rows.append([name, f"{sum(counts)} ({' / '.join(map(str, counts))})",
                     " / ".join(slack_text(entry, scan_period) for entry in old_worst), remedies[name], same, rule])
        names_rows.append([name] + [f"``{entry[0]}`` from ``{entry[2]}`` ({entry[3]})" if entry else "-"
                                    for entry in old_worst])

    # OUTPUT
    lines = list_table(f"10 ns worklist: setup at {CORNER}, endpoints under {signed(arguments.threshold)} ns "
                       f"at {old_period:g} ns", rows, [16, 10, 12, 30, 14, 14])
    lines += list_table("Worst endpoint of each group in 2.0", names_rows, [16] + [42] * len(revisions))
    lines.append(f"Slack is in ns at the func period. Capture paths are moved from {scan_period:g} ns to "
                 f"{old_period:g} ns by the period difference, by half of it from the SRAM read data, "
                 f"and port paths also by the change of the port's budget between the modes. Scan enable "
                 f"paths stay at {scan_period:g} ns.")
    lines.append("")
    if new is None:
        lines.append("3.0 was not run.")
    else:
        lines.append(f"The 3.0 columns are at {new_period:g} ns. 'Same endpoints' takes the 2.0 endpoints by "
                     f"name, 'group rules' takes every 3.0 endpoint that the group's rules match.")
        for revision in revisions:
            entry = worst(outside[revision])
            if entry:
                lines.append("")
                lines.append(f"Worst 3.0 endpoint outside the groups, {revision}: {signed(entry[1])} at "
                             f"``{entry[0]}`` from ``{entry[2]}`` ({entry[3]}).")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
