"""Trace the scan chains of a flat layout netlist from each scan output back to its scan input."""

import argparse
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*$", re.S)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    cells = {}
    drivers = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire)\b", statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            drivers[net_name(assign.group(1))] = ("assign", net_name(assign.group(2)))
            continue
        match = STATEMENT.match(statement)
        if match is None:
            sys.exit(f"{path}: cannot read '{statement[:80]}'")
        master, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections) if net.strip()}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                if net in drivers:
                    sys.exit(f"{path}: net {net} has several drivers")
                drivers[net] = (name, pin)
    return cells, drivers


def is_buffer(master):
    return re.match(r"(BUF|HB)", master) is not None


def is_inverter(master):
    return re.match(r"(INV|CKINV)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDFH")


def clock_port(cells, drivers, flop):
    net = cells[flop][1]["CLK"]
    for _ in range(256):
        if net not in drivers:
            return net
        source = drivers[net]
        if source[0] == "assign":
            net = source[1]
            continue
        master, pins = cells[source[0]]
        if master.startswith("ICG"):
            net = pins["CLK"]
        elif is_buffer(master) or is_inverter(master):
            net = pins["A"]
        else:
            return None
    return None


def trace(cells, drivers, index):
    port_in = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while net != port_in:
        if net in seen:
            sys.exit(f"chain {index}: loop at net {net}")
        seen.add(net)
        if net not in drivers:
            sys.exit(f"chain {index}: net {net} has no driver and is not {port_in}")
        source = drivers[net]
        if source[0] == "assign":
            net = source[1]
            continue
        name, pin = source
        master, pins = cells[name]
        if is_buffer(master) and pin == "Y":
            net = pins["A"]
        elif is_inverter(master) and pin == "Y":
            inversions += 1
            net = pins["A"]
        elif is_scan_flop(master) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        else:
            sys.exit(f"chain {index}: net {net} comes from {master} {name}/{pin}, which is not on a scan path")
    flops.reverse()
    return flops, inversions % 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports, numbered in this order in the chain table")
    parser.add_argument("--out", required=True)
    parser.add_argument("--spare-prefix", help="scan flops named with this prefix are spares, on no chain")
    args = parser.parse_args()

    cells, drivers = read_netlist(args.netlist)
    scan_flops = {name for name, (master, _) in cells.items() if is_scan_flop(master)}
    chained = set()
    lines = []
    for index in range(args.chains):
        flops, inverted = trace(cells, drivers, index)
        if not flops:
            sys.exit(f"chain {index} holds no flop")
        clocks = {clock_port(cells, drivers, flop) for flop in flops}
        if len(clocks) != 1 or None in clocks or not clocks <= set(args.clocks):
            sys.exit(f"chain {index} is clocked from {sorted(str(clock) for clock in clocks)}")
        twice = chained.intersection(flops)
        if twice:
            sys.exit(f"chain {index} shares {len(twice)} flops with an earlier chain, such as {sorted(twice)[0]}")
        chained.update(flops)
        clock = clocks.pop()
        lines.append(f"{index} {args.clocks.index(clock)} {len(flops)} {inverted}")
        print(f"chain {index}: {len(flops)} flops on {clock}, {'inverting' if inverted else 'not inverting'}")

    left = scan_flops - chained
    if args.spare_prefix is not None:
        spares = {name for name in scan_flops if name.startswith(args.spare_prefix)}
        if not spares:
            sys.exit(f"no scan flop is named {args.spare_prefix}*")
        if spares & chained:
            sys.exit(f"{len(spares & chained)} spare flops are on a chain, such as {sorted(spares & chained)[0]}")
        print(f"{len(spares)} spare flops named {args.spare_prefix}* on no chain")
        left -= spares
    if left:
        sys.exit(f"{len(left)} scan flops are on no chain, such as {sorted(left)[0]}")
    print(f"{len(chained)} scan flops in {args.chains} chains")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
