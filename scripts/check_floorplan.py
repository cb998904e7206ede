#!/usr/bin/env python3
"""Hold a placed or finished palmela_ofe DEF and the layout settings to the floorplan and scan targets."""

import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys

# The outline is sized on the synthesized area times the scan growth. Three points
# of utilization either way, some 6% of the cell area, is the spread that port
# buffers and repair may add before the outline must be sized again.
UTILIZATION_TOLERANCE = (-0.03, 0.03)
KEEPOUT_SHARE_TOLERANCE = 0.01
KEEPOUT_ASPECT_TOLERANCE = 0.1
CENTRE_TOLERANCE = 0.5
NORTH_GAP_TOLERANCE = 1.5
CHANNEL_DEPTH = 4.0
CHANNEL_COVER = 0.8
SIGNAL_TOP = 7
POWER_LAYERS = {"M8", "M9"}
SUPPLY_NETS = {"VDD", "VSS"}
ORIENT_FROM_DEF = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def load_settings(path):
    os.environ.setdefault("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    script = (
        f"source {{{path}}}\n"
        "foreach name [lsort [info globals]] {\n"
        "  if {[array exists ::$name] || $name in {env argv argv0 argc auto_path tcl_interactive"
        " tcl_library tcl_patchLevel tcl_version tcl_platform tcl_pkgPath tcl_rcFileName errorInfo errorCode}} continue\n"
        "  puts [list $name [string map {\\n { }} [set ::$name]]]\n"
        "}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.strip("{}") if value.startswith("{") else value
    return settings


def words(value):
    return value.replace("{", " ").replace("}", " ").split()


def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        in_pin = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO":
                    name = fields[1]
                    masters[name] = {"size": None, "class": "", "pins": {}, "directions": {}, "supplies": set()}
                elif name and fields[0] == "SIZE":
                    masters[name]["size"] = (float(fields[1]), float(fields[3]))
                elif name and fields[0] == "CLASS":
                    masters[name]["class"] = " ".join(fields[1:]).rstrip(" ;")
                elif name and fields[0] == "PIN":
                    in_pin = fields[1]
                    masters[name]["pins"][in_pin] = []
                elif name and in_pin and fields[0] == "DIRECTION":
                    masters[name]["directions"][in_pin] = fields[1]
                elif name and in_pin and fields[0] == "USE" and fields[1] in ("POWER", "GROUND"):
                    masters[name]["supplies"].add(in_pin)
                elif name and in_pin and fields[0] == "RECT":
                    masters[name]["pins"][in_pin].append([float(v) for v in fields[1:5]])
                elif name and fields[0] == "END" and len(fields) > 1 and fields[1] == in_pin:
                    in_pin = None
    return masters


def liberty_paths(settings):
    tag = words(settings["corner_tags"])[1]
    paths = []
    for group in words(settings["lib_groups"]):
        for vt in words(settings["lib_vts"]):
            name = "asap7sc7p5t_" + group.replace("%s", vt, 1).replace("%s", tag, 1)
            paths.append(os.path.join(settings["platform"], "lib", "NLDM", name))
    return paths


def read_functions(path, wanted):
    functions = {}
    cell = pin = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        for line in liberty:
            line = line.strip()
            if line.startswith("cell ("):
                cell = line[6:line.index(")")].strip().strip('"')
                pin = None
            elif cell in wanted and line.startswith("pin ("):
                pin = line[5:line.index(")")].strip().strip('"')
            elif cell in wanted and pin and line.startswith("function"):
                functions.setdefault(cell, {})[pin] = line.split(":", 1)[1].strip().rstrip(";").strip().strip('"')
    return functions


def repeater_table(masters, used, settings):
    """Single-input cells among the masters in use, as master -> (input, output, inverts)."""
    candidates = {}
    for name in used:
        master = masters.get(name)
        if master is None or not master["class"].startswith("CORE") or master["class"] in ("CORE WELLTAP", "CORE SPACER"):
            continue
        signal = {pin: way for pin, way in master["directions"].items() if pin not in master["supplies"]}
        inputs = [pin for pin, way in signal.items() if way == "INPUT"]
        outputs = [pin for pin, way in signal.items() if way == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and len(signal) == 2:
            candidates[name] = (inputs[0], outputs[0])

    # Polarity comes from the Liberty function. The smallest libraries go
    # first and reading stops once every candidate is known.
    repeaters, unknown = {}, set(candidates)
    for path in sorted(liberty_paths(settings), key=os.path.getsize):
        if not unknown:
            break
        for cell, pins in read_functions(path, unknown).items():
            pin_in, pin_out = candidates[cell]
            function = pins.get(pin_out, "").replace(" ", "")
            if function in (pin_in, f"({pin_in})"):
                repeaters[cell] = (pin_in, pin_out, False)
            elif function in (f"!{pin_in}", f"(!{pin_in})", f"{pin_in}'"):
                repeaters[cell] = (pin_in, pin_out, True)
            unknown.discard(cell)
    return repeaters, unknown


def statements(section):
    return [part.strip() for part in section.split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    design = {}
    design["units"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(v) for v in die.groups()]
    design["rows"] = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        design["rows"].append([int(v) for v in match.groups()[1:]])

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return found.group(1) if found else ""

    design["components"] = {}
    for item in statements(section("COMPONENTS")):
        fields = item.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", item)
        design["components"][fields[1]] = {
            "master": fields[2],
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["pins"] = {}
    for item in statements(section("PINS")):
        fields = item.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        layer = re.search(r"\+ LAYER (\S+)", item)
        direction = re.search(r"\+ DIRECTION (\S+)", item)
        design["pins"][fields[1]] = {
            "special": "+ SPECIAL" in item,
            "direction": direction.group(1) if direction else None,
            "at": (int(place.group(2)), int(place.group(3))) if place else None,
            "layer": layer.group(1) if layer else None,
        }
    design["blockages"] = []
    for item in statements(section("BLOCKAGES")):
        kind = re.match(r"- (LAYER (\S+)|PLACEMENT)", item)
        for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            design["blockages"].append((kind.group(2) or "PLACEMENT", [int(v) for v in rect.groups()]))
    design["nets"] = {}
    design["net_layers"] = {}
    for item in statements(section("NETS")):
        name = item.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", item.split("+")[0])
        design["net_layers"][name] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", item))
    design["special"] = []
    for item in statements(section("SPECIALNETS")):
        name = item.split()[1]
        for layer, width, x0, y0, rest in re.findall(r"(?:ROUTED|NEW) (M\d+) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) (\( [^)]*\))?", item):
            end = re.match(r"\( (\S+) (\S+) \)", rest) if rest else None
            x1 = x0 if not end or end.group(1) == "*" else end.group(1)
            y1 = y0 if not end or end.group(2) == "*" else end.group(2)
            design["special"].append((name, layer, int(width), int(x0), int(y0), int(x1), int(y1)))
        for layer, x0, y0, x1, y1 in re.findall(r"\+ RECT (M\d+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item):
            design["special"].append((name, layer, 0, int(x0), int(y0), int(x1), int(y1)))
    return design


class Report:
    def __init__(self):
        self.rows = []

    def add(self, check, ok, detail):
        self.rows.append((check, ok, detail))

    def note(self, line):
        self.rows.append((None, None, line))

    def checks(self):
        return [row for row in self.rows if row[0] is not None]

    def failed(self):
        return [row for row in self.checks() if row[1] is False]

    def skipped(self):
        return [row for row in self.checks() if row[1] is None]

    def show(self):
        width = max((len(row[0]) for row in self.checks()), default=0)
        for check, ok, detail in self.rows:
            if check is None:
                print(f"      {detail}")
            else:
                print(f"{'pass' if ok else 'skip' if ok is None else 'FAIL'}  {check:<{width}}  {detail}")


def cell_groups(netlist, clock_ports, hold_cells):
    """Standard cells by origin, as group -> (cells, area in um2)."""
    design, masters, repeaters = netlist.design, netlist.masters, netlist.repeaters

    tree = set()
    queue = [netlist.net_at[("PIN", port)] for port in clock_ports if ("PIN", port) in netlist.net_at]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for comp, pin in netlist.nets.get(net, []):
            if comp == "PIN":
                continue
            master = netlist.master(comp)
            if master in repeaters and pin == repeaters[master][0]:
                tree.add(comp)
                queue.append(netlist.net_at.get((comp, repeaters[master][1])))
            elif master.startswith("ICG") and pin == "CLK":
                queue.append(netlist.net_at.get((comp, "GCLK")))

    groups = {name: [0, 0.0] for name in
              ("logic and flops", "tap cells", "clock tree", "hold", "repair and port buffers", "fill and decap")}
    for name, comp in design["components"].items():
        master = masters[comp["master"]]
        if not master["class"].startswith("CORE"):
            continue
        if master["class"] == "CORE SPACER":
            group = "fill and decap"
        elif master["class"] == "CORE WELLTAP":
            group = "tap cells"
        elif name in tree:
            group = "clock tree"
        elif comp["master"] in hold_cells or name.startswith("hold"):
            group = "hold"
        # Synthesis names its cells _N_ or after their register, and repair by
        # a prefix such as rebuffer, split or input.
        elif comp["master"] in repeaters and not re.match(r"_|\\|.*[.$]", name):
            group = "repair and port buffers"
        else:
            group = "logic and flops"
        groups[group][0] += 1
        groups[group][1] += master["size"][0] * master["size"][1]
    return {name: tuple(value) for name, value in groups.items()}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def placed_box(component, masters, units):
    master = masters[component["master"]]
    width, height = master["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return [x, y, x + round(width * units), y + round(height * units)]


def macro_slot(name, master):
    numbers = re.findall(r"\d+", re.sub(r"fakeram\w*|u_macro", "", name))
    if len(numbers) != 1:
        return None
    for kind, wanted in (("ring", "fakeram7_256x256"), ("row", "fakeram_256x128"), ("cost", "fakeram_256x128")):
        if f"{kind}_mem" in name and master == wanted:
            return f"{kind},{numbers[0]}"
    return None


def pin_edge(master, orient):
    xs = [rect[0] for rects in master["pins"].values() for rect in rects]
    width = master["size"][0]
    left = sum(1 for x in xs if x < width / 2)
    edge = "west" if left >= len(xs) / 2 else "east"
    if orient in ("MY", "R180"):
        edge = "east" if edge == "west" else "west"
    return edge


def is_scan_flop(master):
    return master.startswith("SDFH")


def is_flop(master):
    return master.startswith(("SDFH", "DFF"))


class Netlist:
    def __init__(self, design, masters, repeaters, unknown):
        self.design = design
        self.masters = masters
        self.repeaters = repeaters
        self.unknown = unknown
        self.nets = design["nets"]
        self.net_at = {}
        for net, pins in self.nets.items():
            for comp, pin in pins:
                self.net_at.setdefault((comp, pin), net)

    def master(self, comp):
        return self.design["components"][comp]["master"]

    def driver(self, net):
        for comp, pin in self.nets.get(net, []):
            if comp == "PIN":
                if self.design["pins"].get(pin, {}).get("direction") == "INPUT":
                    return ("PIN", pin)
            elif self.masters.get(self.master(comp), {}).get("directions", {}).get(pin) == "OUTPUT":
                return (comp, pin)
        return None

    def clock_port(self, comp):
        net = self.net_at.get((comp, "CLK"))
        for _ in range(256):
            source = self.driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.master(source[0])
            if master.startswith("ICG"):
                net = self.net_at.get((source[0], "CLK"))
            elif master in self.repeaters:
                net = self.net_at.get((source[0], self.repeaters[master][0]))
            else:
                return None
        return None

    def data_source(self, comp):
        net = self.net_at.get((comp, "D"))
        for _ in range(256):
            source = self.driver(net) if net else None
            if source is None or source[0] == "PIN":
                return None
            master = self.master(source[0])
            if is_flop(master):
                return source[0]
            if master not in self.repeaters:
                return None
            net = self.net_at.get((source[0], self.repeaters[master][0]))
        return None

    def source_through_repeaters(self, net):
        """The driver of a net behind any repeaters, and the inversions on the way."""
        inversions = 0
        for _ in range(256):
            source = self.driver(net) if net else None
            if source is None or source[0] == "PIN":
                return source, inversions
            master = self.master(source[0])
            if master not in self.repeaters:
                return source, inversions
            inversions += self.repeaters[master][2]
            net = self.net_at.get((source[0], self.repeaters[master][0]))
        return None, inversions

    def scan_loads(self, net):
        """Scan inputs, scan outputs and unclassed cells that a net reaches through repeaters."""
        found = []
        queue = [(net, 0, 0)]
        seen = set()
        while queue:
            current, inversions, passed = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for comp, pin in self.nets.get(current, []):
                if comp == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inversions, passed))
                    continue
                master = self.master(comp)
                if pin == "SI" and is_scan_flop(master):
                    found.append(("flop", comp, inversions, passed))
                elif master in self.repeaters and pin == self.repeaters[master][0]:
                    output = self.net_at.get((comp, self.repeaters[master][1]))
                    if output:
                        queue.append((output, inversions + self.repeaters[master][2], passed + 1))
                elif master in self.unknown:
                    found.append(("unknown", comp, inversions, passed))
        return found


def trace_chains(netlist, count):
    chains = []
    for index in range(count):
        chain = {"flops": [], "repeaters": 0, "inversions": 0, "odd_links": 0, "complete": False, "problem": ""}
        net = netlist.net_at.get(("PIN", f"scan_in[{index}]"))
        if net is None:
            chain["problem"] = f"scan_in[{index}] is on no net"
        on_chain = set()
        while net is not None:
            found = netlist.scan_loads(net)
            strange = [item for item in found if item[0] == "unknown"]
            if strange:
                chain["problem"] = f"net {net} reaches {netlist.master(strange[0][1])}, whose function is not in the Liberty"
                break
            if not found:
                chain["problem"] = f"net {net} reaches no scan input and no scan_out"
                break
            if len(found) > 1:
                names = ", ".join(item[1] for item in found[:3])
                chain["problem"] = f"net {net} forks to {len(found)} scan inputs and outputs ({names})"
                break
            kind, name, inversions, passed = found[0]
            chain["repeaters"] += passed
            chain["inversions"] += inversions
            chain["odd_links"] += inversions % 2
            if kind == "port":
                chain["complete"] = name == f"scan_out[{index}]"
                if not chain["complete"]:
                    chain["problem"] = f"ends at {name}"
                break
            if name in on_chain:
                chain["problem"] = f"loops back to {name}"
                break
            on_chain.add(name)
            chain["flops"].append(name)
            chain["inversions"] += 1
            net = netlist.net_at.get((name, "QN"))
            if net is None:
                chain["problem"] = f"{name}/QN drives nothing"
        chain["domains"] = sorted({str(netlist.clock_port(flop)) for flop in chain["flops"]})
        last_source = netlist.data_source(chain["flops"][-1]) if chain["flops"] else None
        chain["first_stage_end"] = bool(last_source and netlist.clock_port(last_source) != netlist.clock_port(chain["flops"][-1]))
        chains.append(chain)
    return chains


def floorplan_checks(report, design, masters, settings, netlist):
    units = design["units"]
    row_height = round(float(settings["row_height"]) * units)

    def um(value):
        return value / units

    die = design["die"]
    die_w, die_h = um(die[2] - die[0]), um(die[3] - die[1])
    report.add("die", abs(die_w - float(settings["die_width"])) < 0.01 and abs(die_h - float(settings["die_height"])) < 0.01,
               f"{die_w:.2f} x {die_h:.2f} um, settings {float(settings['die_width']):.2f} x {float(settings['die_height']):.2f}")
    report.add("die aspect", abs(die_w / die_h - float(settings["aspect"])) < 0.02, f"{die_w / die_h:.3f} wide over tall")

    # keep-out
    kx, ky = float(settings["keepout_x"]), float(settings["keepout_y"])
    kw, kh = float(settings["keepout_width"]), float(settings["keepout_height"])
    keepout = [round(kx * units), round(ky * units), round((kx + kw) * units), round((ky + kh) * units)]
    share = kw * kh / (die_w * die_h)
    report.add("keep-out share", abs(share - float(settings["keepout_share"])) <= KEEPOUT_SHARE_TOLERANCE,
               f"{100 * share:.1f}% of the outline, {kw:.2f} x {kh:.2f} um")
    report.add("keep-out aspect", abs(kw / kh - float(settings["keepout_aspect"])) <= KEEPOUT_ASPECT_TOLERANCE, f"{kw / kh:.3f}")
    report.add("keep-out centred", abs(kx + kw / 2 - die_w / 2) <= CENTRE_TOLERANCE, f"centre x {kx + kw / 2:.2f} um on a die of {die_w:.2f}")
    north_gap = die_h - (ky + kh)
    report.add("keep-out north channel", abs(north_gap - float(settings["keepout_north_gap"])) <= NORTH_GAP_TOLERANCE,
               f"{north_gap:.2f} um to the north edge")
    layers_blocked = {layer for layer, rect in design["blockages"] if rect == keepout}
    wanted = {"PLACEMENT"} | {f"M{n}" for n in range(1, 10)}
    report.add("keep-out blockages", wanted <= layers_blocked,
               "missing: " + " ".join(sorted(wanted - layers_blocked)) if wanted - layers_blocked else "placement and M1 to M9")
    rows_inside = [row for row in design["rows"]
                   if overlaps([row[0], row[1], row[0] + row[2] * row[4], row[1] + row_height], keepout)]
    report.add("keep-out rows", not rows_inside, f"{len(rows_inside)} rows cross it")
    cells_inside = [name for name, comp in design["components"].items()
                    if comp["at"] and comp["master"] in masters and masters[comp["master"]]["size"]
                    and overlaps(placed_box(comp, masters, units), keepout)]
    report.add("keep-out cells", not cells_inside, f"{len(cells_inside)} cells inside" + (f", such as {cells_inside[0]}" if cells_inside else ""))
    wires_inside = []
    for name, layer, width, x0, y0, x1, y1 in design["special"]:
        half = width // 2
        if x0 == x1:
            box = [x0 - half, min(y0, y1), x0 + half, max(y0, y1)]
        else:
            box = [min(x0, x1), y0 - half, max(x0, x1), y0 + half]
        if overlaps(box, keepout):
            wires_inside.append(f"{name} {layer}")
    report.add("keep-out supply wires", not wires_inside, f"{len(wires_inside)} inside" + (f", such as {wires_inside[0]}" if wires_inside else ""))

    # macros
    halo = float(settings["macro_halo"])
    orientations = dict(zip(words(settings["macro_orientations"])[0::2], words(settings["macro_orientations"])[1::2]))
    macros = {name: comp for name, comp in design["components"].items()
              if comp["master"] in masters and masters[comp["master"]]["class"].startswith("BLOCK")}
    report.add("macro count", len(macros) == len(orientations), f"{len(macros)} placed, {len(orientations)} slots")
    slots_seen = {}
    boxes = {}
    for name, comp in sorted(macros.items()):
        master = masters[comp["master"]]
        slot = macro_slot(name, comp["master"])
        orient = ORIENT_FROM_DEF.get(comp["orient"], comp["orient"])
        box = placed_box(comp, masters, units)
        boxes[name] = box
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        report.add(f"macro {name} inside", inside, f"{um(box[0]):.3f} {um(box[1]):.3f} to {um(box[2]):.3f} {um(box[3]):.3f}")
        if slot is None or slot in slots_seen:
            report.add(f"macro {name} slot", False, "no slot or a slot taken twice")
            continue
        slots_seen[slot] = name
        report.add(f"macro {name} orientation", orient == orientations.get(slot), f"{orient}, slot {slot} wants {orientations.get(slot)}")
        edge = pin_edge(master, orient)
        if edge == "east":
            strip = [box[2] + round(halo * units), box[1], box[2] + round((halo + CHANNEL_DEPTH) * units), box[3]]
        else:
            strip = [box[0] - round((halo + CHANNEL_DEPTH) * units), box[1], box[0] - round(halo * units), box[3]]
        covered = set()
        for row in design["rows"]:
            row_box = [row[0], row[1], row[0] + row[2] * row[4], row[1] + row_height]
            if overlaps(row_box, strip):
                covered.add(row[1])
        cover = len(covered) * row_height / (box[3] - box[1])
        report.add(f"macro {name} pin channel", cover >= CHANNEL_COVER, f"pins face {edge}, rows cover {100 * min(cover, 1):.0f}% of the edge")
    names = sorted(boxes)
    clashes = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlaps(boxes[a], boxes[b])]
    report.add("macro overlaps", not clashes, f"{len(clashes)} pairs overlap")

    # utilization over the free area
    groups = cell_groups(netlist, words(settings["scan_clock_ports"]), words(settings.get("hold_cells", "")))
    counted = {group: area for group, (cells, area) in groups.items() if group != "fill and decap"}
    cell_area = sum(counted.values())
    footprint = sum((masters[c["master"]]["size"][0] + 2 * halo) * (masters[c["master"]]["size"][1] + 2 * halo) for c in macros.values())
    free = die_w * die_h - kw * kh - footprint
    utilization = cell_area / free
    target = float(settings["utilization"])
    low, high = target + UTILIZATION_TOLERANCE[0], target + UTILIZATION_TOLERANCE[1]
    report.add("utilization", low <= utilization <= high,
               f"{100 * utilization:.1f}% of {free:.0f} um2 free ({cell_area:.0f} um2 of cells), target {100 * target:.0f}% within {100 * low:.0f} to {100 * high:.0f}")
    for group, (cells, area) in groups.items():
        share = f"{100 * area / free:4.1f}%" if group in counted else "   - "
        report.note(f"  {group:<24} {cells:>7} cells {area:>9.1f} um2  {share}  {'counted' if group in counted else 'not counted'}")

    # pins by side
    sides = {"west": words(settings["west_pins"]), "east": words(settings["east_pins"]), "south": words(settings["south_pins"])}
    wrong = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        if pin["at"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["at"]
        reach = units // 2
        side = ("west" if x - die[0] <= reach else "east" if die[2] - x <= reach
                else "south" if y - die[1] <= reach else "north" if die[3] - y <= reach else "inside")
        expected = [s for s, patterns in sides.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)]
        if expected != [side]:
            wrong.append(f"{name} on {side}, wants {' '.join(expected) or 'no side'}")
    report.add("pin sides", not wrong, f"{len(design['pins'])} pins" + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else ""))
    high_pins = [n for n, p in design["pins"].items() if not p["special"] and p["layer"] and int(p["layer"][1:]) > SIGNAL_TOP]
    report.add("pin layers", not high_pins, f"{len(high_pins)} pins above M{SIGNAL_TOP}")

    # routing layers
    for key in ("signal_layers", "clock_layers"):
        low_layer, high_layer = [int(v[1:]) for v in settings[key].split("-")]
        report.add(f"settings {key}", 1 <= low_layer <= high_layer <= SIGNAL_TOP, settings[key])
    signal_high = sorted(name for name, layers in design["net_layers"].items() if layers & POWER_LAYERS)
    report.add("signal nets on M8 and M9", not signal_high, f"{len(signal_high)} nets" + (f", such as {signal_high[0]}" if signal_high else ""))
    other_supply = sorted({name for name, layer, *_ in design["special"] if layer in POWER_LAYERS and name not in SUPPLY_NETS})
    report.add("M8 and M9 power only", not other_supply, "other nets: " + " ".join(other_supply) if other_supply else "VDD and VSS alone")
    report.add("M8 and M9 straps", {layer for _, layer, *_ in design["special"]} >= POWER_LAYERS, "supply straps present on both")



def scan_checks(report, netlist, settings, gated_macros=False, spare_prefix=None):
    design = netlist.design
    chain_count = int(settings["scan_chains"])
    fabric = int(settings["scan_fabric_chains"])
    ports = words(settings["scan_clock_ports"])
    chains = trace_chains(netlist, chain_count)
    lengths = {}
    for index, chain in enumerate(chains):
        domain = ports[1] if index >= chain_count - fabric else ports[0]
        lengths.setdefault(domain, []).append(len(chain["flops"]))
        # The stitch wires each QN straight to the next SI, and repair must keep
        # the polarity of every load, so a link may only hold inverter pairs.
        ok = (chain["complete"] and chain["flops"] and chain["domains"] == [domain]
              and not chain["first_stage_end"] and not chain["odd_links"])
        detail = (f"{len(chain['flops'])} flops on {' '.join(chain['domains']) or 'nothing'}, wants {domain}, "
                  f"{chain['repeaters']} repeaters, {'inverting' if chain['inversions'] % 2 else 'not inverting'}")
        if chain["problem"]:
            detail += f"; {chain['problem']}"
        elif not chain["complete"]:
            detail += f"; does not reach scan_out[{index}]"
        if chain["odd_links"]:
            detail += f"; an odd number of inverters on {chain['odd_links']} of its links"
        if chain["first_stage_end"]:
            detail += "; ends on a synchronizer's first stage"
        report.add(f"scan chain {index}", bool(ok), detail)

    # The stitch splits each domain's flops evenly over its chains.
    for domain, counts in lengths.items():
        spread = f"{min(counts)}" if min(counts) == max(counts) else f"{min(counts)} to {max(counts)}"
        report.add(f"scan chain lengths {domain}", max(counts) - min(counts) <= 1 and min(counts) > 0,
                   f"{len(counts)} chain{'s' if len(counts) > 1 else ''} of {spread} flops")

    spares = set()
    if spare_prefix is not None:
        spares = {name for name, comp in design["components"].items()
                  if is_flop(comp["master"]) and name.startswith(spare_prefix)}
    scan_flops = {name for name, comp in design["components"].items() if is_scan_flop(comp["master"])} - spares
    placements = {}
    for index, chain in enumerate(chains):
        for flop in chain["flops"]:
            placements.setdefault(flop, []).append(index)
    twice = sorted(flop for flop, indices in placements.items() if len(indices) > 1)
    missing = sorted(scan_flops - set(placements))
    report.add("scan flops on one chain each", not twice and not missing,
               f"{len(set(placements) & scan_flops)} of {len(scan_flops)} on a chain"
               + (f"; {len(missing)} on none, such as {missing[0]}" if missing else "")
               + (f"; {len(twice)} on two chains, such as {twice[0]}" if twice else ""))

    # Spare flops have their inputs tied off and stay out of the stitch.
    if spare_prefix is not None:
        chained = sorted(spares & set(placements))
        report.add("spare flops on no chain", bool(spares) and not chained,
                   f"{len(spares)} flops named {spare_prefix}*, {len(chained)} on a chain"
                   + (f", such as {chained[0]} on chain {placements[chained[0]][0]}" if chained else ""))
        names = sorted(spares)
        for start in range(0, len(names), 6):
            report.note("  " + " ".join(names[start:start + 6]))

    plain = [n for n, c in design["components"].items() if c["master"].startswith("DFF") and n not in spares]
    wanted = 2 * len(words(settings["reset_ports"]))
    report.add("unscanned flops", len(plain) == wanted, f"{len(plain)} plain flops, wants the {wanted} of the reset synchronizers")

    # Every clock gate is open in test mode, or the flops behind it don't shift.
    gates = sorted(name for name, comp in design["components"].items() if comp["master"].startswith("ICG"))
    wrong = []
    for gate in gates:
        source, inversions = netlist.source_through_repeaters(netlist.net_at.get((gate, "SE")))
        if source != ("PIN", "test_mode") or inversions % 2:
            wrong.append(gate)
    report.add("clock gate test enables", bool(gates) and not wrong,
               f"{len(gates) - len(wrong)} of {len(gates)} gates take SE from test_mode"
               + (f"; not {wrong[0]}" if wrong else ""))

    if gated_macros:
        macros = sorted(name for name, comp in design["components"].items()
                        if netlist.masters.get(comp["master"], {}).get("class", "").startswith("BLOCK"))
        ungated = []
        for macro in macros:
            source, _ = netlist.source_through_repeaters(netlist.net_at.get((macro, "clk")))
            if source is None or source[0] == "PIN" or not netlist.master(source[0]).startswith("ICG") or source[0] in wrong:
                ungated.append(macro)
            elif netlist.clock_port(source[0]) != ports[0]:
                ungated.append(macro)
        report.add("macro clock gates", bool(macros) and not ungated,
                   f"{len(macros) - len(ungated)} of {len(macros)} macros clocked from a gate on {ports[0]}"
                   + (f"; not {ungated[0]}" if ungated else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--only", choices=("floorplan", "scan"), help="run one group of checks")
    parser.add_argument("--before-scan", action="store_true", help="the DEF predates the scan stitch")
    parser.add_argument("--gated-macros", action="store_true", help="each macro's clock comes from its own clock gate")
    parser.add_argument("--spare-prefix", help="flops named with this prefix are spares: listed, on no chain and not missed")
    args = parser.parse_args()

    settings = load_settings(args.settings)
    lef_paths = words(settings["cell_lefs"]) + words(settings["macro_lefs"])
    masters = read_lef_masters(lef_paths)
    design = read_def(args.def_file)
    used = {comp["master"] for comp in design["components"].values()}
    missing = sorted(used - set(masters))
    if missing:
        print(f"FAIL  masters  {len(missing)} masters of the DEF are in no LEF, such as {missing[0]}")
        return 2
    repeaters, unknown = repeater_table(masters, used, settings)
    netlist = Netlist(design, masters, repeaters, unknown)
    report = Report()
    print(f"{args.def_file}: {len(design['components'])} components, {len(design['nets'])} nets, "
          f"{len(repeaters)} repeater masters ({sum(1 for r in repeaters.values() if r[2])} inverting)"
          + (f", {len(unknown)} single-input masters without a function" if unknown else ""))

    if args.only in (None, "floorplan"):
        floorplan_checks(report, design, masters, settings, netlist)
    if args.only in (None, "scan"):
        if args.before_scan:
            report.add("scan chains", None, "not run: the DEF predates the stitch (--before-scan)")
        else:
            scan_checks(report, netlist, settings, args.gated_macros, args.spare_prefix)

    report.show()
    failed, skipped = report.failed(), report.skipped()
    print(f"{len(report.checks()) - len(failed) - len(skipped)} passed, {len(failed)} failed"
          + (f", {len(skipped)} not run" if skipped else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
