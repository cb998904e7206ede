#!/usr/bin/env python3
"""Places the spare-cell groups of release 1.4 on the standard-cell area.

Reads the routed DEF of release 1.3 before fill (rows, placement blockages,
macros and registers) and the plan (spare/plan.json), and writes the Tcl
that the spare stage sources: one spare_group line for each group centre
and one spare_cell line for each cell of it.

Group centres lie on a regular grid of about the plan's pitch, fitted to the
die. A grid point on a free part of the rows stays where it is. A point on a
macro, its halo, a pin-edge strip, the keep-out or a placement blockage (all
read from the DEF, hard and soft) is a candidate only: it is moved to the
nearest free point within one pitch, and kept if it brings a register that
no group reaches within the plan's placement reach (Manhattan distance) into
reach,
the candidates taken greedily, most such registers first. Registers that no
free point can reach stay out of reach and are listed; on release 1.3 they
are the few that sit inside the soft blockages of the channels round the
keep-out, whose groups go to the channels' ends.

A free point has the plan's clearance to every such area and lies on a row.
"""
import argparse
import json
import re
import sys


def parse_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = tuple(int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups())
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, nx, ny, sx, sy = match.groups()
        rows.append((int(x), int(y), int(x) + int(nx) * int(sx), int(y) + int(ny) * max(int(sy), 1)))
    if not rows:
        raise SystemExit(f"{path}: no rows")
    blocked = []
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if section:
        for match in re.finditer(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
            blocked.append(tuple(int(v) for v in match.groups()))
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        raise SystemExit(f"{path}: no COMPONENTS section")
    insts = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.M | re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        if place:
            insts.append((name, master, int(place.group(2)), int(place.group(3)), place.group(4)))
    return units, die, rows, blocked, insts


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def is_register(master):
    return master.startswith(("SDF", "DFF"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF before fill")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--halo", type=float, required=True, help="macro halo in um")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    plan = json.load(open(args.plan))
    units, die, rows, blocked, insts = parse_def(args.def_path)
    sizes = lef_sizes(args.lef)
    halo = round(args.halo * units)
    macros = 0
    for name, master, x, y, orient in insts:
        if master.startswith("fakeram"):
            if master not in sizes:
                raise SystemExit(f"no LEF size for macro {master}")
            w, h = (round(v * units) for v in sizes[master])
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            blocked.append((x - halo, y - halo, x + w + halo, y + h + halo))
            macros += 1
    if macros == 0:
        raise SystemExit("no macros in the DEF")
    registers = [(x, y) for name, master, x, y, orient in insts if is_register(master)]
    if not registers:
        raise SystemExit("no registers in the DEF")
    if any(name.startswith(plan["prefix"]) for name, *_ in insts):
        raise SystemExit(f"the DEF already holds cells named {plan['prefix']}*")

    clear = round(plan["clearance_um"] * units)
    pitch = plan["pitch_um"] * units
    # Groups are planned 2 um inside the reach that the spare check holds
    # them to, for the spread of a group's cells round its centre.
    reach = plan["placement_reach_um"] * units
    row_height = rows[0][3] - rows[0][1]

    by_line = {}
    for r in rows:
        by_line.setdefault(r[1] // row_height, []).append(r)

    def free(x, y):
        on_row = any(r[0] <= x - clear and x + clear <= r[2] and r[1] <= y < r[3]
                     for r in by_line.get(y // row_height, ()))
        if not on_row:
            return False
        return not any(b[0] - clear < x < b[2] + clear and b[1] - clear < y < b[3] + clear for b in blocked)

    width, height = die[2] - die[0], die[3] - die[1]
    columns, lines = max(1, round(width / pitch)), max(1, round(height / pitch))
    step_x, step_y = width / columns, height / lines
    search = [(dx, dy) for dx in range(-round(step_x), round(step_x) + 1, units // 2)
              for dy in range(-round(step_y), round(step_y) + 1, row_height)]
    search.sort(key=lambda d: (abs(d[0]) + abs(d[1]), d))

    kept, candidates = [], []
    for i in range(columns):
        for j in range(lines):
            x = round(die[0] + (i + 0.5) * step_x)
            y = round(die[1] + (j + 0.5) * step_y)
            name = f"{plan['prefix']}g{i:02d}_{j:02d}"
            if free(x, y):
                kept.append((name, x, y, "grid"))
                continue
            for dx, dy in search:
                if free(x + dx, y + dy):
                    candidates.append((name, x + dx, y + dy, "moved"))
                    break

    def reaches(group, register):
        return abs(group[1] - register[0]) + abs(group[2] - register[1]) <= reach

    out_of_reach = [r for r in registers if not any(reaches(g, r) for g in kept)]
    while out_of_reach and candidates:
        best = max(candidates, key=lambda g: (sum(reaches(g, r) for r in out_of_reach), g[0]))
        if not any(reaches(best, r) for r in out_of_reach):
            break
        kept.append(best)
        candidates.remove(best)
        out_of_reach = [r for r in out_of_reach if not reaches(best, r)]
    kept.sort()

    def nearest(register):
        return min(abs(g[1] - register[0]) + abs(g[2] - register[1]) for g in kept)

    worst = max(registers, key=nearest)
    with open(args.tcl, "w") as out:
        out.write(f"# generated by scripts/spare_plan.py from {args.def_path} and {args.plan}\n")
        out.write(f"# grid {columns} x {lines}, pitch {step_x / units:.3f} x {step_y / units:.3f} um; "
                  f"{len(kept)} groups, {sum(g[3] == 'moved' for g in kept)} moved off the grid\n")
        for name, x, y, how in kept:
            out.write(f"spare_group {name} {x} {y} {how}\n")
            for entry in plan["group"]:
                for k in range(1, entry["count"] + 1):
                    out.write(f"spare_cell {name} {name}_{entry['name']}_{k} {entry['cell']} {entry['tie']}\n")
    report = {
        "def": args.def_path,
        "grid": [columns, lines],
        "pitch_um": [round(step_x / units, 3), round(step_y / units, 3)],
        "groups": len(kept),
        "moved": sum(g[3] == "moved" for g in kept),
        "registers": len(registers),
        "out_of_reach": [[x / units, y / units, nearest((x, y)) / units] for x, y in out_of_reach],
        "worst_register_um": [worst[0] / units, worst[1] / units, nearest(worst) / units],
    }
    json.dump(report, open(args.report, "w"), indent=1)
    print(f"spare plan: {len(kept)} groups on a {columns} x {lines} grid ({report['moved']} moved off it), "
          f"{len(out_of_reach)} of {len(registers)} registers beyond {plan['placement_reach_um']} um "
          f"(farthest {nearest(worst) / units:.1f} um at {worst[0] / units:.1f}, {worst[1] / units:.1f})")


if __name__ == "__main__":
    sys.exit(main())
