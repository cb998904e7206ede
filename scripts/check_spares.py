#!/usr/bin/env python3
"""Hold the spare-cell groups of a final palmela_ofe DEF to the spare plan."""

import argparse
import bisect
import json
import re
import sys

from check_floorplan import read_lef_masters

SECTION_HEADER = re.compile(r"([A-Z]+) (\d+) ;$")
TOP_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "DIEAREA",
                  "ROW", "TRACKS", "GCELLGRID", "HISTORY"}
REQUIRED_SECTIONS = ("COMPONENTS", "BLOCKAGES", "NETS")
PLACE_KEYWORDS = {"PLACED", "FIXED", "COVER", "FIRM"}
ROTATED = ("E", "W", "FE", "FW")
SHOWN = 3


class DefError(Exception):
    pass


def unparsed(path, number, line, where):
    return DefError(f"{path}:{number}: unparsed line in {where}: {line.strip()[:100]}")


def read_statements(lines, path, section):
    statements, tokens = [], []
    for number, line in lines:
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if not tokens and fields[0] == "END":
            if fields[1:] != [section]:
                raise unparsed(path, number, line, section)
            return statements
        if not tokens and fields[0] != "-":
            raise unparsed(path, number, line, section)
        for field in fields:
            if field == ";":
                statements.append(tokens)
                tokens = []
            else:
                tokens.append(field)
    raise DefError(f"{path}: {section} has no END {section}")


def skip_section(lines, path, section):
    for number, line in lines:
        if line.split() == ["END", section]:
            return
    raise DefError(f"{path}: {section} has no END {section}")


def read_nets(lines, path, section, keep):
    """Connections of the nets that keep() wants, and the number of nets listed.

    Wiring is skipped line by line without splitting, which keeps a 100 MB
    DEF to a few seconds.
    """
    nets, count, state, name, pins = {}, 0, "between", None, None
    for number, line in lines:
        if state == "wiring":
            if line.rstrip().endswith(";"):
                state = "between"
            continue
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if state == "between":
            if fields[0] == "END":
                if fields[1:] != [section]:
                    raise unparsed(path, number, line, section)
                return nets, count
            if fields[0] != "-" or len(fields) < 2:
                raise unparsed(path, number, line, section)
            count += 1
            name, pins, position, state = fields[1], [], 2, "pins"
        else:
            position = 0
        while position < len(fields):
            token = fields[position]
            if token == "(" and position + 3 < len(fields) and fields[position + 3] == ")":
                pins.append((fields[position + 1], fields[position + 2]))
                position += 4
            elif token in ("+", ";"):
                if keep(name, pins):
                    nets[name] = pins
                state = "between" if fields[-1] == ";" else "wiring"
                break
            else:
                raise unparsed(path, number, line, section)
    raise DefError(f"{path}: {section} has no END {section}")


def parse_component(tokens):
    if len(tokens) < 3 or tokens[0] != "-":
        raise DefError(f"unparsed component: {' '.join(tokens)[:100]}")
    for i in range(3, len(tokens) - 5):
        if tokens[i] == "+" and tokens[i + 1] in PLACE_KEYWORDS:
            if tokens[i + 2] != "(" or tokens[i + 5] != ")" or i + 6 >= len(tokens):
                raise DefError(f"unparsed placement: {' '.join(tokens)[:100]}")
            return tokens[1], (tokens[2], int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6])
    return tokens[1], (tokens[2], None, None, None)


