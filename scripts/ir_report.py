import argparse
import json
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

NETS = ("VPWR", "VGND")
MICRONS_PER_PIXEL = 4.0
PANEL_GAP = 12
BAR_HEIGHT = 16

# dark blue, teal, green, yellow, red
COLOURS = numpy.array([(20, 24, 82), (33, 120, 142), (60, 180, 90), (240, 220, 40), (200, 30, 30)], dtype=float)
EMPTY = (70, 70, 70)
FEED = (255, 255, 255)


def fail(message):
    sys.exit(f"ir_report: {message}")


def read_die(path):
    units = die = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            found = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
            if found:
                die = [int(value) for value in found.groups()]
            if units and die:
                break
    if not units or not die:
        fail(f"{path} has no units or no rectangular DIEAREA")
    return [value / units for value in die]


# Each row is an instance terminal of the net, at its location, with its voltage.
def read_voltages(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    names, points = [], []
    with open(path) as handle:
        header = handle.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(f"{path} has an unexpected header: {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split(",")
            try:
                points.append((float(fields[3]), float(fields[4]), float(fields[5])))
            except (IndexError, ValueError):
                fail(f"{path}:{number}: unparsed line")
            names.append(fields[0])
    if not points:
        fail(f"{path} has no rows")
    return names, numpy.array(points)


def colour_of(fraction):
    position = numpy.clip(fraction, 0.0, 1.0) * (len(COLOURS) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(COLOURS) - 1)
    weight = (position - low)[..., None]
    return COLOURS[low] * (1 - weight) + COLOURS[high] * weight


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(numpy.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--sources", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--supply", type=float, required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", required=True)
    arguments = parser.parse_args()

    report_file = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(report_file):
        fail(f"{report_file} is missing")
    with open(report_file) as handle:
        report = json.load(handle)
    if "ir" not in report["checks"]:
        fail(f"{report_file} has no ir check")
    notes = report["checks"]["ir"].get("notes", [])
    if not notes:
        fail(f"{report_file} does not say where its ir check fed the nets")
    fed_at_sources = any("power.sources" in note for note in notes)

    with open(arguments.sources, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net in NETS:
        if not sources.get(net):
            fail(f"{arguments.sources} has no feed points for {net}")

    left, bottom, right, top = read_die(arguments.def_file)
    width = int(round((right - left) / MICRONS_PER_PIXEL))
    height = int(round((top - bottom) / MICRONS_PER_PIXEL))

    # DROP PER NET
    # VPWR drops below the supply and VGND rises above 0.
    drops, worst = {}, {}
    for net in NETS:
        names, points = read_voltages(os.path.join(arguments.run, "ir", f"{net}.voltage.csv"))
        drop = arguments.supply - points[:, 2] if net == "VPWR" else points[:, 2]
        at = int(numpy.argmax(drop))
        drops[net] = (points, drop)
        worst[net] = (drop[at] * 1000, names[at], points[at, 0], points[at, 1], len(names))
    scale = max(value[0] for value in worst.values()) / 1000
    if scale <= 0:
        fail("no drop on either net")

    # PICTURE
    # One panel per net, VPWR above VGND, the die's south edge down, and a
    # colour bar from no drop to the larger worst drop of the two.
    panels = []
    for net in NETS:
        points, drop = drops[net]
        column = numpy.clip(((points[:, 0] - left) / MICRONS_PER_PIXEL).astype(int), 0, width - 1)
        row = numpy.clip(((top - points[:, 1]) / MICRONS_PER_PIXEL).astype(int), 0, height - 1)
        grid = numpy.full((height, width), -1.0)
        numpy.maximum.at(grid, (row, column), drop)

        # Cell rows are 2.72 um high, so a pixel between two rows can hold
        # none. Empty pixels take the worst of their neighbours.
        padded = numpy.pad(grid, 1, constant_values=-1.0)
        around = numpy.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = numpy.where(grid < 0, around, grid)
        panel = colour_of(grid / scale)
        panel[grid < 0] = EMPTY
        if fed_at_sources:
            for _, x, y in sources[net]:
                x_pixel = min(max(int((x - left) / MICRONS_PER_PIXEL), 1), width - 2)
                y_pixel = min(max(int((top - y) / MICRONS_PER_PIXEL), 1), height - 2)
                panel[y_pixel - 1:y_pixel + 2, x_pixel - 1:x_pixel + 2] = FEED
        panels.append(panel)
    gap = numpy.full((PANEL_GAP, width, 3), 255.0)
    bar = colour_of(numpy.tile(numpy.linspace(0, 1, width), (BAR_HEIGHT, 1)))
    write_png(arguments.picture, numpy.concatenate([panels[0], gap, panels[1], gap, bar]))

    # REPORT
    if fed_at_sources:
        feed = "at the feed points of the sources file below"
    else:
        feed = "over the whole length of each met5 strap pin, not at the feed points below"
    lines = [
        f"Static IR drop of {report['name']}, from the sign-off run in {arguments.run}",
        f"supply {arguments.supply:.2f} V; the run's note on the feed: {'; '.join(notes)}",
        f"The run fed the nets {feed}.",
        "",
        f"{'net':<6} {'worst drop':>11} {'of supply':>10}  {'at':<24} {'x, y (um)':>18} {'points':>8}",
    ]
    for net in NETS:
        millivolts, name, x, y, count = worst[net]
        lines.append(f"{net:<6} {millivolts:>8.2f} mV {millivolts / 10 / arguments.supply:>9.3f}%  {name:<24}"
                     f" {x:>8.2f}, {y:>7.2f} {count:>8}")
    lines += [
        "",
        f"Drop map: {os.path.basename(arguments.picture)}, VPWR above VGND, north up, "
        f"{MICRONS_PER_PIXEL:g} um a pixel, each pixel the worst drop of the cells in it.",
        f"Colour runs from dark blue (0) over teal, green and yellow to red ({scale * 1000:.2f} mV),"
        f" as in the bar at the bottom. Grey holds no cell within a pixel."
        + (" White dots are the feed points." if fed_at_sources else ""),
        "",
        f"Chip grid feed points, met5, from {arguments.sources} (x, y in um):",
    ]
    for net in NETS:
        points = sources[net]
        west = sorted(y for _, x, y in points if x < (left + right) / 2)
        east = sorted(y for _, x, y in points if x >= (left + right) / 2)
        lines.append(f"{net}: {len(points)} points, {len(west)} on the west edge (x {min(x for _, x, _ in points):.2f})"
                     f" and {len(east)} on the east edge (x {max(x for _, x, _ in points):.2f}), one at each end"
                     f" of every strap")
        for label, column in (("west", west), ("east", east)):
            for start in range(0, len(column), 10):
                lines.append(f"  {label} y " + " ".join(f"{y:.2f}" for y in column[start:start + 10]))

    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))


main()
