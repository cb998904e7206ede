#!/usr/bin/env python3
"""Bit-exact reference model of the Palmela-OFE feature stream and flow words."""

import os
import sys

import numpy as np

WIDTH = {0: 256, 1: 128, 2: 64}
HEIGHT_SCALE = {0: 4, 1: 2, 2: 1}

TYPE_CURRENT = 0
TYPE_PREVIOUS = 1
TYPE_CONFIG = 2
TYPE_FRAME = 3

ADDR_GAIN_X = 0x00
ADDR_GAIN_Y = 0x01
ADDR_GAIN_ROLL = 0x02
ADDR_ROWS = 0x03
ADDR_STATUS_CLEAR = 0xFF

FLAG_MALFORMED = 1
FLAG_SHORT_ROW = 2
FLAG_MISSING_ROW = 4
FLAG_UNSYNCED = 8

RESET_REGISTERS = {"gain_x": 0, "gain_y": 0, "gain_roll": 0, "rows": 48}

# Columns either side of a row, enough for cx + dx - 4 in [-132, 130].
PAD = 136

MANHATTAN = np.array([[abs(dx - 4) + abs(dy - 4) for dx in range(8)] for dy in range(8)], dtype=np.int64)
INDEX = np.arange(64, dtype=np.int64).reshape(8, 8)
TIE_KEY = (8 - MANHATTAN) * 64 + (63 - INDEX)


