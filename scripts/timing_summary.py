import argparse
import json
import os
import sys


def fail(message):
    sys.exit(f"timing_summary: {message}")


def figure(figures, key):
    if key not in figures:
        fail(f"report.json has no figure {key}")
    return figures[key]


# Total negative slack and endpoint counts from the run's own list of timed
# endpoints, one slack line for each.
def endpoint_slacks(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slacks = {"max": [], "min": []}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                try:
                    slacks[fields[1]].append(float(fields[4]))
                except (IndexError, KeyError, ValueError):
                    fail(f"{path}:{number}: unparsed slack line")
            elif fields[0] == "end":
                ended = True
    if not ended:
        fail(f"{path} stops before its end line")
    if not slacks["max"] or not slacks["min"]:
        fail(f"{path} lists no setup or no hold endpoint")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    report_file = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(report_file):
        fail(f"{report_file} is missing")
    with open(report_file) as handle:
        report = json.load(handle)
    figures = report["figures"]
    layout = [f"{name} {digest[:12]}" for name, digest in report.get("inputs", {}).items()
              if name.endswith("final.def")]

    lines = [
        f"Timing of {report['name']}, from the sign-off run in {arguments.run}",
        f"verdict {report['verdict']}, layout {', '.join(layout) or 'not recorded'}",
        "",
        "Slack in ns. WNS is the run's figure. TNS and the endpoint counts come",
        "from its list of endpoints in timing/MODE/CORNER/sta.tsv, in which the",
        "setup and hold columns include the checks at the output ports.",
        "",
        f"{'mode':<8} {'corner':<13} {'setup WNS':>10} {'setup TNS':>10} {'failing':>8} {'ends':>6}"
        f" {'hold WNS':>9} {'hold TNS':>9} {'failing':>8} {'ends':>6}",
    ]
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            setup = figure(figures, f"setup_slack_{mode}_{corner}_ns")
            hold = figure(figures, f"hold_slack_{mode}_{corner}_ns")
            slacks = endpoint_slacks(os.path.join(arguments.run, "timing", mode, corner, "sta.tsv"))
            counts = {side: (sum(min(0.0, value) for value in values), sum(value < 0 for value in values), len(values))
                      for side, values in slacks.items()}
            lines.append(
                f"{mode:<8} {corner:<13} {setup:>+10.3f} {counts['max'][0]:>10.3f} {counts['max'][1]:>8} {counts['max'][2]:>6}"
                f" {hold:>+9.3f} {counts['min'][0]:>9.3f} {counts['min'][1]:>8} {counts['min'][2]:>6}")

    lines += ["", "Clock arrival at the registers, mean, in ns (the run's figures):", ""]
    for mode in arguments.modes.split():
        clock = "clk" if mode == "func" else "scan_clk"
        arrivals = [f"{corner} {figure(figures, f'clock_arrival_{clock}_{mode}_{corner}_ns'):.3f}"
                    for corner in arguments.corners.split()]
        lines.append(f"{mode:<8} {clock:<9} " + ", ".join(arrivals))
    lines += ["", f"clock skew {figure(figures, 'clock_skew_ns'):.3f} ns, port skew {figure(figures, 'port_skew_ns'):.3f} ns"]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
