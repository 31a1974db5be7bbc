import argparse
import fnmatch
import json
import os
import re
import sys

# A Liberty figure may be smaller than sign-off's by this much before it
# counts as kinder, which is the rounding of the two files.
TOLERANCE_NS = 0.001
CLASSES = [
    ("west inputs", "pt_*", "input"),
    ("reset", "rst_n", "input"),
    ("scan inputs", "scan_*", "input"),
    ("test mode", "test_mode", "input"),
    ("east outputs", "map_*", "output"),
    ("north outputs", "stat_*", "output"),
    ("scan outputs", "scan_out*", "output"),
]


def fail(message):
    sys.exit(f"compare_liberty: {message}")


# LIBERTY
class Group:
    def __init__(self, kind, name):
        self.kind, self.name, self.attributes, self.children = kind, name, {}, []


def read_liberty(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    stack = [Group("file", "")]
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        opened = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{$", line)
        simple = re.match(r"^(\w+)\s*:\s*(.*?)\s*;?$", line)
        complex_ = re.match(r"^(\w+)\s*\((.*)\)\s*;?$", line)
        if opened:
            group = Group(opened.group(1), opened.group(2).strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif line == "}":
            if len(stack) == 1:
                fail(f"{path}:{number}: unbalanced braces")
            stack.pop()
        elif simple:
            stack[-1].attributes[simple.group(1)] = simple.group(2).strip('"')
        elif complex_:
            stack[-1].attributes[complex_.group(1)] = complex_.group(2).replace('"', "").replace(" ", "")
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    if len(stack) != 1:
        fail(f"{path}: unbalanced braces at the end")
    return stack[0]


def numbers(text):
    return [float(value) for value in text.split(",") if value]


def table_at(group, load):
    if "index_1" not in group.attributes:
        return numbers(group.attributes["values"])[0]
    indices, values = numbers(group.attributes["index_1"]), numbers(group.attributes["values"])
    at = 0
    while at < len(indices) - 2 and load > indices[at + 1]:
        at += 1
    x0, x1, y0, y1 = indices[at], indices[at + 1], values[at], values[at + 1]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


# Port figures of the model: setup and hold per data edge, the clock-to-output
# tables per output edge, and the clock tree's arrivals.
def model_figures(path, design):
    library = read_liberty(path)
    if len(library.children) != 1 or library.children[0].kind != "library":
        fail(f"{path} holds no single library")
    cells = [child for child in library.children[0].children if child.kind == "cell" and child.name == design]
    if len(cells) != 1:
        fail(f"{path} has no cell {design}")
    pins = []
    for child in cells[0].children:
        if child.kind == "pin":
            pins.append(child)
        elif child.kind == "bus":
            pins += [grand for grand in child.children if grand.kind == "pin"]
    figures = {}
    for pin in pins:
        for timing in (child for child in pin.children if child.kind == "timing"):
            kind = timing.attributes.get("timing_type")
            for table in timing.children:
                edge = table.kind.split("_")[1] if table.kind.startswith("cell_") else table.kind.split("_")[0]
                if kind in ("setup_rising", "hold_rising") and table.kind.endswith("_constraint"):
                    figures[(pin.name, kind.split("_")[0], edge)] = table
                elif kind == "rising_edge" and table.kind.startswith("cell_"):
                    figures[(pin.name, "output", edge)] = table
                elif kind in ("min_clock_tree_path", "max_clock_tree_path") and table.kind.startswith("cell_"):
                    figures[(pin.name, kind.split("_")[0] + "_tree", edge)] = table
    return {pin.name: pin.attributes.get("direction") for pin in pins}, figures


# SIGN-OFF
def signoff_figures(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    figures, loads, sinks = {}, {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] in ("setup", "hold", "output_late", "output_early"):
                    figures[(fields[1], fields[0], fields[2])] = (float(fields[3]), fields[4])
                elif fields[0] == "load":
                    loads[fields[1]] = float(fields[2])
                elif fields[0] == "sink":
                    sinks.append([float(value) for value in fields[2:6]])
                else:
                    fail(f"{path}:{number}: unparsed line")
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line")
    if not sinks or not figures:
        fail(f"{path} holds no ports or no clock sinks")
    return figures, loads, sinks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(os.path.join(arguments.run, "report.json")) as handle:
        run_figures = json.load(handle)["figures"]

    lines = [
        f"Liberty of {arguments.views} against the sign-off run in {arguments.run}",
        "",
        "Sign-off side: an sta session per corner on the run's layout/final.odb and",
        "parasitics/CORNER.spef, the kit's libraries and the functional constraints",
        "as sign-off reads them (propagated clocks, on-chip variation, derates). The",
        "driving cells give way to the slews they give at each input, so that their",
        "own delay stays out. Port delays and uncertainty are set to 0 against the",
        "clock's edge at the clk pin, so each check gives the port's figure:",
        "  setup  = data arrival (late) at the register + setup time - clock latency (early)",
        "  hold   = clock latency (late) + hold time - data arrival (early)",
        "  output = arrival at the port from the clk pin, late and early, at the constrained load",
        "  tree   = clock arrival at every register clock pin, latest (late) and earliest (early)",
        "Each figure is the worst path of the port and edge. Liberty side: the arc of the",
        "same port and edge, an output table read at the same load. A row gives the worst",
        "figure of its ports on each side (the largest, or for output_early the smallest)",
        "and the port and edge with the least margin, Liberty minus sign-off.",
        "The early clock-to-output is read from the early view (NAME_CORNER_early.lib),",
        "every other figure from the main view, and the two views must agree on all",
        "figures but the clock-to-output.",
        f"A Liberty figure kinder than sign-off's by more than {TOLERANCE_NS * 1000:.0f} ps is a defect: a smaller",
        "setup or hold requirement or late clock-to-output, or a larger early clock-to-output.",
        "",
    ]
    defects = []
    for corner in arguments.corners.split():
        directions, model = model_figures(os.path.join(arguments.views, f"{arguments.design}_{corner}.lib"),
                                          arguments.design)
        early_directions, early_model = model_figures(
            os.path.join(arguments.views, f"{arguments.design}_{corner}_early.lib"), arguments.design)
        if early_directions != directions:
            fail(f"{corner}: the early view's pins differ from the main view's")
        for key in model:
            if key[1] != "output" and key in early_model \
                    and numbers(model[key].attributes["values"]) != numbers(early_model[key].attributes["values"]):
                defects.append(f"{corner} {key[0]} {key[1]} {key[2]}: the early view differs from the main view")
        signoff, loads, sinks = signoff_figures(os.path.join(arguments.work, f"signoff_{corner}_ports.tsv"))

        # Arcs must exist on both sides alike.
        model_keys = {key for key in model if key[1] in ("setup", "hold", "output")}
        signoff_keys = {(port, "output" if kind.startswith("output") else kind, edge)
                        for port, kind, edge in signoff}
        for port, kind, edge in sorted(model_keys ^ signoff_keys):
            side = "Liberty" if (port, kind, edge) in model_keys else "sign-off"
            defects.append(f"{corner} {port} {kind} {edge}: only {side} has this arc")

        lines += [f"CORNER {corner}", "",
                  f"  {'ports':<14} {'check':<13} {'Liberty':>9} {'sign-off':>9} {'margin':>8}  {'least margin':<18} verdict"]
        for label, pattern, direction in CLASSES:
            ports = sorted(name for name, kind in directions.items()
                           if kind == direction and fnmatch.fnmatch(name, pattern)
                           and not (pattern == "scan_*" and name.startswith("scan_out")))
            if not ports:
                fail(f"{corner}: no {direction} matches {pattern}")
            checks = ("setup", "hold") if direction == "input" else ("output_late", "output_early")
            for check in checks:
                rows = []
                for port in ports:
                    for edge in ("rise", "fall"):
                        if (port, check, edge) not in signoff:
                            continue
                        measured = signoff[(port, check, edge)][0]
                        key = (port, "output" if check.startswith("output") else check, edge)
                        view = early_model if check == "output_early" else model
                        if key not in view:
                            continue
                        figure = table_at(view[key], loads.get(port, 0.0))
                        rows.append((figure - measured, figure, measured, port, edge))
                if not rows:
                    lines.append(f"  {label:<14} {check:<13} {'-':>9} {'-':>9} {'-':>8}  {'no arc on either side':<18}")
                    continue

                # The class's worst figure on each side: the largest requirement
                # or clock-to-output, and for hold at the top the smallest one.
                pick = min if check == "output_early" else max
                worst_model = pick(row[1] for row in rows)
                worst_signoff = pick(row[2] for row in rows)
                if check == "output_early":
                    margin, _, _, port, edge = max(rows)
                    kinder = [row for row in rows if row[0] > TOLERANCE_NS]
                else:
                    margin, _, _, port, edge = min(rows)
                    kinder = [row for row in rows if row[0] < -TOLERANCE_NS]
                verdict = f"KINDER on {len(kinder)} of {len(rows)}" if kinder else f"ok, {len(rows)} arcs"
                for row in kinder:
                    defects.append(f"{corner} {row[3]} {check} {row[4]}: Liberty {row[1]:.3f} ns,"
                                   f" sign-off {row[2]:.3f} ns")
                lines.append(f"  {label:<14} {check:<13} {worst_model:>9.3f} {worst_signoff:>9.3f} {margin:>+8.3f}"
                             f"  {port + ' ' + edge:<18} {verdict}")

        # Clock tree: the Liberty's latest and earliest arrival against the registers'.
        for edge, late, early in (("rise", 0, 1), ("fall", 2, 3)):
            latest = max(sink[late] for sink in sinks)
            earliest = min(sink[early] for sink in sinks)
            tree_max = table_at(model[("clk", "max_tree", edge)], 0.0)
            tree_min = table_at(model[("clk", "min_tree", edge)], 0.0)
            for check, figure, measured, kinder in (
                    ("latest", tree_max, latest, tree_max < latest - TOLERANCE_NS),
                    ("earliest", tree_min, earliest, tree_min > earliest + TOLERANCE_NS)):
                lines.append(f"  {'clock clk':<14} {check + ' ' + edge:<13} {figure:>9.3f} {measured:>9.3f}"
                             f" {figure - measured:>+8.3f}  {'clock tree path':<18} {'KINDER' if kinder else 'ok'}")
                if kinder:
                    defects.append(f"{corner} clk {check} {edge} arrival: Liberty {figure:.3f} ns,"
                                   f" sign-off {measured:.3f} ns")
        late_mean = sum(sink[0] for sink in sinks) / len(sinks)
        early_mean = sum(sink[1] for sink in sinks) / len(sinks)
        figure_key = f"clock_arrival_clk_func_{corner}_ns"
        if figure_key not in run_figures:
            fail(f"the run has no figure {figure_key}")
        lines += [f"  insertion delay from the clk pin, mean of {len(sinks)} clock pins: late {late_mean:.3f} ns,"
                  f" early {early_mean:.3f} ns",
                  f"  the run's {figure_key}: {run_figures[figure_key]:.3f} ns, which counts the clock's driving cell", ""]

    lines.append(f"{len(defects)} defects" + (":" if defects else ""))
    lines += [f"  {defect}" for defect in defects]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if defects else 0)


main()