def parse_blockage(tokens):
    if len(tokens) < 2 or tokens[0] != "-" or tokens[1] not in ("LAYER", "PLACEMENT"):
        raise DefError(f"unparsed blockage: {' '.join(tokens)[:100]}")
    if "POLYGON" in tokens:
        raise DefError(f"polygon blockages are not measured: {' '.join(tokens)[:100]}")
    kind = "layer" if tokens[1] == "LAYER" else "soft" if "SOFT" in tokens or "PARTIAL" in tokens else "hard"
    rects = []
    for i, token in enumerate(tokens):
        if token == "RECT":
            corners = tokens[i + 1:i + 9]
            if len(corners) != 8 or corners[0::4] != ["(", "("] or corners[3::4] != [")", ")"]:
                raise DefError(f"unparsed blockage rect: {' '.join(tokens)[:100]}")
            x0, y0, x1, y1 = int(corners[1]), int(corners[2]), int(corners[5]), int(corners[6])
            rects.append((kind, tokens[2] if kind == "layer" else "PLACEMENT",
                          (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
    if not rects:
        raise DefError(f"blockage without a rect: {' '.join(tokens)[:100]}")
    return rects


def read_def(path, prefix):
    design = {"units": None, "die": None, "components": {}, "blockages": [], "nets": {}, "special": {},
              "scan_chain_names": set(), "sections": set()}

    def keep(name, pins):
        return name.startswith(prefix) or any(comp.startswith(prefix) for comp, _ in pins)

    ended = False
    with open(path) as handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            header = SECTION_HEADER.fullmatch(line.strip())
            if fields == ["END", "DESIGN"]:
                ended = True
                break
            if header:
                section, declared = header.group(1), int(header.group(2))
                if section in design["sections"]:
                    raise DefError(f"{path}:{number}: a second {section} section")
                design["sections"].add(section)
                if section == "COMPONENTS":
                    statements = read_statements(lines, path, section)
                    found = len(statements)
                    design["components"] = dict(parse_component(tokens) for tokens in statements)
                elif section == "BLOCKAGES":
                    statements = read_statements(lines, path, section)
                    found = len(statements)
                    design["blockages"] = [rect for tokens in statements for rect in parse_blockage(tokens)]
                elif section in ("NETS", "SPECIALNETS"):
                    nets, found = read_nets(lines, path, section, keep)
                    design["nets" if section == "NETS" else "special"] = nets
                elif section == "SCANCHAINS":
                    statements = read_statements(lines, path, section)
                    found = len(statements)
                    design["scan_chain_names"] = {token for tokens in statements for token in tokens
                                                  if token.startswith(prefix)}
                else:
                    skip_section(lines, path, section)
                    found = declared
                if found != declared:
                    raise DefError(f"{path}: {section} declares {declared} and lists {found}")
            elif fields[0] == "PROPERTYDEFINITIONS":
                skip_section(lines, path, "PROPERTYDEFINITIONS")
            elif fields[0] in TOP_STATEMENTS and fields[-1] == ";":
                if fields[0] == "UNITS":
                    if fields[1:3] != ["DISTANCE", "MICRONS"] or not fields[3].isdigit():
                        raise unparsed(path, number, line, "UNITS")
                    design["units"] = int(fields[3])
                elif fields[0] == "DIEAREA":
                    values = [int(v) for v in re.findall(r"-?\d+", line)]
                    if len(values) < 4 or len(values) % 2:
                        raise unparsed(path, number, line, "DIEAREA")
                    xs, ys = values[0::2], values[1::2]
                    design["die"] = (min(xs), min(ys), max(xs), max(ys))
            else:
                raise unparsed(path, number, line, "the design")
    if not ended:
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    if design["units"] is None or design["die"] is None:
        raise DefError(f"{path}: no UNITS or no DIEAREA")
    missing = [section for section in REQUIRED_SECTIONS if section not in design["sections"]]
    if missing:
        raise DefError(f"{path}: no {' and no '.join(missing)} section")
    return design


def read_plan(path):
    plan = json.load(open(path))
    for key in ("prefix", "reach_um", "blocked_reach_um", "groups", "tie_cells", "group"):
        if key not in plan:
            raise ValueError(f"{path}: no {key!r}")
    if set(plan["tie_cells"]) != {"hi", "lo"}:
        raise ValueError(f"{path}: tie_cells wants hi and lo")
    names = set()
    for entry in plan["group"]:
        if not {"name", "cell", "count", "tie"} <= set(entry) or entry["tie"] not in ("hi", "lo") or entry["count"] < 1:
            raise ValueError(f"{path}: unparsed group entry {entry}")
        if entry["name"] in names or entry["name"] in ("tiehi", "tielo"):
            raise ValueError(f"{path}: spare name {entry['name']} twice or a tie cell's")
        names.add(entry["name"])
    if not names or plan["groups"] < 1:
        raise ValueError(f"{path}: no spares or no groups")
    return plan


def read_used(path):
    """Spares that a metal change wired, in the shape of its patch report."""
    report = json.load(open(path))
    if not isinstance(report.get("spares"), list) or not isinstance(report.get("signals"), dict):
        raise ValueError(f"{path}: no list 'spares' or no map 'signals'")
    used = {}
    for entry in report["spares"]:
        if not {"instance", "master", "group", "signal", "output", "inputs"} <= set(entry) \
                or not isinstance(entry["inputs"], dict) or not entry["inputs"]:
            raise ValueError(f"{path}: unparsed spare entry {entry}")
        if entry["instance"] in used:
            raise ValueError(f"{path}: {entry['instance']} listed twice")
        for signal in [entry["signal"], *entry["inputs"].values()]:
            if signal not in report["signals"]:
                raise ValueError(f"{path}: {entry['instance']} names signal {signal}, which 'signals' lacks")
        used[entry["instance"]] = {**entry, "output_net": report["signals"][entry["signal"]],
                                   "input_nets": {pin: report["signals"][signal]
                                                  for pin, signal in entry["inputs"].items()}}
    if not used:
        raise ValueError(f"{path}: no spare listed as used")
    return used


def read_masters(paths):
    if not paths:
        raise ValueError("no LEF given (--lef)")
    return read_lef_masters(paths)


def signal_pins(master, direction):
    return sorted(pin for pin, way in master["directions"].items()
                  if pin not in master["supplies"] and (way == direction or (way == "INOUT" and direction == "OUTPUT")))


def plural(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


class Nearest:
    """Nearest of a set of points by Manhattan distance."""

    def __init__(self, points):
        self.points = sorted(points)
        self.xs = [point[0] for point in self.points]

    def find(self, x, y):
        best, found = float("inf"), None
        start = bisect.bisect_left(self.xs, x)
        for indices in (range(start, len(self.points)), range(start - 1, -1, -1)):
            for i in indices:
                px, py, label = self.points[i]
                dx = abs(px - x)
                if dx >= best:
                    break
                distance = dx + abs(py - y)
                if distance < best:
                    best, found = distance, label
        return best, found


class Report:
    def __init__(self):
        self.rows = []

    def add(self, check, ok, detail, offenders=()):
        offenders = list(offenders)
        if offenders:
            detail += "; " + ", ".join(offenders[:SHOWN])
            if len(offenders) > SHOWN:
                detail += f" and {len(offenders) - SHOWN} more"
        self.rows.append((check, bool(ok), detail))

    def failed(self):
        return [check for check, ok, _ in self.rows if not ok]

    def show(self):
        width = max(len(check) for check, _, _ in self.rows)
        for check, ok, detail in self.rows:
            print(f"{'pass' if ok else 'FAIL'}  {check:<{width}}  {detail}")


def check(design, plan, masters, halo_um, used=None):
    units = design["units"]
    components = design["components"]
    prefix = plan["prefix"]
    types = {entry["name"]: entry for entry in plan["group"]}
    ties = {f"tie{level}": {"name": f"tie{level}", "cell": cell, "count": 1, "tie": None}
            for level, cell in plan["tie_cells"].items()}
    kinds = {**types, **ties}
    report = Report()

    def um(value):
        return value / units

    def length(value):
        return f"{value / units:.2f} um" if value != float("inf") else "no cell to measure to"

    unknown = sorted({comp[0] for comp in components.values()} - set(masters))
    if unknown:
        raise DefError(f"{len(unknown)} masters of the DEF are in no LEF given, such as {unknown[0]}")

    def cell_box(comp):
        master, x, y, orient = comp
        width, height = (round(v * units) for v in masters[master]["size"])
        if orient in ROTATED:
            width, height = height, width
        return (x, y, x + width, y + height)

    def centre(rect):
        return ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)

    # groups by name
    name_pattern = re.compile(re.escape(prefix) + r"(g\d{2}_\d{2})_(.+)")
    member_pattern = re.compile(r"(.+)_([1-9]\d*)")
    groups, misnamed = {}, []
    for name in components:
        if not name.startswith(prefix):
            continue
        match = name_pattern.fullmatch(name)
        kind = None
        if match:
            suffix = match.group(2)
            member = member_pattern.fullmatch(suffix)
            if suffix in ties:
                kind = suffix
            elif member and member.group(1) in types and int(member.group(2)) <= types[member.group(1)]["count"]:
                kind = member.group(1)
        if kind is None:
            misnamed.append(name)
            continue
        groups.setdefault(prefix + match.group(1), {})[name] = kind
    tie_nets = {f"{group}_{level}" for group in groups for level in ("hi", "lo")}
    misnamed_nets = sorted(net for net in design["nets"] if net.startswith(prefix) and net not in tie_nets)
    member_group = {name: group for group, members in groups.items() for name in members}
    members_all = {name: kind for members in groups.values() for name, kind in members.items()}
    spares = {name: kind for name, kind in members_all.items() if kind not in ties}
    tie_cells = {name: kind for name, kind in members_all.items() if kind in ties}

    # counts
    wanted_groups = plan["groups"]
    report.add("groups", len(groups) == wanted_groups, f"{len(groups)} groups named {prefix}gCC_RR, plan {wanted_groups}")
    incomplete, wrong_groups = [], set()
    for group, members in sorted(groups.items()):
        counts = {kind: 0 for kind in kinds}
        for name, kind in members.items():
            counts[kind] += 1
            if components[name][0] != kinds[kind]["cell"]:
                incomplete.append(f"{name} is {components[name][0]}, plan {kinds[kind]['cell']}")
                wrong_groups.add(group)
        short = [f"{counts[kind]} {kind} of {entry['count']}" for kind, entry in kinds.items() if counts[kind] != entry["count"]]
        if short:
            incomplete.append(f"{group} has " + ", ".join(short))
            wrong_groups.add(group)
    report.add("group contents", groups and not incomplete,
               f"{len(groups) - len(wrong_groups)} of {plural(len(groups), 'group')} hold the plan's spares, "
               f"one tie-high and one tie-low, all of the plan's cells", incomplete)
    totals = {kind: 0 for kind in kinds}
    for kind in members_all.values():
        totals[kind] += 1
    off = [f"{kind} {totals[kind]} of {entry['count'] * wanted_groups}" for kind, entry in kinds.items()
           if totals[kind] != entry["count"] * wanted_groups]
    wanted_cells = sum(entry["count"] for entry in kinds.values()) * wanted_groups
    report.add("totals", not off, f"{len(members_all)} cells ({len(spares)} spares, {len(tie_cells)} tie cells), "
               f"plan {wanted_cells}", off)
    report.add("naming", not misnamed and not misnamed_nets,
               f"{len(members_all)} instances and {len(tie_nets & set(design['nets']))} nets named {prefix}*"
               + (" belong to the counted groups" if not misnamed and not misnamed_nets
                  else f", {plural(len(misnamed), 'instance')} and {plural(len(misnamed_nets), 'net')} outside them"),
               misnamed + misnamed_nets)

    # places
    die = design["die"]
    boxes, unplaced = {}, []
    for name in members_all:
        comp = components[name]
        if comp[1] is None:
            unplaced.append(f"{name} unplaced")
            continue
        boxes[name] = cell_box(comp)
        if not (die[0] <= boxes[name][0] and die[1] <= boxes[name][1] and boxes[name][2] <= die[2] and boxes[name][3] <= die[3]):
            unplaced.append(f"{name} outside the die")
    report.add("placement", not unplaced and members_all, f"{len(boxes)} of {len(members_all)} placed inside the die", unplaced)

    halo = round(halo_um * units)
    macros = {}
    for name, comp in components.items():
        if masters[comp[0]]["class"].startswith("BLOCK"):
            if comp[1] is None:
                raise DefError(f"macro {name} is not placed")
            x0, y0, x1, y1 = cell_box(comp)
            macros[name] = (x0 - halo, y0 - halo, x1 + halo, y1 + halo)
    placement_rects = [rect for kind, layer, rect in design["blockages"] if kind in ("hard", "soft")]
    keepout_rects = [(layer, rect) for kind, layer, rect in design["blockages"] if kind in ("hard", "layer")]
    on_macros = [f"{name} on {macro}" for name, rect in sorted(boxes.items())
                 for macro, area in macros.items() if overlaps(rect, area)]
    report.add("macros", macros and not on_macros,
               f"{plural(len(on_macros), 'overlap')} with {plural(len(macros), 'macro')} and their {halo_um:g} um halo"
               if macros else "no macro in the DEF to measure against", on_macros)
    in_blockages = [f"{name} in ({um(area[0]):g} {um(area[1]):g}) ({um(area[2]):g} {um(area[3]):g})"
                    for name, rect in sorted(boxes.items()) for area in placement_rects if overlaps(rect, area)]
    hard = sum(1 for kind, _, _ in design["blockages"] if kind == "hard")
    report.add("blockages", placement_rects and not in_blockages,
               f"{plural(len(in_blockages), 'overlap')} with {plural(len(placement_rects), 'placement blockage')} "
               f"({hard} hard, {len(placement_rects) - hard} soft)"
               if placement_rects else "no placement blockage in the DEF to measure against", in_blockages)
    in_keepout = []
    for name, rect in sorted(boxes.items()):
        layers = [layer for layer, area in keepout_rects if overlaps(rect, area)]
        if layers:
            in_keepout.append(f"{name} in the keep-out on {' '.join(layers)}")
    report.add("keep-out", keepout_rects and not in_keepout,
               f"{plural(len(in_keepout), 'cell')} in the keep-out's {plural(len(keepout_rects), 'rect')} "
               f"({hard} placement, {len(keepout_rects) - hard} routing layers)"
               if keepout_rects else "no keep-out in the DEF to measure against", in_keepout)

    # reach
    registers = {name: comp for name, comp in components.items()
                 if comp[0].startswith(("SDF", "DFF")) and not name.startswith(prefix)}
    if not registers:
        raise DefError("no registers besides the spares")
    unplaced_registers = sorted(name for name, comp in registers.items() if comp[1] is None)
    if unplaced_registers:
        raise DefError(f"{len(unplaced_registers)} registers unplaced, such as {unplaced_registers[0]}")
    group_boxes = {}
    for name, rect in boxes.items():
        group = member_group[name]
        known = group_boxes.get(group, rect)
        group_boxes[group] = (min(known[0], rect[0]), min(known[1], rect[1]), max(known[2], rect[2]), max(known[3], rect[3]))
    group_points = Nearest([(*centre(rect), group) for group, rect in group_boxes.items()])
    type_points = {kind: Nearest([(*centre(boxes[name]), name) for name, k in members_all.items()
                                  if k == kind and name in boxes and (used is None or name not in used)])
                   for kind in kinds}
    farthest = {kind: 0.0 for kind in kinds}
    reached, blocked = [], []
    for name, comp in sorted(registers.items()):
        x, y = centre(cell_box(comp))
        distance, group = group_points.find(x, y)
        inside = any(area[0] <= x <= area[2] and area[1] <= y <= area[3] for area in placement_rects)
        (blocked if inside else reached).append((distance, name, group, x, y))
        for kind, points in type_points.items():
            farthest[kind] = max(farthest[kind], points.find(x, y)[0])
    reach = plan["reach_um"] * units
    blocked_reach = plan["blocked_reach_um"] * units

    def worst(entries):
        if not entries:
            return "none"
        distance, name, group, _, _ = max(entries)
        return f"farthest {length(distance)} ({name} to {group})"

    beyond = [f"{name} {length(distance)}" for distance, name, _, _, _ in sorted(reached, reverse=True) if distance > reach]
    report.add("reach", reached and not beyond,
               f"{plural(len(reached), 'register')} outside placement blockages, {worst(reached)}, "
               f"reach {plan['reach_um']:g} um", beyond)
    beyond = [f"{name} {length(distance)}" for distance, name, _, _, _ in sorted(blocked, reverse=True)
              if distance > blocked_reach]
    report.add("blocked reach", not beyond,
               f"{plural(len(blocked), 'register')} inside placement blockages, {worst(blocked)}, "
               f"limit {plan['blocked_reach_um']:g} um", beyond)

    # connections
    pin_nets = {}
    for nets in (design["nets"], design["special"]):
        for net, pins in nets.items():
            for comp, pin in pins:
                if comp in members_all:
                    pin_nets.setdefault((comp, pin), []).append(net)

    def level_net(name):
        return f"{member_group[name]}_{types[spares[name]]['tie']}"

    # Listed spares leave the free-spare rows below and are held to the list
    # in a row of their own.
    free = {name: kind for name, kind in spares.items() if used is None or name not in used}
    qualifier = "" if used is None else "free "
    connected_outputs, wrong_inputs, input_count = [], [], 0
    for name in sorted(free):
        master = masters[components[name][0]]
        for pin in signal_pins(master, "OUTPUT"):
            if (name, pin) in pin_nets:
                connected_outputs.append(f"{name}/{pin} on {' '.join(pin_nets[(name, pin)])}")
        for pin in signal_pins(master, "INPUT"):
            input_count += 1
            nets = pin_nets.get((name, pin), [])
            if nets != [level_net(name)]:
                wrong_inputs.append(f"{name}/{pin} " + (f"on {' '.join(nets)}" if nets else "open")
                                    + f", wants {level_net(name)}")
    report.add("outputs", free and not connected_outputs,
               f"{plural(len(connected_outputs), qualifier + 'spare output')} connected", connected_outputs)

    flops = sorted(name for name in free if components[name][0].startswith(("SDF", "DFF")))
    wrong_flops = []
    for name in flops:
        master = masters[components[name][0]]
        pins = signal_pins(master, "INPUT")
        for pin in ("CLK", "D", "SE", "SI") if components[name][0].startswith("SDF") else ("CLK", "D"):
            if pin not in pins:
                wrong_flops.append(f"{name} has no input {pin}")
            elif pin_nets.get((name, pin), []) != [level_net(name)]:
                wrong_flops.append(f"{name}/{pin} on {' '.join(pin_nets.get((name, pin), [])) or 'nothing'}")
        for pin in signal_pins(master, "OUTPUT"):
            if (name, pin) in pin_nets:
                wrong_flops.append(f"{name}/{pin} drives {' '.join(pin_nets[(name, pin)])}")
        if name in design["scan_chain_names"]:
            wrong_flops.append(f"{name} in the SCANCHAINS section")
    report.add("scan", flops and not wrong_flops,
               f"{len(flops)} {qualifier}spare flops, each with CLK, D, SE and SI on its group's tie net, outputs open, "
               f"in no chain" if not wrong_flops else f"{len(flops)} {qualifier}spare flops", wrong_flops)

    report.add("inputs", free and not wrong_inputs,
               f"{input_count - len(wrong_inputs)} of {input_count} {qualifier}spare inputs on their group's tie net "
               f"of the plan's level", wrong_inputs)

    wrong_ties = []
    for group in sorted(groups):
        for level in ("hi", "lo"):
            net = f"{group}_{level}"
            tie = f"{group}_tie{level}"
            if tie not in components:
                wrong_ties.append(f"{net} without {tie}")
                continue
            outputs = signal_pins(masters[components[tie][0]], "OUTPUT")
            allowed = {(tie, pin) for pin in outputs}
            allowed |= {(name, pin) for name, kind in groups[group].items()
                        if kind in types and types[kind]["tie"] == level
                        for pin in signal_pins(masters[components[name][0]], "INPUT")}
            members = design["nets"].get(net)
            if members is None:
                wrong_ties.append(f"no net {net}")
                continue
            if not any(pin in members for pin in allowed if pin[0] == tie):
                wrong_ties.append(f"{net} not driven by {tie}")
            for pin in outputs:
                elsewhere = [other for other in pin_nets.get((tie, pin), []) if other != net]
                if elsewhere:
                    wrong_ties.append(f"{tie}/{pin} also on {' '.join(elsewhere)}")
            wrong_ties += [f"{net} reaches {comp}/{pin}" for comp, pin in members if (comp, pin) not in allowed]
    report.add("tie nets", groups and not wrong_ties,
               f"{2 * len(groups)} tie nets, each on its tie cell and its group's spares alone"
               if not wrong_ties else f"{2 * len(groups)} tie nets", wrong_ties)

    if used is not None:
        check_used(report, used, design, components, masters, spares, member_group, tie_nets, pin_nets, level_net, prefix)

    # table
    print(f"{plural(len(groups), 'group')} of {plural(len(spares), 'spare')} and {plural(len(tie_cells), 'tie cell')} "
          f"named {prefix}*, {plural(len(registers), 'register')} besides ({len(blocked)} inside placement blockages), "
          f"{plural(len(macros), 'macro')}, {plural(len(placement_rects), 'placement blockage')}")
    if used is not None:
        print(f"{plural(len(used), 'spare')} listed as used, {len(free)} free, "
              f"a type's farthest register measured to its free spares")
    print(f"{'type':<8} {'cell':<22} {'tie':<4} {'each':>4} {'total':>6} {'plan':>6} {'farthest register um':>21}")
    for kind, entry in kinds.items():
        print(f"{kind:<8} {entry['cell']:<22} {entry['tie'] or '-':<4} {entry['count']:>4} {totals[kind]:>6} "
              f"{entry['count'] * wanted_groups:>6} {um(farthest[kind]):>21.2f}")
    group_farthest = max(entry[0] for entry in reached + blocked)
    print(f"{'group':<8} {'centre of its cells':<22} {'-':<4} {'-':>4} {len(groups):>6} {wanted_groups:>6} "
          f"{um(group_farthest):>21.2f}")
    report.show()
    if blocked:
        print("registers inside placement blockages, by distance to the nearest group:")
        for distance, name, group, x, y in sorted(blocked, reverse=True):
            print(f"  {um(distance):7.2f} um  {name} at {um(x):.2f} {um(y):.2f} to {group or 'no group'}")
    return report


def check_used(report, used, design, components, masters, spares, member_group, tie_nets, pin_nets, level_net, prefix):
    wrong, wired_inputs = [], 0
    for name, entry in sorted(used.items()):
        if name not in spares:
            wrong.append(f"{name} is no spare of a counted group" if name in components else f"{name} is not in the DEF")
            continue
        cell = components[name][0]
        if cell != entry["master"]:
            wrong.append(f"{name} is {cell}, listed as {entry['master']}")
        if member_group[name] != prefix + entry["group"]:
            wrong.append(f"{name} is in {member_group[name]}, listed in {prefix}{entry['group']}")
        outputs = signal_pins(masters[cell], "OUTPUT")
        inputs = signal_pins(masters[cell], "INPUT")
        unknown = sorted(({entry["output"]} - set(outputs)) | (set(entry["input_nets"]) - set(inputs)))
        wrong += [f"{name} has no pin {pin} of the listed direction" for pin in unknown]

        # The listed output drives its signal's net and at least one other pin.
        for pin in outputs:
            nets = pin_nets.get((name, pin), [])
            if pin != entry["output"]:
                if nets:
                    wrong.append(f"{name}/{pin} on {' '.join(nets)}, not listed")
            elif nets != [entry["output_net"]] or entry["output_net"] in tie_nets:
                wrong.append(f"{name}/{pin} " + (f"on {' '.join(nets)}" if nets else "open")
                             + f", wants {entry['output_net']}")
            elif len(design["nets"].get(entry["output_net"], [])) < 2:
                wrong.append(f"{name}/{pin} drives nothing on {entry['output_net']}")

        # Listed inputs sit on their signal's net and the others stay tied.
        for pin in inputs:
            nets = pin_nets.get((name, pin), [])
            wanted = entry["input_nets"].get(pin, level_net(name))
            if pin in entry["input_nets"]:
                wired_inputs += 1
                if wanted in tie_nets:
                    wrong.append(f"{name}/{pin} listed on tie net {wanted}")
                    continue
            if nets != [wanted]:
                wrong.append(f"{name}/{pin} " + (f"on {' '.join(nets)}" if nets else "open") + f", wants {wanted}")
        if name in design["scan_chain_names"]:
            wrong.append(f"{name} in the SCANCHAINS section")
    bad = {offender.split("/")[0].split()[0] for offender in wrong}
    report.add("used", not wrong,
               f"{len(used) - len(bad)} of {plural(len(used), 'listed spare')} on their listed nets "
               f"({wired_inputs} inputs and {len(used)} outputs listed, the other pins tied or open)",
               wrong)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell or macro LEF, repeatable")
    parser.add_argument("--halo", type=float, required=True, help="macro halo in um")
    parser.add_argument("--used", help="patch report whose 'spares' may be wired as it lists")
    args = parser.parse_args()

    try:
        plan = read_plan(args.plan)
        masters = read_masters(args.lef)
        used = read_used(args.used) if args.used else None
        design = read_def(args.def_file, plan["prefix"])
        print(f"{args.def_file}: {len(design['components'])} components")
        report = check(design, plan, masters, args.halo, used)
    except (OSError, ValueError, KeyError, DefError) as error:
        print(f"spare check: cannot run: {error}")
        print("spare check: FAIL")
        return 1
    failed = report.failed()
    if failed:
        print(f"spare check: {len(failed)} of {len(report.rows)} checks failed: {', '.join(failed)}: FAIL")
        return 1
    print(f"spare check: {len(report.rows)} of {len(report.rows)} checks passed: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
