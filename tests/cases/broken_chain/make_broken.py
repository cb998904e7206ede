#!/usr/bin/env python3
"""Copy a layout DEF with one scan link broken: an SI cut off, two SIs swapped, or one SI moved behind an inverter."""

import argparse
import os
import re
import sys

REPOSITORY = os.path.realpath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
SCAN_INPUT = re.compile(r"\( (\S+) SI \)")
NET = re.compile(r"^ *- (\S+) ([^;]*);", re.M)


def connections(statement):
    return re.findall(r"\( (\S+) (\S+) \)", statement.split(" + ")[0])


def cut(nets, flop):
    found = [match for match in SCAN_INPUT.finditer(nets) if flop in (None, match.group(1))]
    if not found:
        sys.exit("no SI connection to cut")
    first = found[0]
    return nets[:first.start()] + nets[first.end():], f"cut {first.group(1)}/SI off its net"


def swap(nets, flop):
    found = list(SCAN_INPUT.finditer(nets))
    first = [match for match in found if flop in (None, match.group(1))]
    if not first or len(found) < 2:
        sys.exit("fewer than two SI connections to swap")
    # The partner is the last SI in the section, far from the first in the
    # stitch order, so the two chains cross.
    first = first[0]
    second = found[-1] if found[-1].start() != first.start() else found[0]
    low, high = sorted([first, second], key=lambda match: match.start())
    nets = (nets[:low.start()] + f"( {high.group(1)} SI )" + nets[low.end():high.start()]
            + f"( {low.group(1)} SI )" + nets[high.end():])
    return nets, f"swapped the SI connections of {first.group(1)} and {second.group(1)}"


def invert(nets, flop, masters):
    # An SI whose net also feeds an inverter moves to that inverter's output,
    # so the chain stays whole and only the link's polarity changes.
    statements = list(NET.finditer(nets))
    for statement in statements:
        pins = connections(statement.group(0))
        flops = [comp for comp, pin in pins if pin == "SI" and flop in (None, comp)]
        inverters = [comp for comp, pin in pins if pin == "A" and masters.get(comp, "").startswith("INV")]
        if flops and inverters:
            break
    else:
        sys.exit("no SI net that also feeds an inverter")
    moved, inverter = flops[0], inverters[0]
    target = [other for other in statements if (inverter, "Y") in connections(other.group(0))]
    if not target:
        sys.exit(f"{inverter}/Y is on no net")
    source_text = f"( {moved} SI )"
    source_at = statement.start() + statement.group(0).index(source_text)
    target_at = target[0].start() + target[0].group(0).index(f"( {inverter} Y )") + len(f"( {inverter} Y )")
    edits = sorted([(source_at, source_at + len(source_text), ""), (target_at, target_at, f" {source_text}")], reverse=True)
    for begin, end, text in edits:
        nets = nets[:begin] + text + nets[end:]
    return nets, f"moved {moved}/SI from net {statement.group(1)} to the output of inverter {inverter}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="a DEF with stitched chains")
    parser.add_argument("out", help="the broken copy, in a build folder")
    parser.add_argument("--mode", choices=("cut", "swap", "invert"), default="cut")
    parser.add_argument("--flop", help="the flop whose SI is changed (default: the first that fits)")
    args = parser.parse_args()

    # The copy is generated and large, so it stays out of the work tree.
    if os.path.realpath(args.out).startswith(REPOSITORY + os.sep):
        sys.exit(f"{args.out} is inside the repository; write it to a build folder")

    text = open(args.source).read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if start is None or end is None:
        sys.exit(f"{args.source} has no NETS section")
    nets = text[start.end():end.start()]

    if args.mode == "cut":
        nets, change = cut(nets, args.flop)
    elif args.mode == "swap":
        nets, change = swap(nets, args.flop)
    else:
        components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
        masters = dict(re.findall(r"^ *- (\S+) (\S+)", components.group(1), re.M)) if components else {}
        nets, change = invert(nets, args.flop, masters)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text[:start.end()] + nets + text[end.start():])
    print(f"{args.out}: {change}")


if __name__ == "__main__":
    main()
