#!/usr/bin/env python3
"""Small picture of a placed layout: cell density, macros, keep-out and pins."""

import argparse
import re
import sys

from congestion_map import lef_sizes, read_def, write_png, macro_boxes

SIDE_COLOURS = {"west": (90, 200, 255), "east": (255, 160, 60), "south": (120, 255, 120), "north": (255, 80, 80)}


def cell_boxes(text, units, sizes):
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    boxes = []
    for name, master, x, y, orient in re.findall(
            r"- (\S+) (\S+)\s*(?:\+ SOURCE \S+\s*)?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", section):
        if master.startswith(("fakeram", "FILLER", "DECAP", "TAPCELL")):
            continue
        if master not in sizes:
            sys.exit(f"no size for {master}")
        width, height = sizes[master]
        boxes.append((int(x) / units, int(y) / units, width, height))
    return boxes


def pins(text, units, die):
    section = text[text.index("\nPINS"):text.index("END PINS")]
    found = []
    for body in section.split(";"):
        place = re.search(r"\+ PLACED \( (-?\d+) (-?\d+) \)", body)
        if place and "USE SIGNAL" in body:
            found.append((int(place.group(1)) / units, int(place.group(2)) / units))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    units, die, blockages, text = read_def(args.def_file)
    width = int(die[2] * args.scale)
    height = int(die[3] * args.scale)

    # cell area in each pixel, spread over the pixels that a cell covers
    area = [0.0] * (width * height)
    pixel = 1.0 / args.scale
    for x, y, w, h in cell_boxes(text, units, sizes):
        column = min(int(x * args.scale), width - 1)
        row = min(int(y * args.scale), height - 1)
        area[row * width + column] += w * h
    pixels = bytearray([16, 16, 16] * width * height)
    for index, value in enumerate(area):
        share = min(1.0, value / (pixel * pixel))
        row, column = divmod(index, width)
        at = ((height - 1 - row) * width + column) * 3
        level = int(40 + 200 * share) if value else 16
        pixels[at:at + 3] = bytes((int(level * 0.55), level, int(level * 0.55)))

    def fill(box, colour):
        x0, y0, x1, y1 = (int(v * args.scale) for v in box)
        for y in range(max(y0, 0), min(y1, height)):
            row = (height - 1 - y) * width
            for x in range(max(x0, 0), min(x1, width)):
                pixels[(row + x) * 3:(row + x) * 3 + 3] = bytes(colour)

    for box in macro_boxes(text, units, sizes):
        fill(box, (70, 90, 140))
    for box in blockages:
        fill(box, (110, 60, 90))
    for x, y in pins(text, units, die):
        side = "west" if x <= die[0] + 1 else "east" if x >= die[2] - 1 else "south" if y <= die[1] + 1 else "north"
        fill((x - 1.5, y - 1.5, x + 1.5, y + 1.5), SIDE_COLOURS[side])
    write_png(args.png, pixels, width, height)


if __name__ == "__main__":
    main()
