import argparse
import os
import re
import sys

EDGES = ("west", "east", "north", "south")
SIGNAL_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met5"}


class Unreadable(Exception):
    pass


class Results:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        print(f"{'PASS' if ok else 'FAIL'}  {name:<30} {detail}")


def some(names, count=4):
    names = sorted(names)
    shown = " ".join(names[:count])
    return shown + (f" and {len(names) - count} more" if len(names) > count else "")


def read_text(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# READERS
def read_die(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path} has no rectangular DIEAREA with units")
    scale = int(units.group(1))
    left, bottom, right, top = (int(value) / scale for value in die.groups())
    return right - left, top - bottom


def read_lef(path, design):
    macro = None
    size = None
    pins = {}
    obstructed = set()
    pin = None
    in_obstruction = False
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
        elif keyword == "SIZE" and macro == design:
            if len(words) != 4 or words[2] != "BY":
                raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN" and macro == design:
            pin = {"use": "SIGNAL", "direction": None, "layers": set(), "rects": []}
            pins[words[1]] = pin
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
        elif keyword == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "LAYER":
            layer = words[1]
            if in_obstruction:
                obstructed.add(layer)
            elif pin is not None:
                pin["layers"].add(layer)
        elif keyword == "RECT" and pin is not None and not in_obstruction:
            pin["rects"].append((layer, *(float(value) for value in words[1:5])))
        elif keyword == "END" and len(words) == 2 and pin is not None and words[1] in pins:
            pin = None
        elif keyword == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    if size is None:
        raise Unreadable(f"{path} has no macro {design} with a size")
    return size, pins, obstructed


def read_ports(path, design):
    text = read_text(path)
    module = re.search(rf"^module {re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise Unreadable(f"{path} has no module {design}")
    ports = {}
    for direction, high, low, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", module.group(2), re.M):
        if high:
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    listed = {name.strip() for name in module.group(1).split(",")}
    declared = {name.split("[")[0] for name in ports}
    if listed != declared:
        raise Unreadable(f"{path}: the port list and the declarations of {design} differ in {some(listed ^ declared)}")
    return ports


LIBERTY_LINE = re.compile(
    r"^\s*(?:(?P<group>\w+)\s*\((?P<name>[^)]*)\)\s*\{"
    r"|(?P<close>\})"
    r"|(?P<attribute>\w+)\s*:\s*(?P<value>[^;]*?)\s*;?"
    r"|\w+\s*\(.*\)\s*;?)\s*$")


# Bit pins stand in the cell or in a bus group of the cell.
def is_port_pin(stack, design):
    kinds = [kind for kind, _ in stack]
    return kinds in (["library", "cell", "pin"], ["library", "cell", "bus", "pin"]) and stack[1][1] == design


def read_liberty(path, design):
    pins = {}
    stack = []
    text = read_text(path).replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        match = LIBERTY_LINE.match(line)
        if not match:
            raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
        if match.group("group"):
            stack.append((match.group("group"), match.group("name").strip().strip('"')))
            if is_port_pin(stack, design):
                pins[stack[-1][1]] = {}
        elif match.group("close"):
            if not stack:
                raise Unreadable(f"{path}:{number}: unbalanced braces")
            stack.pop()
        elif match.group("attribute") and is_port_pin(stack, design):
            pins[stack[-1][1]][match.group("attribute")] = match.group("value").strip('"')
    if stack:
        raise Unreadable(f"{path}: unbalanced braces at the end")
    if not pins:
        raise Unreadable(f"{path} has no cell {design} with pins")
    return pins


def read_clock_ports(path):
    ports = re.findall(r"^create_clock .*\[get_ports \{?([^\]\}]+)\}?\]", read_text(path), re.M)
    if not ports:
        raise Unreadable(f"{path} creates no clock on a port")
    return {name for group in ports for name in group.split()}


def read_pins(path):
    rows = {edge: [] for edge in EDGES}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        try:
            edge, name, layer, x, y = words
            rows[edge].append((name, layer, float(x), float(y)))
        except (ValueError, KeyError):
            raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not any(rows.values()):
        raise Unreadable(f"{path} lists no pins")
    return rows


# Every line of a written SDC is a comment or one of these commands.
SDC_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                "set_input_delay", "set_output_delay", "set_driving_cell", "set_load", "set_case_analysis",
                "set_timing_derate", "set_max_transition", "set_input_transition", "set_false_path",
                "set_max_delay", "set_min_delay", "set_multicycle_path", "set_disable_timing",
                "set_clock_groups", "set_max_fanout", "set_max_capacitance", "set_clock_transition",
                "set_clock_latency", "set_load_unit", "set_units"}
MODE_CASES = {"func": {"test_mode": "0", "scan_en": "0"},
              "shift": {"test_mode": "1", "scan_en": "1"},
              "capture": {"test_mode": "1"}}   # scan_en is timed in capture


def read_sdc(path):
    commands = {}
    cases = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] not in SDC_COMMANDS:
            raise Unreadable(f"{path}:{number}: unknown command '{words[0]}'")
        commands[words[0]] = commands.get(words[0], 0) + 1
        case = re.match(r"^set_case_analysis (\S+) \[get_ports \{?([^\]\}]+)\}?\]", line)
        if case:
            cases[case.group(2).strip()] = case.group(1)
    return commands, cases


