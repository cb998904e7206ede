#!/usr/bin/env python3
"""Peak memory of a running process and everything it starts.

    python3 scripts/memory_peak.py --pid PID --out FILE [--every SECONDS]

Samples, until PID ends, the resident memory summed over PID and all its
descendants (from /proc) and writes the peak, the time it was reached and the
number of samples to FILE, rewritten after each new peak. It measures only;
it starts nothing. It fails if PID does not exist at the start.
"""

import argparse
import os
import sys
import time


def children_map():
    parents = {}
    rss = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            parents[int(name)] = int(fields[1])
            rss[int(name)] = int(fields[21]) * os.sysconf("SC_PAGE_SIZE")
        except (OSError, IndexError, ValueError):
            continue
    return parents, rss


def tree_rss(root):
    parents, rss = children_map()
    members = {root}
    changed = True
    while changed:
        changed = False
        for pid, parent in parents.items():
            if parent in members and pid not in members:
                members.add(pid)
                changed = True
    return sum(rss.get(pid, 0) for pid in members), len(members)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--pid", type=int, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--every", type=float, default=5.0)
    args = parser.parse_args()
    if not os.path.exists(f"/proc/{args.pid}"):
        print(f"memory_peak.py: no process {args.pid}", file=sys.stderr)
        return 1
    start = time.time()
    peak = 0
    samples = 0
    while os.path.exists(f"/proc/{args.pid}"):
        total, count = tree_rss(args.pid)
        samples += 1
        if total > peak:
            peak = total
            with open(args.out + ".new", "w") as handle:
                handle.write(f"peak resident memory {peak / 2**30:.2f} GiB over {count} processes, "
                             f"{time.time() - start:.0f} s after the start; {samples} samples every {args.every} s\n")
            os.replace(args.out + ".new", args.out)
        time.sleep(args.every)
    with open(args.out, "a") as handle:
        handle.write(f"process {args.pid} ended after {time.time() - start:.0f} s, {samples} samples\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
