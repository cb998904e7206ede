#!/usr/bin/env python3
"""Compare two GDS files of one block layer by layer and fail if a frozen mask layer differs."""

import argparse
import collections
import os
import re
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PURPOSES = ("drawing", "pin", "label", "net", "blockage")
FIRST_METAL = "M1"


class MaskError(Exception):
    pass


def split_name(name):
    """Base layer and purpose of a kit layer name such as 'M1 pin', 'V0 PIN' or 'M1.LABEL'."""
    name = name.strip()
    if "." in name:
        base, _, purpose = name.rpartition(".")
        return base, purpose.lower()
    words = name.split()
    if len(words) > 1 and words[-1].lower() in PURPOSES:
        return "_".join(words[:-1]), words[-1].lower()
    return "_".join(words), "drawing"


def parse_number(text, where):
    match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s*(@\d+)?\s*", text or "")
    if not match:
        raise MaskError(f"{where}: unparsed layer source '{text}'")
    return int(match.group(1)), int(match.group(2))


def read_xml(path):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise MaskError(f"layer map {path} unreadable: {error}")


def read_kit_layers(lyt_path, lyp_path, extra):
    """Names of every layer number the kit knows, and the order of its routing stack."""
    tech = read_xml(lyt_path)
    if tech.tag != "technology":
        raise MaskError(f"{lyt_path} is not a KLayout technology file")
    if lyp_path is None:
        lyp_name = (tech.findtext("layer-properties_file") or "").strip()
        if not lyp_name:
            raise MaskError(f"{lyt_path} names no layer properties file")
        lyp_path = os.path.join(os.path.dirname(lyt_path), lyp_name)
    properties = read_xml(lyp_path)
    if properties.tag != "layer-properties":
        raise MaskError(f"{lyp_path} is not a KLayout layer properties file")

    names = {}

    # layer properties of the kit
    for entry in properties.iter("properties"):
        if entry.find("group-members") is not None:
            continue
        number = parse_number(entry.findtext("source"), lyp_path)
        name = (entry.findtext("name") or "").strip()
        # The kit's names repeat the number in front, as in '19   / 251   M1 pin'.
        prefix = re.match(r"(\d+)\s*/\s*(\d+)\s+", name)
        if prefix:
            if (int(prefix.group(1)), int(prefix.group(2))) != number:
                raise MaskError(f"{lyp_path}: name '{name}' does not match its source {number[0]}/{number[1]}")
            name = name[prefix.end():]
        if name:
            names[number] = split_name(name)
        else:
            names.setdefault(number, None)

    # LEF/DEF layer map, which the flow's merge reads
    lefdef_map = tech.findtext("reader-options/lefdef/layer-map") or ""
    for item in re.findall(r"'([^']*)'", lefdef_map):
        name, colon, number = item.partition(":")
        if not colon:
            raise MaskError(f"{lyt_path}: unparsed LEF/DEF layer map entry '{item}'")
        number = parse_number(number, lyt_path)
        if names.get(number) is None:
            names[number] = split_name(name)
    if not names:
        raise MaskError(f"{lyp_path} and {lyt_path} name no layers")

    for number, name in extra.items():
        if number in names:
            raise MaskError(f"extra layer {number[0]}/{number[1]} is already in the kit map as {names[number]}")
        names[number] = split_name(name)

    for number, name in list(names.items()):
        if name is None:
            names[number] = (f"L{number[0]}D{number[1]}", "drawing")

    # routing stack from the connectivity: lower conductor, via, upper conductor
    connections = []
    for node in tech.iter("connection"):
        parts = [part.strip() for part in (node.text or "").split(",")]
        if len(parts) != 3 or not all(parts):
            raise MaskError(f"{lyt_path}: unparsed connection '{node.text}'")
        connections.append(parts)
    if not connections:
        raise MaskError(f"{lyt_path} has no connectivity, so the routing stack is unknown")
    uppers = {upper for _, _, upper in connections}
    levels = {lower: 0 for lower, _, _ in connections if lower not in uppers}
    for _ in connections:
        for lower, via, upper in connections:
            if lower in levels:
                levels[via] = max(levels.get(via, 0), levels[lower] + 1)
                levels[upper] = max(levels.get(upper, 0), levels[lower] + 2)
    if FIRST_METAL not in levels:
        raise MaskError(f"{lyt_path}: {FIRST_METAL} is not in the connectivity")
    return names, levels


