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
            pin = {"use": "SIGNAL", "layers": set(), "rects": []}
            pins[words[1]] = pin
        elif keyword == "USE" and pin is not None:
            pin["use"] = words[1]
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


# CHECKS
def check_views(results, design, def_file, view_dir, corners):
    def view(suffix):
        return os.path.join(view_dir, design + suffix)

    for suffix in [".gds", ".sdc"] + [f"_{corner}.spef" for corner in corners]:
        path = view(suffix)
        results.item(f"file {design}{suffix}", os.path.isfile(path) and os.path.getsize(path) > 0,
                     path if os.path.isfile(path) else f"{path} is missing")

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

    stray = {name for name in signal_pins if not lef_pins[name]["layers"] <= SIGNAL_LAYERS}
    stray |= {name for name in supply_pins if not lef_pins[name]["layers"] <= SUPPLY_LAYERS}
    results.item("lef pin layers", not stray,
                 "signal pins on met1 to met4, supply pins on met5" + (f", but not {some(stray)}" if stray else ""))
    results.item("lef obstructions", SIGNAL_LAYERS <= obstructed and not obstructed & SUPPLY_LAYERS,
                 f"obstructed {some(obstructed, 8)}")

    clocks = read_clock_ports(view(".sdc"))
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
        for label, names in (("missing", missing), ("extra", extra), ("wrong direction", wrong),
                             ("no direction", undirected), ("not marked clock", unclocked)):
            if names:
                detail += f", {label} {some(names)}"
        results.item(f"liberty {corner}", not bad, detail)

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


def check_revisions(results, first, second):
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--revisions", nargs=2, metavar="PINS")
    arguments = parser.parse_args()

    results = Results()
    try:
        check_views(results, arguments.design, arguments.def_file, arguments.views, arguments.corners.split())
    except Unreadable as error:
        results.item("views", False, str(error))
    if arguments.revisions:
        try:
            check_revisions(results, *arguments.revisions)
        except Unreadable as error:
            results.item("revisions", False, str(error))
    print(f"check_views: {results.passed} passed, {results.failed} failed")
    sys.exit(1 if results.failed else 0)


main()
