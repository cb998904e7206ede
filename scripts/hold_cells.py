#!/usr/bin/env python3
"""Count the hold cells of a layout by the kind of end that they delay."""

import argparse
import re
import sys
from collections import Counter

REPEATER = re.compile(r"^(BUF|HB|INV)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"} | {f"rd_out[{i}]" for i in range(256)}


def read_def(path):
    text = open(path).read()
    if "\nCOMPONENTS" not in text or "\nNETS" not in text:
        sys.exit(f"{path}: no COMPONENTS or NETS section")
    components = dict(re.findall(r"^\s+- (\S+) (\S+)", text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")], re.M))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    loads = {}
    inputs = {}
    for body in nets.split(";"):
        pins = re.findall(r"\( (\S+) (\S+) \)", body.split("\n  + ")[0].split(" + ")[0])
        for inst, pin in pins:
            if pin == "Y" and REPEATER.match(components.get(inst, "")):
                loads[inst] = [(i, p) for i, p in pins if (i, p) != (inst, pin)]
            if pin == "A" and REPEATER.match(components.get(inst, "")):
                inputs[inst] = pins
    return components, loads, inputs


def start_kind(components, inputs, name):
    """Where the delayed signal comes from, back through repeaters."""
    current = name
    for _ in range(1000):
        drivers = [(i, p) for i, p in inputs[current] if i == "PIN" or p in OUTPUTS]
        if not drivers:
            return "unknown"
        inst, pin = drivers[0]
        if inst == "PIN":
            return "port"
        master = components.get(inst, "")
        if master.startswith("fakeram"):
            return "sram"
        if REPEATER.match(master) and inst in inputs:
            current = inst
            continue
        return "register or logic"
    return "unknown"


def end_kind(components, inst, pin):
    if inst == "PIN":
        return "port"
    master = components.get(inst, "")
    if master.startswith("fakeram"):
        return "sram_input"
    if pin == "SI":
        return "scan_shift"
    return "functional"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--prefix", default="hold", help="name prefix of the hold cells")
    args = parser.parse_args()
    components, loads, inputs = read_def(args.def_file)
    holds = [name for name in components if name.startswith(args.prefix)]
    if not holds:
        sys.exit(f"{args.def_file}: no cell named {args.prefix}*")

    counts = Counter()
    masters = Counter()
    for name in holds:
        masters[components[name]] += 1
        kinds = set()
        queue = [name]
        seen = set()
        while queue:
            current = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current not in loads:
                sys.exit(f"{current} ({components.get(current)}) drives no net that was read")
            for inst, pin in loads[current]:
                if inst != "PIN" and REPEATER.match(components.get(inst, "")) and pin == "A":
                    queue.append(inst)
                else:
                    kinds.add(end_kind(components, inst, pin))
        source = start_kind(components, inputs, name)
        kind = "+".join(sorted(kinds)) or "none"
        counts[f"{source} to {kind}"] += 1

    print(f"{len(holds)} hold cells")
    for kind, count in counts.most_common():
        print(f"  {kind:24s} {count:6d}")
    for master, count in masters.most_common():
        print(f"  {master:24s} {count:6d}")


if __name__ == "__main__":
    main()
