#!/usr/bin/env python3
"""Picture of global-route overflow over the floorplan, from the congestion report."""

import argparse
import re
import struct
import sys
import zlib
from collections import Counter

VIOLATION = re.compile(
    r"violation type: (\w+) congestion.*?congestion:(\d+).*?"
    r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", re.S)


def read_report(path):
    text = open(path).read()
    entries = [(kind, int(over), *(float(v) for v in box))
               for kind, over, *box in VIOLATION.findall(text)]
    if text.count("violation type:") != len(entries):
        sys.exit(f"{path}: {text.count('violation type:')} entries, {len(entries)} parsed")
    return entries


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    blocks = []
    section = text[text.index("\nBLOCKAGES"):text.index("END BLOCKAGES")] if "\nBLOCKAGES" in text else ""
    for rect in re.finditer(r"LAYER M1 RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section):
        blocks.append([int(v) / units for v in rect.groups()])
    return units, die, blocks, text


def macro_boxes(text, units, lef_sizes):
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (fakeram\S*) \+ (?:FIXED|PLACED|FIRM) \( (\d+) (\d+) \) (\S+)", text):
        width, height = lef_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append([int(x) / units, int(y) / units, int(x) / units + width, int(y) / units + height])
    return boxes


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in open(path):
            found = re.match(r"MACRO (\S+)", line)
            if found:
                master = found.group(1)
            found = re.match(r"\s+SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and master:
                sizes[master] = (float(found.group(1)), float(found.group(2)))
    return sizes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per micron")
    args = parser.parse_args()

    entries = read_report(args.report)
    units, die, blockages, text = read_def(args.def_file)
    macros = macro_boxes(text, units, lef_sizes(args.lef))
    width = int(die[2] * args.scale)
    height = int(die[3] * args.scale)
    pixels = bytearray([24, 24, 24] * width * height)

    def fill(box, colour, blend=False):
        x0, y0, x1, y1 = (int(v * args.scale) for v in box)
        for y in range(max(y0, 0), min(y1, height)):
            row = (height - 1 - y) * width
            for x in range(max(x0, 0), min(x1, width)):
                at = (row + x) * 3
                if blend:
                    pixels[at:at + 3] = bytes(max(a, b) for a, b in zip(pixels[at:at + 3], colour))
                else:
                    pixels[at:at + 3] = bytes(colour)

    for box in macros:
        fill(box, (70, 90, 120))
    for box in blockages:
        fill(box, (90, 60, 80))

    # overflow summed over the layers of each gcell
    cells = Counter()
    for kind, over, x0, y0, x1, y1 in entries:
        cells[(x0, y0, x1, y1)] += over
    peak = max(cells.values(), default=1)
    for box, over in cells.items():
        # a single gcell is under a micron, so it is drawn at least 2 um wide
        centre_x, centre_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        half = max(1.0, (box[2] - box[0]) / 2)
        box = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
        level = 80 + int(175 * min(over, peak) / peak)
        fill(box, (level, int(level * 0.8) if over < peak / 3 else 40, 0), blend=True)
    write_png(args.png, pixels, width, height)

    # totals by direction and by 20 um tile
    by_kind = Counter()
    tiles = Counter()
    for kind, over, x0, y0, x1, y1 in entries:
        by_kind[kind] += over
        tiles[(int(x0 // 20) * 20, int(y0 // 20) * 20)] += over
    print(f"{len(entries)} gcell edges over capacity, {sum(by_kind.values())} tracks: "
          + ", ".join(f"{kind.lower()} {count}" for kind, count in sorted(by_kind.items())))
    for (x, y), count in tiles.most_common(5):
        print(f"  tile ({x}, {y}) to ({x + 20}, {y + 20}) um: {count} tracks")


if __name__ == "__main__":
    main()
