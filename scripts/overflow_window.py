#!/usr/bin/env python3
"""Global-route overflow of a congestion report, in all and inside a window."""
import argparse
import sys

from congestion_map import read_report


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--window", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    entries = read_report(args.report)
    x0, y0, x1, y1 = args.window
    total = sum(over for kind, over, *box in entries)
    inside = sum(over for kind, over, bx0, by0, bx1, by1 in entries
                 if x0 <= (bx0 + bx1) / 2 <= x1 and y0 <= (by0 + by1) / 2 <= y1)
    print(f"{args.label} global route overflow: {total} tracks in {len(entries)} gcell edges, "
          f"{inside} in the window x {x0:g} to {x1:g} um, y {y0:g} to {y1:g} um")


if __name__ == "__main__":
    sys.exit(main())