class AmbiguousStream(Exception):
    """The stream asks for an outcome that the interface leaves open."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def header(kind, level=0, row=0, last=0, zero=0):
    return ((kind & 3) << 14) | ((level & 3) << 12) | ((last & 1) << 11) | ((zero & 7) << 8) | (row & 0xFF)


def pack_pixels(pixels):
    """Two pixels of eight signed channels into one 128-bit payload."""
    data = 0
    for half in range(2):
        for channel in range(8):
            data |= (int(pixels[half][channel]) & 0xFF) << (64 * half + 8 * channel)
    return data


def unpack_pixels(data):
    out = np.zeros((2, 8), dtype=np.int64)
    for half in range(2):
        for channel in range(8):
            out[half, channel] = signed(data >> (64 * half + 8 * channel), 8)
    return out


def gyro_rates(data):
    return (signed(data, 16), signed(data >> 16, 16), signed(data >> 32, 16))


def gyro_centre(rates, registers, row):
    rate_x, rate_y, rate_z = rates
    shift_x = rate_y * registers["gain_x"] + rate_z * registers["gain_roll"] * (row - 24)
    shift_y = rate_x * registers["gain_y"]
    return clamp(shift_x >> 12, -128, 127), clamp(shift_y >> 12, -1, 2)


def flow_word(flow_x, flow_y, best):
    return ((flow_x & 0x3FF) << 22) | ((flow_y & 0x3F) << 16) | ((best >> 3) & 0xFFFF)


class Slot:
    def __init__(self, frame, number, width):
        self.frame = frame
        self.number = number
        self.pixels = np.zeros((width, 8), dtype=np.int64)


class OpenRow:
    def __init__(self, kind, level, number):
        self.kind = kind
        self.level = level
        self.number = number
        self.beats = 0
        self.pixels = None
        self.frame = 0
        self.registers = None
        self.rates = None
        self.view = None
        self.sof = False


def correlate(level, row_number, height, frame, view, current, centre_x, centre_y):
    """Flow words of one current row: returns (flow_x, flow_y, best, missing, stale)."""
    width = WIDTH[level]
    rows = np.zeros((11, width + 2 * PAD, 8), dtype=np.int64)
    missing = np.zeros(11, dtype=bool)
    stale = np.zeros(11, dtype=bool)
    for offset in range(-5, 6):
        window_row = row_number + offset
        if window_row < 0 or window_row >= height:
            continue
        slot = view[window_row % 12]
        if slot is not None and slot.frame == frame and slot.number == window_row:
            rows[offset + 5, PAD:PAD + width] = slot.pixels
        else:
            missing[offset + 5] = True
            stale[offset + 5] = (slot is not None and slot.number == window_row
                                 and (frame - slot.frame) % 2 == 0)

    columns = np.arange(width, dtype=np.int64)
    steps = np.arange(8, dtype=np.int64)
    row_index = centre_y[:, None] + steps[None, :] - 4 + 5
    column_index = columns[:, None] + centre_x[:, None] + steps[None, :] - 4 + PAD
    candidates = rows[row_index[:, :, None], column_index[:, None, :]]
    cost = np.einsum("xabc,xc->xab", candidates, current)

    key = cost * 1024 + TIE_KEY[None, :, :]
    best_k = key.reshape(width, 64).argmax(axis=1)
    best_dy = best_k // 8
    best_dx = best_k % 8
    best = cost[columns, best_dy, best_dx]

    step_x = np.zeros(width, dtype=np.int64)
    inner = (best_dx >= 1) & (best_dx <= 6)
    left = cost[columns, best_dy, np.clip(best_dx - 1, 0, 7)]
    right = cost[columns, best_dy, np.clip(best_dx + 1, 0, 7)]
    step_x[inner & (3 * left - right - 2 * best > 0)] = -1
    step_x[inner & (3 * right - left - 2 * best > 0)] = 1

    step_y = np.zeros(width, dtype=np.int64)
    inner = (best_dy >= 1) & (best_dy <= 6)
    above = cost[columns, np.clip(best_dy - 1, 0, 7), best_dx]
    below = cost[columns, np.clip(best_dy + 1, 0, 7), best_dx]
    step_y[inner & (3 * above - below - 2 * best > 0)] = -1
    step_y[inner & (3 * below - above - 2 * best > 0)] = 1

    flow_x = 2 * (centre_x + best_dx - 4) + step_x
    flow_y = 2 * (centre_y + best_dy - 4) + step_y
    return flow_x, flow_y, best, bool(missing[row_index].any()), bool(stale[row_index].any())


class OfeModel:
    """State of the core domain; one method call per taken beat or event."""

    def __init__(self):
        self.core_reset()

    def core_reset(self):
        self.synced = False
        self.shadow = dict(RESET_REGISTERS)
        self.registers = dict(RESET_REGISTERS)
        self.frame = 0
        self.status = 0
        self.rates = (0, 0, 0)
        self.open = None
        self.ring = {level: [None] * 12 for level in WIDTH}
        self.coarse = {1: None, 2: None}
        self.sof_due = False
        self.undrained_flags = 0
        self.uncertain = 0
        self.rows_ended = 0
        self.stale_reads = 0

    def signature(self, coarse=True):
        state = (self.rates, self.status, self.uncertain, self.undrained_flags)
        if not coarse:
            return state
        return state + tuple(self.coarse_signature(level) for level in (1, 2))

    def coarse_signature(self, level):
        flows = self.coarse[level]
        if flows is None or isinstance(flows, str):
            return flows
        return (tuple(flows[0]), tuple(flows[1]))

    def height(self, level, registers=None):
        registers = registers or self.registers
        return registers["rows"] * HEIGHT_SCALE[level]

    def set_status(self, flags):
        self.status |= flags
        self.undrained_flags |= flags

    def sample(self, data):
        self.rates = gyro_rates(data)

    def drained(self):
        self.undrained_flags = 0

    def beat(self, hdr, data):
        """Take one beat; returns the flow words of rows it ends and the number of current rows ended."""
        kind = (hdr >> 14) & 3
        level = (hdr >> 12) & 3
        last = (hdr >> 11) & 1
        zero = (hdr >> 8) & 7
        number = hdr & 0xFF
        words = []
        self.current_rows_ended = 0

        if zero:
            if not self.synced and kind in (TYPE_CURRENT, TYPE_PREVIOUS):
                raise AmbiguousStream("malformed feature beat before the first frame start")
            self.status |= FLAG_MALFORMED
            return words

        if kind in (TYPE_CURRENT, TYPE_PREVIOUS):
            if not self.synced:
                if level == 3 or number >= self.height(level):
                    raise AmbiguousStream("malformed feature beat before the first frame start")
                self.status |= FLAG_UNSYNCED
                return words
            if level == 3 or number >= self.height(level):
                self.status |= FLAG_MALFORMED
                return words
            row = self.open
            if row is None or (row.kind, row.level, row.number) != (kind, level, number):
                words += self.end_row()
                row = self.open_row(kind, level, number)
            position = 2 * row.beats
            row.pixels[position:position + 2] = unpack_pixels(data)
            row.beats += 1
            if last or row.beats == WIDTH[level] // 2:
                words += self.end_row()
            return words

        if kind == TYPE_CONFIG:
            value = data & 0xFFFF
            if number in (ADDR_GAIN_X, ADDR_GAIN_Y, ADDR_GAIN_ROLL, ADDR_STATUS_CLEAR):
                pass
            elif number == ADDR_ROWS and 1 <= value <= 48:
                pass
            else:
                self.status |= FLAG_MALFORMED
                return words
            words += self.end_row()
            if number == ADDR_STATUS_CLEAR:
                mask = value & 0xF
                self.uncertain |= self.undrained_flags & mask
                self.uncertain &= ~(mask & ~self.undrained_flags)
                self.status &= ~mask
            else:
                name = {ADDR_GAIN_X: "gain_x", ADDR_GAIN_Y: "gain_y",
                        ADDR_GAIN_ROLL: "gain_roll", ADDR_ROWS: "rows"}[number]
                self.shadow[name] = signed(value, 16) if number != ADDR_ROWS else value
            return words

        words += self.end_row()
        self.registers = dict(self.shadow)
        self.frame += 1
        self.synced = True
        self.sof_due = True
        return words

    def open_row(self, kind, level, number):
        row = OpenRow(kind, level, number)
        width = WIDTH[level]
        row.frame = self.frame
        if kind == TYPE_PREVIOUS:
            slot = Slot(self.frame, number, width)
            self.ring[level][number % 12] = slot
            row.pixels = slot.pixels
        else:
            row.pixels = np.zeros((width, 8), dtype=np.int64)
            row.registers = dict(self.registers)
            row.rates = self.rates
            row.view = list(self.ring[level])
            row.sof = self.sof_due
            self.sof_due = False
        self.open = row
        return row

    def end_row(self):
        row = self.open
        if row is None:
            return []
        self.open = None
        if row.beats < WIDTH[row.level] // 2:
            self.set_status(FLAG_SHORT_ROW)
        if row.kind != TYPE_CURRENT:
            return []
        self.current_rows_ended += 1
        self.rows_ended += 1
        return self.process(row)

    def process(self, row):
        level = row.level
        width = WIDTH[level]
        if level == 2:
            centre = gyro_centre(row.rates, row.registers, row.number)
            centre_x = np.full(width, centre[0], dtype=np.int64)
            centre_y = np.full(width, centre[1], dtype=np.int64)
        else:
            coarse = self.coarse[level + 1]
            if isinstance(coarse, str):
                raise AmbiguousStream("a row takes its centres from a coarser row whose flows are left open")
            if coarse is None:
                centre_x = np.zeros(width, dtype=np.int64)
                centre_y = np.zeros(width, dtype=np.int64)
            else:
                pairs = np.arange(width) // 2
                centre_x = np.clip(coarse[0][pairs], -128, 127)
                centre_y = np.clip(coarse[1][pairs], -1, 2)

        flow_x, flow_y, best, missing, stale = correlate(
            level, row.number, self.height(level, row.registers), row.frame,
            row.view, row.pixels, centre_x, centre_y)
        if missing:
            self.set_status(FLAG_MISSING_ROW)
        if stale:
            self.stale_reads += 1
        if level in self.coarse:
            self.coarse[level] = (flow_x.copy(), flow_y.copy())

        words = []
        for x in range(width):
            words.append((flow_word(int(flow_x[x]), int(flow_y[x]), int(best[x])),
                          level, int(row.sof and x == 0), int(x == width - 1)))
        return words


def self_check(folder):
    """Run the hand-computed cases of tests/cases/model_check; returns the number of failures."""
    failures = 0
    count = 0
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".txt"):
            continue
        with open(os.path.join(folder, name)) as handle:
            lines = [line.split("#")[0].split() for line in handle]
        lines = [line for line in lines if line]
        model = OfeModel()
        setup = {"level": 2, "row": 5, "rows": 48, "gain_x": 0, "gain_y": 0, "gain_roll": 0, "rates": (0, 0, 0)}
        current = {}
        previous = {}
        skipped = set()
        coarse = None
        expects = []
        for words in lines:
            key = words[0]
            if key in ("level", "row", "rows", "gain_x", "gain_y", "gain_roll"):
                setup[key] = int(words[1], 0)
            elif key == "rates":
                setup["rates"] = tuple(int(value, 0) for value in words[1:4])
            elif key == "cur":
                current[int(words[1])] = [int(value, 0) for value in words[2:]]
            elif key == "prev":
                previous[(int(words[1]), int(words[2]))] = [int(value, 0) for value in words[3:]]
            elif key == "fill":
                low_row, high_row, low_column, high_column = (int(value) for value in words[1:5])
                for offset in range(low_row, high_row + 1):
                    for column in range(low_column, high_column + 1):
                        previous[(offset, column)] = [int(value, 0) for value in words[5:]]
            elif key == "skip":
                skipped.add(int(words[1]))
            elif key == "coarse":
                coarse = (int(words[1], 0), int(words[2], 0))
            elif key == "expect":
                expects.append((int(words[1]), int(words[2], 0)))
            elif key == "status":
                expects.append(("status", int(words[1], 0)))

        level = setup["level"]
        width = WIDTH[level]
        for address, register in ((0, "gain_x"), (1, "gain_y"), (2, "gain_roll"), (3, "rows")):
            model.beat(header(TYPE_CONFIG, row=address), setup[register] & 0xFFFF)
        model.beat(header(TYPE_FRAME), 0)
        model.sample((setup["rates"][0] & 0xFFFF) | ((setup["rates"][1] & 0xFFFF) << 16)
                     | ((setup["rates"][2] & 0xFFFF) << 32))
        if coarse is not None and level < 2:
            coarse_width = WIDTH[level + 1]
            model.coarse[level + 1] = (np.full(coarse_width, coarse[0], dtype=np.int64),
                                       np.full(coarse_width, coarse[1], dtype=np.int64))

        def send_row(kind, number, pixels):
            words = []
            for beat in range(width // 2):
                pair = [pixels.get(2 * beat, []), pixels.get(2 * beat + 1, [])]
                pair = [(values + [0] * 8)[:8] for values in pair]
                words += model.beat(header(kind, level, number), pack_pixels(pair))
            return words

        for offset in range(-5, 6):
            number = setup["row"] + offset
            if number < 0 or number >= model.height(level) or offset in skipped:
                continue
            pixels = {column: values for (row, column), values in previous.items() if row == offset}
            send_row(TYPE_PREVIOUS, number, pixels)
        words = send_row(TYPE_CURRENT, setup["row"], current)

        for column, value in expects:
            count += 1
            if column == "status":
                seen = model.status
            else:
                seen = words[column][0]
            if seen != value:
                failures += 1
                print(f"{name}: {column}: expected 0x{value:08X}, model gives 0x{seen:08X}")
    print(f"model self-check: {count - failures} passed, {failures} failed")
    return failures


if __name__ == "__main__":
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(root, "tests", "cases", "model_check")
    sys.exit(1 if self_check(folder) else 0)
