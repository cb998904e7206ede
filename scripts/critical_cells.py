#!/usr/bin/env python3
"""Instances on the paths of a timing report, one name a line, for a layout picture.

    python3 scripts/critical_cells.py REPORT [--out FILE]

Reads the path points of a full report_checks output (lines such as
"... ^ u_lane[3].product_q[14]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)") and prints each
instance once, in the order met. Ports are left out. It fails on a report
with no path in it.
"""

import argparse
import re
import sys

POINT = re.compile(r"\s[\^v]\s(\S+)/([A-Za-z0-9_]+)\s\((\S+)\)\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--out")
    args = parser.parse_args()
    names = []
    paths = 0
    with open(args.report) as handle:
        for line in handle:
            if line.startswith("Startpoint:"):
                paths += 1
            match = POINT.search(line)
            if match and match.group(1) not in names:
                names.append(match.group(1))
    if paths == 0 or not names:
        print(f"critical_cells.py: {args.report}: no path with cells", file=sys.stderr)
        return 1
    text = "".join(f"{name}\n" for name in names)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"critical_cells.py: {len(names)} instances on {paths} paths", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