def read_spef_head(path, design):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path) as handle:
        head = handle.read(1 << 16)
        nets = head.count("*D_NET")
        while nets == 0:
            block = handle.read(1 << 22)
            if not block:
                break
            nets = block.count("*D_NET")
    if not head.startswith("*SPEF") or f'*DESIGN "{design}"' not in head:
        raise Unreadable(f"{path} does not start as a SPEF of {design}")
    return nets > 0


def read_chains(path):
    chains = {}
    seen = set()
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or not words[0].isdigit():
            raise Unreadable(f"{path}:{number}: unparsed line '{line.strip()}'")
        if words[1] in seen:
            raise Unreadable(f"{path}:{number}: {words[1]} is listed twice")
        seen.add(words[1])
        chains[int(words[0])] = chains.get(int(words[0]), 0) + 1
    return chains


def read_png_size(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    with open(path, "rb") as handle:
        head = handle.read(24)
    if head[:8] != b"\x89PNG\r\n\x1a\n" or head[12:16] != b"IHDR":
        raise Unreadable(f"{path} is no PNG")
    return int.from_bytes(head[16:20], "big"), int.from_bytes(head[20:24], "big")


def is_gds(path):
    if not os.path.isfile(path):
        return False
    with open(path, "rb") as handle:
        return handle.read(4) == b"\x00\x06\x00\x02"


# CHECKS
def check_views(results, design, def_file, view_dir, corners, modes):
    def view(suffix):
        return os.path.join(view_dir, design + suffix)

    def present(suffix):
        path = view(suffix)
        ok = os.path.isfile(path) and os.path.getsize(path) > 0
        results.item(f"file {design}{suffix}", ok, path if ok else f"{path} is missing or empty")
        return ok

    label = os.path.basename(os.path.dirname(os.path.abspath(view_dir)))
    print(f"PACKAGE {view_dir}")
    suffixes = [".gds", ".lef", ".v", "_pg.v", ".pins", ".scan", "_timing.rpt", "_worst_paths.rpt",
                "_spares.rpt", "_ir.rpt", "_ir.png", "_liberty_check.rpt"]
    suffixes += [f"_{mode}.sdc" for mode in modes]
    suffixes += [f"_{corner}{kind}" for corner in corners for kind in (".lib", "_early.lib", ".spef")]
    missing = [suffix for suffix in suffixes if not present(suffix)]
    if missing:
        raise Unreadable(f"{label}: {len(missing)} files missing, such as {design}{missing[0]}")

    results.item("gds header", is_gds(view(".gds")), "starts with a GDS header record")

    die = read_die(def_file)
    size, lef_pins, obstructed = read_lef(view(".lef"), design)
    ports = read_ports(view(".v"), design)
    supplied_ports = read_ports(view("_pg.v"), design)

    results.item("lef size", all(abs(a - b) < 0.0005 for a, b in zip(size, die)),
                 f"{size[0]:.3f} x {size[1]:.3f} um, die {die[0]:.3f} x {die[1]:.3f} um")

    signal_pins = {name for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = set(lef_pins) - signal_pins
    results.item("lef pins", signal_pins == set(ports),
                 f"{len(signal_pins)} signal pins, {len(ports)} netlist ports"
                 + (f", differing in {some(signal_pins ^ set(ports))}" if signal_pins != set(ports) else ""))
    results.item("lef supply pins", set(lef_pins) == set(supplied_ports) and len(supply_pins) > 0,
                 f"{some(supply_pins)} against {len(supplied_ports) - len(ports)} supply ports of the netlist with supplies")
    turned = {name for name in signal_pins
              if lef_pins[name]["direction"] != {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[ports[name]]}
    results.item("lef pin directions", not turned,
                 "as in the netlist" + (f", but not {some(turned)}" if turned else ""))

    stray = {name for name in signal_pins if not lef_pins[name]["layers"] <= SIGNAL_LAYERS}
    stray |= {name for name in supply_pins if not lef_pins[name]["layers"] <= SUPPLY_LAYERS}
    results.item("lef pin layers", not stray,
                 "signal pins on met1 to met4, supply pins on met5" + (f", but not {some(stray)}" if stray else ""))
    results.item("lef obstructions", SIGNAL_LAYERS <= obstructed and not obstructed & SUPPLY_LAYERS,
                 f"obstructed {some(obstructed, 8)}")

    # CONSTRAINTS
    for mode in modes:
        commands, cases = read_sdc(view(f"_{mode}.sdc"))
        clocks = read_clock_ports(view(f"_{mode}.sdc"))
        wanted = MODE_CASES.get(mode, {})
        held = {port: cases[port] for port in ("test_mode", "scan_en") if port in cases}
        ok = clocks == {"clk", "scan_clk"} and held == wanted
        results.item(f"sdc {mode}", ok and commands.get("set_input_delay", 0) > 0 and commands.get("set_output_delay", 0) > 0,
                     f"clocks {some(clocks)}, case analysis "
                     + " ".join(f"{port}={value}" for port, value in sorted(cases.items()))
                     + f", {commands.get('set_input_delay', 0)} input and {commands.get('set_output_delay', 0)} output delays")
    model_sdc = os.path.join(view_dir, "work", f"{design}_model.sdc")
    commands, _ = read_sdc(model_sdc)
    results.item("model constraints", commands.get("set_driving_cell", 0) == 0 and commands.get("create_clock", 0) > 0,
                 f"{model_sdc}: {commands.get('set_driving_cell', 0)} driving cells")

    # TIMING VIEWS
    clocks = read_clock_ports(view("_func.sdc"))
    for corner in corners:
        pins = read_liberty(view(f"_{corner}.lib"), design)
        missing = set(supplied_ports) - set(pins)
        extra = set(pins) - set(supplied_ports)
        wrong = {name for name, direction in ports.items()
                 if name in pins and pins[name].get("direction") != direction}
        undirected = {name for name in pins if pins[name].get("direction") not in ("input", "output", "inout")}
        unclocked = {name for name in clocks if pins.get(name, {}).get("clock") != "true"}
        bad = missing | extra | wrong | undirected | unclocked
        detail = f"{len(pins)} pins, clocks {some(clocks)}"
        for text, names in (("missing", missing), ("extra", extra), ("wrong direction", wrong),
                            ("no direction", undirected), ("not marked clock", unclocked)):
            if names:
                detail += f", {text} {some(names)}"
        derated = "on-chip variation" in read_text(view(f"_{corner}.lib"))[:2000]
        results.item(f"liberty {corner}", not bad and derated,
                     detail + ("" if derated else ", written without the derated figures"))
        early_pins = read_liberty(view(f"_{corner}_early.lib"), design)
        early_derated = "early clock-to-output" in read_text(view(f"_{corner}_early.lib"))[:2000]
        results.item(f"liberty {corner} early", set(early_pins) == set(pins) and early_derated,
                     f"{len(early_pins)} pins" + ("" if set(early_pins) == set(pins) else ", unlike the main view")
                     + ("" if early_derated else ", without the early clock-to-output"))
        results.item(f"spef {corner}", read_spef_head(view(f"_{corner}.spef"), design), "header and nets")

    # The pin-order file must list the abstract's signal pins at their centres.
    rows = read_pins(view(".pins"))
    listed = {name: (edge, layer, x, y) for edge in EDGES for name, layer, x, y in rows[edge]}
    off = set(listed) ^ signal_pins
    for name in set(listed) & signal_pins:
        rects = lef_pins[name]["rects"]
        if len(rects) != 1:
            off.add(name)
            continue
        layer, left, bottom, right, top = rects[0]
        _, listed_layer, x, y = listed[name]
        if listed_layer != layer or abs(x - (left + right) / 2) > 0.0005 or abs(y - (bottom + top) / 2) > 0.0005:
            off.add(name)
    results.item("pin order against lef", not off,
                 f"{len(listed)} pins" + (f", differing in {some(off)}" if off else ""))

    # SCAN
    chains = read_chains(view(".scan"))
    scan_ins = {name for name in ports if name.startswith("scan_in[")}
    lengths = sorted(chains.values())
    even = bool(lengths) and lengths[-1] <= 1.05 * lengths[0]
    results.item("scan chains", len(chains) == len(scan_ins) and set(chains) == set(range(len(scan_ins))) and even,
                 f"{len(chains)} chains for {len(scan_ins)} scan inputs, lengths "
                 + " ".join(str(chains[index]) for index in sorted(chains)))

    # REPORTS
    timing = read_text(view("_timing.rpt"))
    rows_found = [(mode, corner) for mode in modes for corner in corners
                  if re.search(rf"^{mode}\s+{corner}\s+[-+]\d", timing, re.M)]
    results.item("timing summary", len(rows_found) == len(modes) * len(corners),
                 f"{len(rows_found)} of {len(modes) * len(corners)} mode and corner rows")
    paths = read_text(view("_worst_paths.rpt"))
    results.item("worst paths", all(mode in paths for mode in modes), f"{len(paths.splitlines())} lines, every mode named")
    spares = read_text(view("_spares.rpt"))
    verdict = re.search(r"^SPARE REPORT (PASS|FAIL) (\d+) spares", spares, re.M)
    results.item("spare report", verdict is not None and verdict.group(1) == "PASS" and int(verdict.group(2)) > 0,
                 verdict.group(0) if verdict else "no verdict line")
    ir = read_text(view("_ir.rpt"))
    drops = re.findall(r"^(VPWR|VGND)\s+([0-9.]+) mV", ir, re.M)
    width, height = read_png_size(view("_ir.png"))
    results.item("ir report", {net for net, _ in drops} == {"VPWR", "VGND"} and width > 100 and height > 100,
                 ", ".join(f"{net} {value} mV" for net, value in drops) + f", drop map {width} x {height}")
    check = read_text(view("_liberty_check.rpt"))
    results.item("liberty against sign-off", re.search(r"^0 defects$", check, re.M) is not None,
                 (re.findall(r"^\d+ defects", check, re.M) or ["no defect count"])[0])
    return lef_pins


def check_revisions(results, first, second, lef_first, lef_second):
    rows = [read_pins(path) for path in (first, second)]
    for edge in ("west", "east", "south"):
        same = rows[0][edge] == rows[1][edge]
        moved = {name for name, *_ in set(rows[0][edge]) ^ set(rows[1][edge])}
        results.item(f"revisions {edge} pins", same and len(rows[0][edge]) > 0,
                     f"{len(rows[0][edge])} and {len(rows[1][edge])} pins"
                     + (f", moved or reordered {some(moved)}" if not same else " at equal positions"))
    orders = [[(name, layer) for name, layer, _, _ in row["north"]] for row in rows]
    results.item("revisions north order", orders[0] == orders[1] and len(orders[0]) > 0,
                 " ".join(name for name, _ in orders[0]) + ("" if orders[0] == orders[1] else
                 " against " + " ".join(name for name, _ in orders[1])))
    names = set(lef_first) ^ set(lef_second)
    results.item("revisions pin set", not names and len(lef_first) > 0,
                 f"{len(lef_first)} and {len(lef_second)} pins" + (f", differing in {some(names)}" if names else ""))
    common = set(lef_first) & set(lef_second)
    turned = {name for name in common if lef_first[name]["direction"] != lef_second[name]["direction"]
              or lef_first[name]["use"] != lef_second[name]["use"]}
    results.item("revisions pin directions", not turned,
                 f"{len(common)} pins" + (f", differing in {some(turned)}" if turned else " alike"))
    relayered = {name for name in common if lef_first[name]["layers"] != lef_second[name]["layers"]}
    results.item("revisions pin layers", not relayered,
                 f"{len(common)} pins" + (f", differing in {some(relayered)}" if relayered else " alike"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_files", action="append", required=True)
    parser.add_argument("--views", action="append", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--modes", required=True)
    arguments = parser.parse_args()
    if len(arguments.def_files) != len(arguments.views) or len(arguments.views) > 2:
        parser.error("give one or two pairs of --def and --views")

    results = Results()
    lefs = []
    for def_file, view_dir in zip(arguments.def_files, arguments.views):
        try:
            lefs.append(check_views(results, arguments.design, def_file, view_dir,
                                    arguments.corners.split(), arguments.modes.split()))
        except Unreadable as error:
            results.item("views", False, str(error))
            lefs.append(None)
    if len(arguments.views) == 2:
        print("BOTH REVISIONS")
        try:
            if None in lefs:
                raise Unreadable("a package could not be read")
            check_revisions(results, *(os.path.join(view_dir, arguments.design + ".pins") for view_dir in arguments.views),
                            *lefs)
        except Unreadable as error:
            results.item("revisions", False, str(error))
    print(f"check_views: {results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed else 0)


main()
