import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf\w+$")
SPARE_PREFIX = "spare_"


def fail(message):
    sys.exit(f"scan_chains: {message}")


def plain(name):
    return name.replace("\\", "").strip()


def read_netlist(path, design):
    with open(path) as handle:
        text = handle.read()
    module = re.search(rf"^module {re.escape(design)}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail(f"{path} has no module {design}")
    body = module.group(1)
    width = re.search(r"^\s*input\s+\[(\d+):0\]\s+scan_in\s*;", body, re.M)
    if not width:
        fail(f"{path} declares no scan_in bus")
    loads = {}
    flops = {}
    passing = {}
    for statement in body.split(";"):
        statement = statement.strip()
        assigned = re.match(r"^assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)$", statement)
        if assigned:
            target, source = plain(assigned.group(1)), plain(assigned.group(2))
            loads.setdefault(source, []).append(("assign", target, None))
            continue
        cell = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not cell or cell.group(1) in ("input", "output", "wire", "inout"):
            continue
        master, instance = cell.group(1), plain(cell.group(2))
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", cell.group(3))}
        if SCAN_FLOP.match(master):
            flops[instance] = pins
            if "SCD" in pins:
                loads.setdefault(pins["SCD"], []).append(("flop", instance, None))
        elif set(pins) in ({"A", "X"}, {"A", "Y"}):
            # Buffers and inverters pass the scan data on. In the kit's names
            # an output Y inverts and an output X does not.
            passing[instance] = (pins.get("X", pins.get("Y")), "Y" in pins)
            loads.setdefault(pins["A"], []).append(("cell", instance, None))
    return int(width.group(1)) + 1, loads, flops, passing


# The next scan element after a net: the one SCD pin or scan_out port that the
# net reaches through buffers and inverters, with the number of inversions.
def next_element(net, loads, passing, outputs):
    found = []
    waiting = [(net, 0)]
    seen = set()
    while waiting:
        net, inversions = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", net, inversions))
        for kind, name, _ in loads.get(net, []):
            if kind == "flop":
                found.append(("flop", name, inversions))
            elif kind == "assign":
                waiting.append((name, inversions))
            elif kind == "cell":
                output, inverts = passing[name]
                waiting.append((output, inversions + inverts))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--expect")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    count, loads, flops, passing = read_netlist(arguments.netlist, arguments.design)
    outputs = {f"scan_out[{index}]" for index in range(count)}
    chains = []
    inverted = []
    for index in range(count):
        order = []
        net = f"scan_in[{index}]"
        while True:
            found = next_element(net, loads, passing, outputs)
            if len(found) != 1:
                fail(f"chain {index} after {order[-1] if order else net} reaches {len(found)} scan elements: "
                     + " ".join(name for _, name, _ in found[:4]))
            kind, name, inversions = found[0]
            if inversions % 2:
                inverted.append(f"{index} {name}")
            if kind == "port":
                if name != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {name}")
                break
            if name in order or any(name in chain for chain in chains):
                fail(f"chain {index} meets {name} twice")
            order.append(name)
            net = flops[name].get("Q")
            if not net:
                fail(f"{name} has no Q")
        chains.append(order)

    unchained = set(flops) - {name for chain in chains for name in chain}
    if unchained:
        fail(f"{len(unchained)} scan flops are on no chain, such as {sorted(unchained)[:3]}")
    if inverted:
        fail(f"{len(inverted)} links of the chains invert the data, such as {inverted[:3]}")

    if arguments.expect:
        with open(arguments.expect) as handle:
            expected = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        listed = [(int(chain), plain(name)) for chain, name in expected]
        traced = [(index, name) for index, chain in enumerate(chains) for name in chain]
        if listed != traced:
            differing = next(at for at, (one, other) in enumerate(zip(listed + [None] * len(traced), traced + [None] * len(listed)))
                             if one != other)
            fail(f"the netlist's chains differ from {arguments.expect} from entry {differing + 1} on")

    # The spare flops are on the chains like the others, and the header counts
    # them per chain.
    spares = [sum(1 for name in chain if name.startswith(SPARE_PREFIX)) for chain in chains]
    lengths = " ".join(str(len(chain)) for chain in chains)
    with open(arguments.out, "w") as handle:
        handle.write(f"# Traced by scripts/scan_chains.py in {arguments.netlist}: chain and flop, from scan_in[i]"
                     f" to scan_out[i], lengths {lengths}\n")
        handle.write(f"# Spare flops ({SPARE_PREFIX}*) per chain: {' '.join(str(count) for count in spares)}\n")
        for index, chain in enumerate(chains):
            for name in chain:
                handle.write(f"{index} {name}\n")
    print(f"scan_chains: {len(chains)} chains of {lengths} flops, {sum(spares)} spare flops among them "
          f"({' '.join(str(count) for count in spares)}), none inverted")


main()
