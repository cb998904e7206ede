#!/usr/bin/env python3
"""Histogram by class of the endpoints that scripts/timing_classes.tcl wrote.

    python3 scripts/timing_classes.py ENDPOINTS.tsv [--limit PS]

Each endpoint's worst path goes to one class, the first that matches:
port paths (from an input port), register to output (to an output port),
stall fan-out (from the sequencer's stall register), SRAM outputs (from a
macro), SRAM inputs (to a macro), gate enables (to a clock gate's enable),
lanes (u_lane[*], u_above), tracker (u_tracker), and else the unit of the
endpoint. Columns are slack bins in ps. It fails on an unparsed row or a
class it cannot name, and on an empty or missing file.
"""

import argparse
import collections
import sys

BINS = [(-1e9, -20.0, "< -20"), (-20.0, -10.0, "-20..-10"), (-10.0, 0.0, "-10..0"),
        (0.0, 10.0, "0..10"), (10.0, 25.0, "10..25"), (25.0, 1e9, ">= 25")]
CLASSES = ["port paths", "register to output", "stall fan-out", "SRAM outputs", "SRAM inputs",
           "gate enables", "lanes", "tracker"]


def unit(name):
    return name.split(".")[0].split("[")[0]


def classify(start, start_master, end, end_master):
    if start_master == "port":
        return "port paths"
    if end_master == "port":
        return "register to output"
    if "stall_q" in start:
        return "stall fan-out"
    if start_master.startswith("fakeram"):
        return "SRAM outputs"
    if end_master.startswith("fakeram"):
        return "SRAM inputs"
    if end_master.startswith("ICG") and end.endswith("/ENA"):
        return "gate enables"
    if unit(start) in ("u_lane", "u_above") or unit(end) in ("u_lane", "u_above"):
        return "lanes"
    if unit(end) == "u_tracker":
        return "tracker"
    return "other: " + unit(end)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table")
    parser.add_argument("--limit", type=float, default=None, help="count endpoints at or below this slack only")
    args = parser.parse_args()
    counts = collections.defaultdict(lambda: [0] * len(BINS))
    worst = {}
    rows = 0
    with open(args.table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:5] != ["slack_ps", "start", "start_master", "end", "end_master"]:
            print(f"timing_classes.py: {args.table}: unexpected header {header}", file=sys.stderr)
            return 1
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                slack = float(fields[0])
                start, start_master, end, end_master = fields[1:5]
            except (ValueError, IndexError):
                print(f"timing_classes.py: {args.table}:{number}: unparsed row {line!r}", file=sys.stderr)
                return 1
            if args.limit is not None and slack > args.limit:
                continue
            name = classify(start, start_master, end, end_master)
            column = next(index for index, (low, high, _) in enumerate(BINS) if low <= slack < high)
            counts[name][column] += 1
            if name not in worst or slack < worst[name][0]:
                worst[name] = (slack, start, end)
            rows += 1
    if rows == 0:
        print(f"timing_classes.py: {args.table}: no endpoints within the limit", file=sys.stderr)
        return 1
    used = [index for index in range(len(BINS)) if any(row[index] for row in counts.values())]
    names = [name for name in CLASSES if name in counts] + sorted(name for name in counts if name not in CLASSES)
    print(f"{'class':22s}" + "".join(f"{BINS[index][2]:>10s}" for index in used) + f"{'all':>7s}  worst (ps)")
    for name in names:
        row = counts[name]
        print(f"{name:22s}" + "".join(f"{row[index]:10d}" for index in used) + f"{sum(row):7d}  {worst[name][0]:7.1f}")
    total = [sum(counts[name][index] for name in names) for index in range(len(BINS))]
    print(f"{'all':22s}" + "".join(f"{total[index]:10d}" for index in used) + f"{sum(total):7d}")
    for name in names:
        slack, start, end = worst[name]
        print(f"  worst {name}: {slack:.1f} ps, {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
