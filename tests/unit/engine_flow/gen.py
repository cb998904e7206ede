#!/usr/bin/env python3
"""Stimulus and expected flow words for the engine smoke test, from the reference model."""

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ofe_model as om  # noqa: E402


def pixel_row(rng, width, spread, beats):
    return [[rng.randint(-spread, spread) for _ in range(8)] for _ in range(2 * beats)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rows", type=int, default=2)
    parser.add_argument("--frames", type=int, default=1)
    parser.add_argument("--spread", type=int, default=127)
    parser.add_argument("--short", type=float, default=0.0)
    parser.add_argument("--skip", type=float, default=0.0)
    parser.add_argument("--gain", type=int, default=0)
    parser.add_argument("--empty", action="store_true", help="an empty frame before each frame but the first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    model = om.OfeModel()
    beats = []
    words = []
    rates = (rng.randint(-3000, 3000), rng.randint(-3000, 3000), rng.randint(-3000, 3000))
    gyro = (rates[0] & 0xFFFF) | ((rates[1] & 0xFFFF) << 16) | ((rates[2] & 0xFFFF) << 32)
    model.sample(gyro)

    def send(hdr, data):
        beats.append((hdr, data))
        words.extend(model.beat(hdr, data))

    def send_row(kind, level, number):
        width = om.WIDTH[level]
        count = width // 2
        if rng.random() < args.short:
            count = rng.randint(1, count)
        spread = args.spread if rng.random() < 0.7 else 1
        pixels = pixel_row(rng, width, spread, count)
        for beat in range(count):
            last = 1 if (beat == count - 1 and count < width // 2) else 0
            send(om.header(kind, level, number, last), om.pack_pixels(pixels[2 * beat:2 * beat + 2]))

    send(om.header(om.TYPE_CONFIG, row=om.ADDR_ROWS), args.rows)
    send(om.header(om.TYPE_CONFIG, row=om.ADDR_GAIN_X), args.gain & 0xFFFF)
    send(om.header(om.TYPE_CONFIG, row=om.ADDR_GAIN_Y), (args.gain // 4) & 0xFFFF)
    send(om.header(om.TYPE_CONFIG, row=om.ADDR_GAIN_ROLL), (args.gain // 8) & 0xFFFF)
    for frame in range(args.frames):
        if args.empty and frame > 0:
            send(om.header(om.TYPE_FRAME), 0)
        send(om.header(om.TYPE_FRAME), 0)
        heights = {level: args.rows * om.HEIGHT_SCALE[level] for level in om.WIDTH}
        for level in (2, 1, 0):
            for number in range(min(5, heights[level])):
                if rng.random() >= args.skip:
                    send_row(om.TYPE_PREVIOUS, level, number)

        def current(level, number):
            if number + 5 < heights[level] and rng.random() >= args.skip:
                send_row(om.TYPE_PREVIOUS, level, number + 5)
            send_row(om.TYPE_CURRENT, level, number)

        for k in range(args.rows):
            current(2, k)
            current(1, 2 * k)
            current(0, 4 * k)
            current(0, 4 * k + 1)
            current(1, 2 * k + 1)
            current(0, 4 * k + 2)
            current(0, 4 * k + 3)
    send(om.header(om.TYPE_FRAME), 0)

    with open(os.path.join(args.out, "beats.hex"), "w") as handle:
        for hdr, data in beats:
            handle.write(f"{hdr:04x}{data:032x}\n")
    with open(os.path.join(args.out, "words.hex"), "w") as handle:
        for word, level, sof, eol in words:
            handle.write(f"{eol:01x}{sof:01x}{level:01x}{word:08x}\n")
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write(f"{len(beats)} {len(words)} {gyro:012x} {model.status:x}\n")
    print(f"{len(beats)} beats, {len(words)} words, status {model.status:x}")


if __name__ == "__main__":
    main()
