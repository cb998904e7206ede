#!/usr/bin/env python3
"""Counts the nets whose routing differs between two DEFs of one design."""
import argparse
import sys


def routed_nets(path):
    routes = {}
    name, parts, inside = None, [], False
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                return routes
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name, parts = text.split()[1], []
            if name is None:
                continue
            parts.append(text)
            if text.endswith(";"):
                joined = " ".join(parts)
                start = joined.find("+ ROUTED")
                routes[name] = joined[start:] if start >= 0 else ""
                name = None
    raise SystemExit(f"{path}: no complete NETS section")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the change")
    parser.add_argument("final", help="DEF after it")
    args = parser.parse_args()

    start, final = routed_nets(args.start), routed_nets(args.final)
    new = sorted(set(final) - set(start))
    removed = sorted(set(start) - set(final))
    rerouted = sorted(name for name in start if name in final and start[name] != final[name])
    print(f"nets: {len(start)} in the start, {len(final)} now, {len(new)} new, {len(removed)} removed, "
          f"{len(rerouted)} of the start rerouted")
    for name in rerouted:
        print(f"rerouted {name}")
    for name in removed:
        print(f"removed {name}")


if __name__ == "__main__":
    sys.exit(main())