class Rules:
    """Group and rule of each base layer: frozen, allowed or report-only."""

    def __init__(self, spec, report_only, levels, bases):
        self.levels = levels
        self.report_only = set(report_only)
        self.first_metal = levels[FIRST_METAL]
        self.frozen_names, self.below, self.above = set(), [], []
        known = set(levels) | set(bases)
        for item in (part.strip() for part in spec.split(",")):
            if not item:
                continue
            keyword, dash, name = item.partition("-")
            if dash and keyword in ("below", "above"):
                if name not in levels:
                    raise MaskError(f"frozen rule '{item}': {name} is not in the routing stack")
                (self.below if keyword == "below" else self.above).append(levels[name])
            elif item in known:
                self.frozen_names.add(item)
            else:
                raise MaskError(f"frozen rule '{item}': no such layer in the kit map")
        if not (self.frozen_names or self.below or self.above):
            raise MaskError("the frozen rule names no layer")

    def group(self, base):
        if base in self.report_only:
            return "non-mask"
        level = self.levels.get(base)
        if level is not None and level >= self.first_metal:
            return "metal"
        return "base"

    def rule(self, base):
        level = self.levels.get(base)
        if base in self.frozen_names:
            return "frozen"
        if base in self.report_only:
            return "report"
        # Every layer outside the routing stack is a device or marker layer of the cells.
        if any(level is None or level < bound for bound in self.below):
            return "frozen"
        if level is not None and any(level > bound for bound in self.above):
            return "frozen"
        return "allowed"


