#!/usr/bin/env python3

import argparse
import re
import sys

CONSTANT = re.compile(r"^\d*'[bh][01]$")


def netlist_cells(path):
    cells = {}
    drivers = {}
    statement = ""
    with open(path) as handle:
        for line in handle:
            statement += line
            if ";" not in line:
                continue
            head = re.match(r"\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*;", statement, re.S)
            statement = ""
            if not head:
                continue
            name = head.group(2).lstrip("\\")
            pins = dict(re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", head.group(3)))
            found = cells.setdefault(name, {"cell": head.group(1), "pins": pins, "count": 0})
            found["count"] += 1
            if head.group(1).endswith("conb_1"):
                for pin in ("HI", "LO"):
                    if pins.get(pin):
                        drivers[pins[pin]] = name
    return cells, drivers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist")
    parser.add_argument("--reset", nargs="*", default=[])
    parser.add_argument("--reset-now", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("gates", nargs="+")
    args = parser.parse_args()

    clocks = []
    problems = []
    if args.netlist:
        cells, drivers = netlist_cells(args.netlist)
    for name in args.gates:
        cell = name + ".u_cell"
        if args.netlist is None:
            clocks.append(f"dut.{cell}.GCLK")
            continue
        found = cells.get(cell)
        if found is None:
            problems.append(f"{cell} is not in the netlist")
            continue
        if found["count"] != 1 or "dlclkp" not in found["cell"]:
            problems.append(f"{cell} is {found['count']} instances of {found['cell']}")
            continue
        enable = found["pins"].get("GATE", "")
        if not enable or CONSTANT.match(enable) or enable in drivers:
            problems.append(f"{cell} has a constant enable ({enable or 'open'})")
            continue
        clocks.append(f"dut.\\{cell} .GCLK")

    if problems:
        for text in problems:
            print(f"GATE CHECK FAIL {text}")
        sys.exit(1)

    mask = "".join("1" if name in args.reset else "0" for name in reversed(args.gates))
    with open(args.out, "w") as handle:
        handle.write(f"`define POWER_GATE_COUNT {len(args.gates)}\n")
        handle.write("`define POWER_GATE_CLOCKS {" + ", ".join(reversed(clocks)) + "}\n")
        handle.write(f"`define POWER_GATE_RESET {len(args.gates)}'b{mask}\n")
        if args.reset_now:
            mask = "".join("1" if name in args.reset_now else "0" for name in reversed(args.gates))
            handle.write(f"`define POWER_GATE_RESET_NOW {len(args.gates)}'b{mask}\n")
        names = ", ".join(f'"{name}"' for name in args.gates)
        handle.write("`define POWER_GATE_NAMES '{" + names + "}\n")
    text = f"power gate probes: {len(args.gates)} gates, {len(args.reset)} with a reset term"
    if args.reset_now:
        text += f", {len(args.reset_now)} with rst_n in the enable"
    print(text)


if __name__ == "__main__":
    main()