def open_layout(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"{path} unreadable: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise MaskError(f"{path} has no cell {top_name}")
    return layout, top


def flat_counts(layout, top):
    """Shapes and texts of each layer as the flattened top cell holds them."""
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        count = placements.get(index, 0)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += count * instance.cell_inst.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = texts = 0
        for index, count in placements.items():
            cell_shapes = layout.cell(index).shapes(layer)
            if cell_shapes.is_empty():
                continue
            cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            texts += count * cell_texts
            shapes += count * (cell_shapes.size() - cell_texts)
        counts[(info.layer, info.datatype)] = (shapes, texts)
    return counts


def flat_texts(layout, top, layer):
    texts = collections.Counter()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        texts[(text.string, text.x, text.y)] += 1
        shapes.next()
    return texts


class Collector(db.TileOutputReceiver):
    def __init__(self):
        self.lock = threading.Lock()
        self.area = 0
        self.where = db.Box()

    def put(self, ix, iy, tile, value, dbu, clip):
        with self.lock:
            if isinstance(value, db.Box):
                self.where += value
            else:
                self.area += value


def xor_layers(old, new, numbers, threads, tile):
    """XOR area and its bounding box for each layer, tile by tile on the flattened shapes."""
    processor = db.TilingProcessor()
    processor.dbu = old[0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    collectors = {}
    for index, number in enumerate(numbers):
        processor.input(f"a{index}", old[1].begin_shapes_rec(old[0].layer(*number)))
        processor.input(f"b{index}", new[1].begin_shapes_rec(new[0].layer(*number)))
        collectors[number] = Collector()
        processor.output(f"o{index}", collectors[number])
        # A layout that fits into one tile is processed without tiles, and _tile is nil then.
        processor.queue(f"var x{index} = a{index} ^ b{index}; "
                        f"_output(o{index}, is_nil(_tile) ? x{index}.area : x{index}.area(_tile.bbox)); "
                        f"_output(o{index}, is_nil(_tile) ? x{index}.bbox : (x{index} & _tile).bbox)")
    if numbers:
        processor.execute("layer XOR")
    areas = {number: collector.area for number, collector in collectors.items()}
    boxes = {number: collector.where for number, collector in collectors.items() if not collector.where.empty()}
    return areas, boxes


def parse_extra(items):
    extra = {}
    for item in items:
        number, equals, name = item.partition("=")
        if not equals or not name.strip():
            raise MaskError(f"--extra-layer '{item}' is not L/D=NAME")
        extra[parse_number(number, "--extra-layer")] = name.strip()
    return extra


def kit_rules(args):
    names, levels = read_kit_layers(args.lyt, args.lyp, parse_extra(args.extra_layer))
    report_only = [name.strip() for name in args.report_only.split(",") if name.strip()]
    return names, Rules(args.frozen, report_only, levels, {base for base, _ in names.values()}), report_only


def label_of(name):
    base, purpose = name
    return base if purpose == "drawing" else f"{base}.{purpose.upper()}"


def list_kit(args):
    names, rules, _ = kit_rules(args)
    lines = [f"{'layer':<16}{'gds':<9}{'group':<10}rule"]
    for number in sorted(names):
        base = names[number][0]
        lines.append(f"{label_of(names[number]):<16}{number[0]}/{number[1]:<{8 - len(str(number[0]))}}"
                     f"{rules.group(base):<10}{rules.rule(base)}")
    return lines


def compare(args):
    started = time.time()
    names, rules, report_only = kit_rules(args)

    for path in (args.old, args.new):
        if not os.path.isfile(path):
            raise MaskError(f"no GDS file {path}")
    old = open_layout(args.old, args.top)
    new = open_layout(args.new, args.top)
    if abs(old[0].dbu - new[0].dbu) > 1e-12:
        raise MaskError(f"database units differ: {old[0].dbu} against {new[0].dbu}")
    dbu = old[0].dbu
    loaded = time.time()

    counts_old = flat_counts(*old)
    counts_new = flat_counts(*new)
    numbers = sorted(set(counts_old) | set(counts_new))
    with_polygons = [n for n in numbers if counts_old.get(n, (0, 0))[0] or counts_new.get(n, (0, 0))[0]]
    counted = time.time()
    areas, boxes = xor_layers(old, new, with_polygons, args.threads, args.tile)
    xored = time.time()
    text_changes = {}
    for number in numbers:
        if counts_old.get(number, (0, 0))[1] or counts_new.get(number, (0, 0))[1]:
            texts_old = flat_texts(old[0], old[1], old[0].layer(*number))
            texts_new = flat_texts(new[0], new[1], new[0].layer(*number))
            text_changes[number] = sum(((texts_old - texts_new) + (texts_new - texts_old)).values())

    rows, changed, frozen_changed, unknown = [], [], [], []
    for number in numbers:
        known = number in names
        base = names.get(number, (f"L{number[0]}D{number[1]}", "drawing"))[0]
        label = label_of(names.get(number, (f"L{number[0]}D{number[1]}", "drawing")))
        group = rules.group(base) if known else "unknown"
        rule = rules.rule(base) if known else "unknown"
        shapes_old, texts_old = counts_old.get(number, (0, 0))
        shapes_new, texts_new = counts_new.get(number, (0, 0))
        area = areas.get(number, 0) * dbu * dbu
        texts = text_changes.get(number, 0)
        differs = areas.get(number, 0) > 0 or texts > 0
        status = "changed" if differs else "same"
        if differs:
            changed.append(label)
            if rule == "frozen":
                frozen_changed.append(label)
        if not known:
            unknown.append(f"{number[0]}/{number[1]}")
        where = ""
        if number in boxes:
            box = boxes[number].to_dtype(dbu)
            where = f"({box.left:.3f},{box.bottom:.3f};{box.right:.3f},{box.top:.3f})"
        note = "counts differ" if not differs and (shapes_old, texts_old) != (shapes_new, texts_new) else ""
        rows.append((label, f"{number[0]}/{number[1]}", group, rule, shapes_old, shapes_new, texts_old, texts_new,
                     f"{area:.6g}", texts, status, where or note))

    header = ("layer", "gds", "group", "rule", "old shapes", "new shapes", "old texts", "new texts",
              "xor um2", "xor texts", "status", "where")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    lines = [f"old {args.old}", f"new {args.new}", f"top {args.top}, frozen rule {args.frozen}, "
             f"report-only {','.join(report_only) or 'none'}, {args.threads} threads, {args.tile} um tiles"]
    for row in [header] + rows:
        cells = [str(value).ljust(widths[i]) if i < 4 or i >= 10 else str(value).rjust(widths[i])
                 for i, value in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
    lines.append(f"read {loaded - started:.1f} s, counted {counted - loaded:.1f} s, polygon XOR {xored - counted:.1f} s, "
                 f"texts {time.time() - xored:.1f} s")
    failed = bool(frozen_changed or unknown)
    verdict = f"mask check: changed {' '.join(changed) or 'none'}, frozen {' '.join(frozen_changed) or 'none'}"
    if unknown:
        verdict += f", not in the kit map {' '.join(unknown)}"
    lines.append(f"{verdict}: {'FAIL' if failed else 'PASS'}")
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", nargs="?", help="GDS of the earlier release")
    parser.add_argument("new", nargs="?", help="GDS of the later release")
    parser.add_argument("--top", required=True, help="top cell of both files")
    parser.add_argument("--lyt", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--lyp", help="layer properties of the kit (default: the one the technology names)")
    parser.add_argument("--frozen", required=True,
                        help="comma list of layer names, below-NAME and above-NAME (in the routing stack)")
    parser.add_argument("--report-only", default="", help="comma list of base layers that are reported and never fail")
    parser.add_argument("--extra-layer", action="append", default=[], metavar="L/D=NAME",
                        help="a layer that the flow writes and the kit map lacks")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size in um")
    parser.add_argument("--report", help="also write the lines to this file")
    parser.add_argument("--list-kit", action="store_true", help="list the kit's layers with group and rule, and stop")
    args = parser.parse_args()

    try:
        if args.list_kit:
            print("\n".join(list_kit(args)))
            return 0
        if not (args.old and args.new):
            raise MaskError("two GDS files are needed")
        if args.threads < 1 or args.tile <= 0:
            raise MaskError("--threads and --tile must be positive")
        lines, failed = compare(args)
        status = 1 if failed else 0
    except MaskError as error:
        lines, status = [f"mask check: error: {error}: FAIL"], 2
    except Exception as error:
        lines, status = [f"mask check: crashed: {type(error).__name__}: {error}: FAIL"], 2
    print("\n".join(lines))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
