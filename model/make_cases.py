#!/usr/bin/env python3
"""Test vectors of the top-level bench, written into tests/cases/<run>/."""

import copy
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ofe_model import (WIDTH, HEIGHT_SCALE, TYPE_CURRENT, TYPE_PREVIOUS, TYPE_CONFIG, TYPE_FRAME,
                       ADDR_GAIN_X, ADDR_GAIN_Y, ADDR_GAIN_ROLL, ADDR_ROWS, ADDR_STATUS_CLEAR,
                       AmbiguousStream, OfeModel, header, pack_pixels)

COMMAND = "python3 model/make_cases.py"

OP_BEAT = 0x01
OP_FAB = 0x02
OP_DRAIN = 0x03
OP_RESET = 0x04
OP_WAIT_WORDS = 0x05
OP_READY = 0x06
OP_READY_LOW = 0x07
OP_FEAT = 0x08
OP_MEASURE = 0x09
OP_READY_HOLD = 0x0A
OP_READY_WINDOW = 0x0B
OP_END = 0x0F

READY_ALWAYS = 0
READY_RANDOM = 1
READY_SWEEP = 2
READY_BURSTS = 3

# Nominal periods in ns, for the windows of the gyro transfer.
CORE_PERIOD = 0.8889
FAB_PERIOD = 5.0
TRANSFER_LIMIT = 4 * FAB_PERIOD + 4 * CORE_PERIOD


def gyro_word(rate_x, rate_y, rate_z):
    return (rate_x & 0xFFFF) | ((rate_y & 0xFFFF) << 16) | ((rate_z & 0xFFFF) << 32)


def box_blur(field, axis, width):
    pad = [(0, 0)] * field.ndim
    pad[axis] = (width // 2, width // 2)
    padded = np.pad(field, pad, mode="edge")
    total = np.cumsum(padded, axis=axis, dtype=np.float64)
    zero = np.zeros_like(np.take(total, [0], axis=axis))
    total = np.concatenate([zero, total], axis=axis)
    size = field.shape[axis]
    upper = np.take(total, np.arange(width, width + size), axis=axis)
    lower = np.take(total, np.arange(0, size), axis=axis)
    return (upper - lower) / width


class Scene:
    """Current and previous features of one frame: a smooth field moved by a known flow plus noise."""

    MARGIN = 48

    def __init__(self, rng, rows, motion_x=(12, -8, 20), motion_y=4, noise=3):
        self.current = {}
        self.previous = {}
        for level in (0, 1, 2):
            width = WIDTH[level]
            height = rows * HEIGHT_SCALE[level]
            scale = 1 << level
            margin = self.MARGIN
            field = rng.standard_normal((2 * height + 2 * margin, 2 * width + 2 * margin, 8))
            for _ in range(3):
                field = box_blur(field, 0, 5)
                field = box_blur(field, 1, 5)
            field *= 40.0 / field.std(axis=(0, 1), keepdims=True)
            field = np.clip(np.rint(field), -128, 127).astype(np.int64)

            ys = np.arange(height)
            xs = np.arange(width)
            region = np.minimum(3 * xs // width, 2)
            shift_x = np.array(motion_x, dtype=np.int64)[region] // scale
            shift_y = motion_y // scale
            current = field[2 * ys[:, None] + margin, 2 * xs[None, :] + margin]
            rows_before = np.clip(2 * ys[:, None] - shift_y + margin, 0, field.shape[0] - 1)
            columns_before = np.clip(2 * xs[None, :] - shift_x[None, :] + margin, 0, field.shape[1] - 1)
            previous = field[rows_before, columns_before]
            previous = previous + rng.integers(-noise, noise + 1, previous.shape)
            self.current[level] = current
            self.previous[level] = np.clip(previous, -128, 127)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = np.random.default_rng(seed)
        self.ops = []
        self.words = []
        self.branches = [OfeModel()]
        self.group = 0
        self.next_group = 1
        self.row_ends = 0

    # Encoding

    def emit(self, code, flags=0, arg=0, data=0):
        self.ops.append((code << 152) | ((flags & 0xFF) << 144) | ((arg & 0xFFFF) << 128)
                        | (data & ((1 << 128) - 1)))
        return len(self.ops) - 1

    # Branches of outcomes the interface leaves open

    def collect(self, outputs):
        count = len(outputs[0])
        assert all(len(words) == count for words in outputs)
        for index in range(count):
            first = outputs[0][index]
            second = outputs[-1][index]
            assert first[1:] == second[1:]
            group = 0 if first[0] == second[0] else self.group
            self.words.append((group, first[0], second[0], first[1], first[2], first[3]))

    def fork(self, change):
        if len(self.branches) == 2:
            # Flow buffers that differ only matter to a later finer row, so we mark them open and
            # drop the second branch; a finer row that reads an open buffer stops the generator.
            first, second = self.branches
            if first.signature(coarse=False) != second.signature(coarse=False):
                raise AmbiguousStream("a second open outcome before the first one was resolved")
            for level in (1, 2):
                if first.coarse_signature(level) != second.coarse_signature(level):
                    first.coarse[level] = "open"
            self.branches.pop()
        other = copy.deepcopy(self.branches[0])
        change(other)
        self.branches.append(other)
        self.group = self.next_group
        self.next_group += 1
        assert self.group < 256

    def merge(self):
        if len(self.branches) == 2:
            first, second = self.branches
            if first.signature() == second.signature():
                self.branches.pop()
                self.group = 0

    @property
    def model(self):
        return self.branches[0]

    # Stream

    def beat(self, hdr, data, gap=0):
        outputs = [model.beat(hdr, data) for model in self.branches]
        ended = self.branches[0].current_rows_ended
        self.row_ends += ended
        self.collect(outputs)
        self.emit(OP_BEAT, (min(gap, 63) << 2) | ended, hdr, data)
        self.merge()

    def junk(self, bits):
        return int(self.rng.integers(0, 1 << 62)) << (bits - 62) if bits > 62 else 0

    def config(self, address, value, gap=0, zero=0):
        hdr = header(TYPE_CONFIG, level=int(self.rng.integers(4)), last=int(self.rng.integers(2)),
                     row=address, zero=zero)
        self.beat(hdr, (value & 0xFFFF) | (self.junk(112) << 16), gap)

    def registers(self, gain_x=None, gain_y=None, gain_roll=None, rows=None):
        for address, value in ((ADDR_GAIN_X, gain_x), (ADDR_GAIN_Y, gain_y),
                               (ADDR_GAIN_ROLL, gain_roll), (ADDR_ROWS, rows)):
            if value is not None:
                self.config(address, value)

    def frame_start(self, gap=0, zero=0):
        hdr = header(TYPE_FRAME, level=int(self.rng.integers(4)), last=int(self.rng.integers(2)),
                     row=int(self.rng.integers(256)), zero=zero)
        self.beat(hdr, self.junk(128), gap)

    def row(self, kind, level, number, pixels, count=None, last=None, gap=0, zero_at=None):
        """Send a row; count cuts it short, last=False leaves a short row open."""
        full = WIDTH[level] // 2
        count = full if count is None else count
        if last is None:
            last = count < full or bool(self.rng.integers(2))
        for index in range(count):
            if zero_at is not None and index == zero_at:
                bad = header(kind, level, number, zero=int(self.rng.integers(1, 8)))
                self.beat(bad, int(self.rng.integers(0, 1 << 62)), gap=self.gap(gap, index))
            final = index == count - 1
            hdr = header(kind, level, number, last=int(final and last))
            data = pack_pixels(pixels[2 * index:2 * index + 2])
            self.beat(hdr, data, gap=self.gap(gap, index))

    @staticmethod
    def gap(gap, index):
        return gap(index) if callable(gap) else gap

    def previous(self, scene, level, number, **options):
        self.row(TYPE_PREVIOUS, level, number, scene.previous[level][number], **options)

    def current(self, scene, level, number, **options):
        self.row(TYPE_CURRENT, level, number, scene.current[level][number], **options)

    def frame(self, scene, rows, groups, levels=(2, 1, 0), start=True, gap=0):
        """A frame in the stream order of the interface, for the given L2 groups."""
        if start:
            self.frame_start()
        for level in (2, 1, 0):
            if level not in levels:
                continue
            for number in range(min(5, rows * HEIGHT_SCALE[level])):
                self.previous(scene, level, number, gap=gap)
        for group in groups:
            self.group_rows(scene, rows, group, levels, gap)

    def group_rows(self, scene, rows, group, levels=(2, 1, 0), gap=0):
        order = [(2, group), (1, 2 * group), (0, 4 * group), (0, 4 * group + 1),
                 (1, 2 * group + 1), (0, 4 * group + 2), (0, 4 * group + 3)]
        for level, number in order:
            if level not in levels:
                continue
            height = rows * HEIGHT_SCALE[level]
            if number + 5 < height:
                self.previous(scene, level, number + 5, gap=gap)
            self.current(scene, level, number, gap=gap)

    # Gyro samples and fabric resets

    def script(self, entries, phase=None):
        """Consecutive fabric cycles: dicts with valid, data, reset, and a trigger ('core' or 'fab', k)."""
        taken = []
        before = {}
        rise = None
        in_reset = False
        for edge, entry in enumerate(entries):
            valid = entry.get("valid", False)
            data = entry.get("data", int(self.rng.integers(0, 1 << 48)))
            reset = entry.get("reset", False)
            trigger = entry.get("trigger")
            flags = 0x80 if edge == 0 and phase is not None else 0
            word = (data & ((1 << 48) - 1)) | (int(valid) << 48) | (int(reset) << 49)
            if trigger is not None:
                assert edge == len(entries) - 1 and not reset
                kind, delay = trigger
                word |= (1 << 50 if kind == "core" else 1 << 51) | (delay << 56) | (8 << 64) | (6 << 72)
            if phase is not None:
                word |= phase << 80
            self.emit(OP_FAB, flags, 0, word)

            if reset:
                if not in_reset and taken and edge - taken[-1] <= 6:
                    self.fork(lambda model, rates=before[taken[-1]]: setattr(model, "rates", rates))
                in_reset = True
                continue
            if in_reset:
                in_reset = False
                rise = edge
            if valid:
                if rise is not None and edge - rise <= 3:
                    raise AmbiguousStream("gyro sample within three fabric cycles of the fabric reset")
                if not any(edge - 4 <= other < edge for other in taken):
                    taken.append(edge)
                    before[edge] = self.model.rates
                    for model in self.branches:
                        model.sample(data)
            if trigger is not None:
                kind, delay = trigger
                last = taken[-1] if taken else None
                if kind == "fab":
                    fall = edge * FAB_PERIOD + (delay + 0.25) * CORE_PERIOD
                    if last is not None and fall < last * FAB_PERIOD + TRANSFER_LIMIT + CORE_PERIOD:
                        self.fork(lambda model, rates=before[last]: setattr(model, "rates", rates))
                else:
                    rates = self.model.rates
                    for model in self.branches:
                        model.core_reset()
                    self.merge()
                    rise = edge * FAB_PERIOD + (delay + 7.5) * CORE_PERIOD
                    if last is not None and rise < last * FAB_PERIOD + TRANSFER_LIMIT + CORE_PERIOD:
                        self.fork(lambda model: setattr(model, "rates", rates))
        assert not in_reset
        return taken

    def sample(self, rate_x, rate_y, rate_z, phase=None):
        self.script([{"valid": True, "data": gyro_word(rate_x, rate_y, rate_z)}], phase)

    # Checks and controls

    def drain(self, idle=24, check=True):
        statuses = [model.status for model in self.branches]
        uncertain = 0
        for model in self.branches:
            uncertain |= model.uncertain
        group = self.group if statuses[0] != statuses[-1] else 0
        data = (len(self.words) | (statuses[0] << 32) | (statuses[-1] << 36) | (uncertain << 40)
                | (group << 48) | (idle << 64))
        self.emit(OP_DRAIN, int(check), 0, data)
        for model in self.branches:
            model.drained()
        self.merge()

    def reset(self, core=True, fab=False, core_delay=0, core_length=8, fab_delay=0, fab_length=6,
              tail=None, after_word=None):
        """Resets from the bench's timer, counted from the op or from flow word after_word;
        tail beats are offered while the core reset is pending."""
        flags = (int(core) << 1) | (int(fab) << 2) | (int(bool(tail)) << 0)
        index = self.emit(OP_RESET, flags, 0 if after_word is None else after_word + 1)
        for hdr, data in tail or []:
            self.beat(hdr, data)
        if core:
            for model in self.branches:
                model.core_reset()
            self.merge()
        data = (core_delay | (core_length << 16) | (fab_delay << 32) | (fab_length << 48)
                | (len(self.ops) << 64) | (len(self.words) << 96))
        self.ops[index] = (self.ops[index] >> 128 << 128) | data

    def wait_words(self, count, extra=0):
        self.emit(OP_WAIT_WORDS, 0, 0, count | (extra << 32))

    def ready(self, mode, percent=0, low_max=0, high_max=0, period=0, burst=0):
        self.emit(OP_READY, mode, 0, percent | (low_max << 8) | (high_max << 16) | (period << 32) | (burst << 48))

    def ready_low(self, count, cycles):
        self.emit(OP_READY_LOW, 0, 0, count | (cycles << 32))

    def hold_ready(self):
        """Hold flow_ready low from here until the beats up to release_ready are taken."""
        return self.emit(OP_READY_HOLD)

    def release_ready(self, index):
        beats = sum(1 for op in self.ops[index + 1:] if op >> 152 == OP_BEAT)
        self.ops[index] |= beats

    def ready_window(self, first, stop, low_max, high_max):
        """From flow word first until word stop is due, flow_ready alternates random low runs of 1 to
        low_max cycles and high runs of 1 to high_max cycles."""
        return (OP_READY_WINDOW << 152) | first | (stop << 32) | (low_max << 64) | (high_max << 80)

    def feat(self, percent, longest):
        self.emit(OP_FEAT, 0, 0, percent | (longest << 8))

    def measure(self, on=True):
        self.emit(OP_MEASURE, int(on))

    def end(self):
        self.drain()
        assert len(self.branches) == 1
        self.emit(OP_END, 0, 0, len(self.words))

    # Output

    def write(self, root):
        folder = os.path.join(root, self.name)
        os.makedirs(folder, exist_ok=True)
        note = f"// generated by {COMMAND}, do not edit\n"
        with open(os.path.join(folder, "ops.hex"), "w") as handle:
            handle.write(note)
            for op in self.ops:
                handle.write(f"{op:040x}\n")
        with open(os.path.join(folder, "words.hex"), "w") as handle:
            handle.write(note)
            for group, first, second, level, sof, eol in self.words:
                tail = (level << 2) | (sof << 1) | eol
                handle.write(f"{group:02x}{tail:02x}{second:08x}{first:08x}\n")
        return len(self.ops), len(self.words)


def distinct_rows(case, scene, level, number, options):
    """Flow words of one current row under each rate tuple; asserts that they all differ."""
    seen = []
    for rates in options:
        model = copy.deepcopy(case.model)
        model.rates = rates
        words = []
        for index in range(WIDTH[level] // 2):
            words += model.beat(header(TYPE_CURRENT, level, number),
                                pack_pixels(scene.current[level][number][2 * index:2 * index + 2]))
        signature = tuple(word[0] for word in words)
        assert signature not in seen, f"{case.name}: rates {rates} give the same row as another choice"
        seen.append(signature)


# Runs

# The workload run: a sustained stream in the interface's order with random stalls on both streams.
# Feature beats: before each beat the bench idles with WORKLOAD_FEAT[0] percent chance, 1 to
# WORKLOAD_FEAT[1] cycles at a time, so feat_valid is low in about 17 percent of the cycles.
# Two rows come with far longer gaps (WORKLOAD_STARVE), so that the engine runs dry before them.
# flow_ready: back-pressure windows over random spans of the flow words, in each of which flow_ready
# alternates random low runs (up to hundreds of cycles, so the output FIFO fills and the engine stalls)
# and short high runs; flow_ready is low in about 25 percent of the cycles. The windows are drawn
# so that each level keeps at least WORKLOAD_MEASURED rows that the bench's throughput rule counts.
WORKLOAD_GROUPS = 7
WORKLOAD_FEAT = (40, 3)
WORKLOAD_STARVE = (75, 8)
WORKLOAD_WINDOW_SHARE = 0.22
WORKLOAD_RUNS = ((400, 12), (160, 8), (60, 20), (12, 6))
WORKLOAD_MEASURED = 4
WORKLOAD_RATES = ((1, 8, 12), (1, 6, -20), (0, 10, 30), (1, 7, 0), (0, 9, -12), (1, 5, 25), (-1, 8, 6))


def workload_rows(case):
    """(level, first word, last word) of each current row, in output order."""
    rows = []
    first = 0
    for index, word in enumerate(case.words):
        if word[5]:
            rows.append((word[3], first, index))
            first = index + 1
    return rows


def workload_counted(rows, windows, starved):
    """Rows of each level that the bench's rule counts, assuming flow_ready low all through each window.
    Row m counts when flow_ready stayed high from the flow_eol of row m - 2 on, that is no window
    holds a word after that flow_eol up to row m's own; a starved row and the row after it are left out."""
    counted = [0, 0, 0]
    for index in range(2, len(rows)):
        after, last = rows[index - 2][2] + 1, rows[index][2]
        if any(first <= last and stop > after for first, stop, _, _ in windows):
            continue
        if index in starved or index - 1 in starved:
            continue
        counted[rows[index][0]] += 1
    return counted


def workload_windows(case, rows, starved):
    total = rows[-1][2] + 1
    for _ in range(200):
        windows = []
        stop = 0
        for level, first, last in rows:
            width = last - first + 1
            if first < stop or case.rng.random() >= WORKLOAD_WINDOW_SHARE:
                continue
            start = first + int(case.rng.integers(0, width // 2))
            stop = min(total, start + int(case.rng.integers(width // 4, width + 1)))
            low_max, high_max = WORKLOAD_RUNS[int(case.rng.integers(len(WORKLOAD_RUNS)))]
            windows.append((start, stop, low_max, high_max))
        counted = workload_counted(rows, windows, starved)
        if min(counted) >= WORKLOAD_MEASURED:
            return windows, counted
    raise AssertionError("workload: no draw of back-pressure windows leaves enough rows to measure")


def run_workload():
    case = Case("workload", 11)
    rows = 48
    scene = Scene(case.rng, rows)
    case.feat(*WORKLOAD_FEAT)
    case.registers(gain_x=1024, gain_y=4096, gain_roll=8, rows=rows)
    case.sample(*WORKLOAD_RATES[0])
    case.measure()
    windows_at = len(case.ops)
    case.frame(scene, rows, [], start=True)
    # current rows in output order; the L1 rows right after the L2 rows of groups 2 and 5 starve
    starve = {(1, 4), (1, 10)}
    starved = set()
    count = 0
    for group in range(WORKLOAD_GROUPS):
        if group > 0:
            case.sample(*WORKLOAD_RATES[group])
        order = [(2, group), (1, 2 * group), (0, 4 * group), (0, 4 * group + 1),
                 (1, 2 * group + 1), (0, 4 * group + 2), (0, 4 * group + 3)]
        for level, number in order:
            if (level, number) in starve:
                case.feat(*WORKLOAD_STARVE)
                starved.add(count)
            if number + 5 < rows * HEIGHT_SCALE[level]:
                case.previous(scene, level, number + 5)
            case.current(scene, level, number)
            if (level, number) in starve:
                case.feat(*WORKLOAD_FEAT)
            count += 1
    case.end()

    output = workload_rows(case)
    assert len(output) == count
    windows, counted = workload_windows(case, output, starved)
    case.ops[windows_at:windows_at] = [case.ready_window(*window) for window in windows]
    print(f"workload: {len(output)} rows, {len(windows)} back-pressure windows over "
          f"{sum(stop - first for first, stop, _, _ in windows)} of {len(case.words)} words, "
          f"rows counted at least L0 {counted[0]}, L1 {counted[1]}, L2 {counted[2]}")
    return case


def run_stalls():
    case = Case("stalls", 12)
    rows = 2
    scene = Scene(case.rng, rows, motion_x=(4, -12, 8), motion_y=-4)
    case.registers(gain_x=-2048, gain_y=4096, gain_roll=300, rows=rows)
    case.sample(-1, 3, 5)
    case.frame_start()
    for level in (2, 1, 0):
        for number in range(min(5, rows * HEIGHT_SCALE[level])):
            case.previous(scene, level, number, gap=lambda index: (index * 7 + level) % 4)

    # flow_ready low and high for every pair of lengths, with the phase drifting
    case.ready(READY_SWEEP, low_max=6, high_max=7)
    case.current(scene, 2, 0, gap=lambda index: index % 3)
    case.current(scene, 1, 0, gap=lambda index: (index * 5) % 4)
    case.current(scene, 1, 1)
    case.drain()

    # long holds from every word position near the start and end of a row
    case.ready(READY_ALWAYS)
    base = len(case.words)
    for offset, cycles in ((0, 40), (1, 3), (2, 1), (3, 2), (5, 17), (31, 40), (32, 1), (33, 2)):
        case.ready_low(base + offset, cycles)
    for offset in range(50, 64):
        case.ready_low(base + offset, 1 + offset % 5 + (30 if offset in (56, 60, 63) else 0))
    for offset in range(64, 128, 9):
        case.ready_low(base + offset, 2 + offset % 3)
    for offset in range(128 + 54, 128 + 64):
        case.ready_low(base + offset, 48 - offset % 16)
    case.current(scene, 2, 1)
    case.current(scene, 2, 0)
    case.current(scene, 2, 1)
    case.drain()

    # next row arriving at every cycle around the end of the running row
    for shift in range(0, 33, 3):
        running = len(case.words)
        level = 2 if shift % 2 else 1
        number = shift % (2 if level == 2 else 4)
        case.current(scene, 2, shift % 2)
        pixels = scene.current[level][number]
        beats = WIDTH[level] // 2
        for index in range(beats - 1):
            case.beat(header(TYPE_CURRENT, level, number), pack_pixels(pixels[2 * index:2 * index + 2]),
                      gap=index % 2)
        case.wait_words(running + 64 - 24, shift)
        case.beat(header(TYPE_CURRENT, level, number, last=1), pack_pixels(pixels[-2:]))
    case.drain()

    # previous-row writes against the engine's reads, one to three idle cycles per beat
    case.ready(READY_RANDOM, percent=30)
    case.feat(40, 3)
    for number in range(3):
        case.current(scene, 1, number)
        case.previous(scene, 0, 4, gap=lambda index: 1 + index % 3)
        case.previous(scene, 1, 3, gap=lambda index: (index + number) % 4)
    case.current(scene, 0, 1)
    case.current(scene, 1, 3)
    case.current(scene, 2, 1)
    case.end()
    return case


def run_frames():
    case = Case("frames", 13)
    scenes = [Scene(case.rng, 1), Scene(case.rng, 2, motion_x=(-8, 16, 4), motion_y=-4)]
    case.ready(READY_RANDOM, percent=20)
    case.feat(20, 2)
    case.registers(gain_x=2048, gain_y=-4096, gain_roll=-100, rows=1)
    case.sample(-1, 4, 3)

    # full frame of one L2 row, then a frame start right after its last row
    case.frame(scenes[0], 1, [0])
    case.registers(gain_x=-1024, rows=2)
    case.frame(scenes[1], 2, [0], levels=(2, 1))
    case.sample(2, -9, 1)
    case.group_rows(scenes[1], 2, 1, levels=(2, 1))
    case.drain()

    # frame start mid-frame: the rows of the old frame that were never sent are skipped
    case.registers(gain_y=4096, rows=1)
    case.frame_start()
    for number in range(4):
        case.previous(scenes[1], 1, number)
    case.previous(scenes[1], 2, 0)
    case.current(scenes[1], 2, 0)
    case.current(scenes[1], 1, 0)
    case.frame_start()
    case.frame_start()
    case.previous(scenes[0], 2, 0)
    case.current(scenes[0], 2, 0)
    case.previous(scenes[0], 1, 0)
    case.previous(scenes[0], 1, 1)
    case.current(scenes[0], 1, 1)
    case.drain()

    # a row of a frame whose previous rows were never sent reads zero
    case.frame_start()
    case.current(scenes[0], 2, 0)
    case.drain()
    case.config(ADDR_STATUS_CLEAR, 0xF)
    case.frame(scenes[0], 1, [0], levels=(2, 1))
    case.drain()

    # the slot still holds row 0 from two frames back, which is not this frame's row
    case.frame_start()
    case.current(scenes[0], 1, 0)
    case.frame_start()
    case.current(scenes[0], 2, 0)
    case.drain()

    # Frame C reads rows that only frame A, two frames back, has sent. Frame B
    # between them is empty or holds only configuration writes.
    rows = 12
    scene = Scene(case.rng, rows, motion_x=(6, -10, 2), motion_y=4)
    other = Scene(case.rng, rows, motion_x=(-4, 8, 0), motion_y=-4)
    case.config(ADDR_STATUS_CLEAR, 0xF)
    case.registers(gain_x=2048, gain_y=4096, gain_roll=-100, rows=rows)
    case.frame_start()
    for level in (2, 0):
        for number in range(rows):
            case.previous(other, level, number)
    case.current(other, 2, 6)
    for between in ("empty", "config", "sent"):
        case.frame_start()
        for number in range(8):
            case.previous(scene, 2, number)
        if between == "empty":
            for number in range(2, 10):
                case.previous(scene, 0, number)
        for number in (0, 2, 1):
            case.current(scene, 2, number)
        case.drain()
        case.frame_start()
        if between == "config":
            case.registers(gain_x=-1024, gain_roll=60)
        case.frame_start()
        if between == "sent":
            case.previous(other, 2, 2)
        for number in (0, 1, 3):
            case.current(scene, 2, number)
        if between == "empty":
            case.current(scene, 0, 6)
        case.drain()
        case.config(ADDR_STATUS_CLEAR, 0x4)

    # the same while the engine still works on frame A: frame B drops only the
    # rows of the frame before A, and frame start C waits for A's rows
    case.drain()
    case.registers(gain_x=2048, gain_roll=-100)
    case.frame_start()
    for number in range(8, 12):
        case.previous(other, 0, number)
    case.frame_start()
    for number in range(8):
        case.previous(scene, 2, number)
    for number in range(2, 10):
        case.previous(scene, 0, number)
    case.ready_low(len(case.words), 3000)
    case.current(scene, 2, 1)
    case.current(scene, 0, 6)
    case.frame_start()
    case.frame_start()
    for number in (2, 0):
        case.current(scene, 2, number)
    case.drain()
    case.config(ADDR_STATUS_CLEAR, 0x4)

    # frame C starts while rows of frame B wait, and drops only frame A's rows
    case.frame_start()
    for number in range(rows):
        case.previous(other, 2, number)
    case.frame_start()
    for number in range(5):
        case.previous(scene, 2, number)
    case.ready_low(len(case.words), 3000)
    case.current(scene, 2, 1)
    case.current(scene, 2, 2)
    case.frame_start()
    case.previous(other, 2, 10)
    case.current(other, 2, 8)
    case.previous(other, 2, 0)
    case.current(other, 2, 0)
    case.end()
    return case


def run_faults():
    case = Case("faults", 14)
    rows = 2
    scene = Scene(case.rng, rows)
    case.ready(READY_RANDOM, percent=15)
    case.feat(15, 2)
    case.registers(gain_x=512, gain_y=4096, gain_roll=-64, rows=rows)
    case.sample(1, 12, 4)
    case.frame_start()
    case.previous(scene, 2, 0)
    case.previous(scene, 2, 1)
    for number in (0, 1, 3):
        case.previous(scene, 1, number)

    # malformed beats inside a row are dropped and do not end it
    case.current(scene, 2, 0, zero_at=9)
    case.drain()
    case.config(ADDR_STATUS_CLEAR, 0x1)
    case.drain()
    pixels = scene.current[2][1]
    for index in range(32):
        if index == 4:
            case.beat(header(TYPE_CURRENT, 3, 1), pack_pixels(pixels[0:2]))
        if index == 11:
            case.beat(header(TYPE_CURRENT, 2, 2), pack_pixels(pixels[0:2]))
        if index == 20:
            case.beat(header(TYPE_PREVIOUS, 1, 4), pack_pixels(pixels[0:2]))
        if index == 25:
            case.config(0x04, 7)
        case.beat(header(TYPE_CURRENT, 2, 1, last=int(index == 31)), pack_pixels(pixels[2 * index:2 * index + 2]))
    case.drain()

    # L1 row 2 is skipped, so rows 0 to 3 read it as zero
    case.current(scene, 1, 0)
    case.current(scene, 1, 3)
    case.drain()
    case.config(ADDR_STATUS_CLEAR, 0xF)

    # repeated rows: a short repeat of a previous row replaces it, a repeated current row is a new row
    case.previous(scene, 2, 1, count=10)
    case.current(scene, 2, 1)
    case.current(scene, 2, 1)
    case.drain()
    case.config(ADDR_STATUS_CLEAR, 0x2)

    # rows cut short by last, by another row and by a configuration write
    case.current(scene, 1, 1, count=20)
    case.current(scene, 2, 0, count=7, last=False)
    case.previous(scene, 1, 2, count=3, last=False)
    case.current(scene, 1, 2, count=12, last=False)
    case.config(ADDR_GAIN_X, 100)
    case.current(scene, 1, 2, count=5, last=False)
    case.frame_start(zero=4)
    case.config(ADDR_GAIN_Y, 5, zero=2)
    case.current(scene, 1, 2, count=30)
    case.drain()

    # L2 rows of one or two beats back to back, each with its own centre
    case.config(ADDR_GAIN_ROLL, 900)
    for number, count in ((0, 1), (1, 1), (0, 2), (1, 1)):
        case.current(scene, 2, number, count=count)
    case.frame_start()
    case.current(scene, 2, 1, count=1)
    case.current(scene, 2, 0, count=2)
    case.current(scene, 2, 1, count=1)
    case.drain()

    # the next frame is whole again
    case.config(ADDR_STATUS_CLEAR, 0xF)
    case.drain()
    case.frame(scene, rows, [0, 1], levels=(2, 1))
    case.drain()

    # L0 slot 1 holds row 13, not row 1
    case.registers(rows=4)
    scene4 = Scene(case.rng, 4)
    case.frame_start()
    for number in (0, 1, 2, 3, 4, 5, 6, 7, 13):
        case.previous(scene4, 0, number)
    case.current(scene4, 0, 2)
    case.end()
    return case


def run_config():
    case = Case("config", 15)
    scene1 = Scene(case.rng, 1, motion_x=(6, 6, 6), motion_y=2)
    scene3 = Scene(case.rng, 3)
    case.ready(READY_RANDOM, percent=10)

    # writes before the first frame start are carried out
    case.registers(gain_x=4096, gain_y=-4096, gain_roll=0, rows=1)
    case.sample(0, 1, 0)
    case.frame_start()
    case.previous(scene1, 2, 0)
    case.current(scene1, 2, 0)

    # writes mid-frame wait for the next frame start
    case.registers(gain_x=-4096, gain_y=4096, rows=3)
    case.current(scene1, 2, 0)
    case.beat(header(TYPE_CURRENT, 2, 1), pack_pixels(scene1.current[2][0][0:2]))
    case.current(scene1, 1, 1)
    case.drain()
    case.config(ADDR_STATUS_CLEAR, 0x1)

    # three L2 rows now, and row 1 of the old frame height is allowed
    case.frame(scene3, 3, [0, 1, 2], levels=(2,))
    case.registers(gain_roll=2000)
    case.current(scene3, 2, 1)
    case.frame_start()
    case.current(scene3, 2, 1)
    case.drain()

    # malformed writes change nothing
    for address, value in ((0x04, 1), (0x80, 1), (0xFE, 0xF), (ADDR_ROWS, 0), (ADDR_ROWS, 49),
                           (ADDR_ROWS, 63), (ADDR_ROWS, 0x0110), (ADDR_ROWS, 0xFFFF)):
        case.config(address, value)
    case.config(ADDR_GAIN_X, 0x7FFF, zero=1)
    case.drain()
    case.config(ADDR_STATUS_CLEAR, 0xFFF1)
    case.drain()

    # extreme gains clamp the centre
    case.registers(gain_x=0x7FFF, gain_y=-0x8000, gain_roll=0, rows=48)
    case.sample(-7, 50, 0)
    scene48 = Scene(case.rng, 48, motion_x=(0, 0, 0), motion_y=0)
    case.frame_start()
    for number in range(5):
        case.previous(scene48, 2, number)
    case.current(scene48, 2, 0)
    case.current(scene48, 1, 0)
    case.registers(gain_x=-0x8000, gain_y=0x7FFF)
    case.frame_start()
    case.previous(scene48, 2, 47)
    case.previous(scene48, 2, 46)
    case.current(scene48, 2, 47)
    case.current(scene48, 0, 191)
    case.drain()

    # large products that cancel, so a narrow intermediate would move the centre
    for row, gain_roll, rate_z, gain_x in ((0, 1400, -30001, 32767), (47, -1500, 29000, 32767),
                                           (25, 32767, -32768, -32768), (1, -32768, 32767, 32767)):
        roll = rate_z * gain_roll * (row - 24)
        rate_y = max(-32768, min(32767, -(roll // gain_x)))
        case.registers(gain_x=gain_x, gain_y=-32768, gain_roll=gain_roll, rows=48)
        case.frame_start()
        case.sample(-32768, rate_y, rate_z)
        for number in range(max(0, row - 5), min(48, row + 6)):
            case.previous(scene48, 2, number)
        case.current(scene48, 2, row)
    case.drain()

    # a configuration write ends the open row; a STATUS_CLEAR leaves the other flags
    case.registers(gain_x=1000, gain_y=3000, gain_roll=-77, rows=1)
    case.frame_start()
    case.previous(scene1, 2, 0)
    case.current(scene1, 2, 0, count=12, last=False)
    case.config(ADDR_GAIN_X, 4000)
    case.drain()
    case.config(ADDR_STATUS_CLEAR, 0x4)
    case.frame_start()
    case.current(scene1, 2, 0)
    case.config(ADDR_ROWS, 2)
    case.frame_start()
    case.frame_start()
    case.previous(scene1, 2, 0)
    case.current(scene1, 2, 0)
    case.end()
    return case


def run_core_reset():
    case = Case("core_reset", 16)
    rows = 2
    scene = Scene(case.rng, rows)
    case.ready(READY_RANDOM, percent=20)
    case.feat(10, 2)

    def setup(gain_x=2048, rows=rows):
        case.registers(gain_x=gain_x, gain_y=4096, gain_roll=40, rows=rows)

    setup()
    case.sample(2, 5, 6)
    case.frame(scene, rows, [0], levels=(2, 1))
    case.current(scene, 0, 0)

    # reset while rows are in flight; the first beat after it is a discarded feature beat
    tail = [(header(TYPE_CURRENT, 1, 1, last=int(index == 63)),
             pack_pixels(scene.current[1][1][2 * index:2 * index + 2])) for index in range(64)]
    case.reset(core_delay=300, core_length=8, tail=tail)
    case.current(scene, 2, 0, count=2, last=False)
    case.previous(scene, 2, 1, count=1)
    setup()
    case.drain()
    case.frame_start()
    case.previous(scene, 1, 0)
    case.previous(scene, 1, 1)
    case.previous(scene, 1, 2)
    case.current(scene, 1, 0)
    for number in range(rows):
        case.previous(scene, 2, number)
    case.current(scene, 2, 0)
    case.sample(-1, -7, 3)
    case.current(scene, 2, 1)
    case.current(scene, 1, 1)
    case.drain()

    # resets at several offsets; the first beat after each is a configuration write or a frame start
    offsets = [(37, 8, 0, None), (5, 8, 1, None), (0, 8, 2, 3), (811, 11, 2, None), (1400, 8, 1, None),
               (2, 30, 0, 40), (1, 8, 0, 63), (96, 8, 2, None), (650, 64, 1, None), (3, 9, 1, 17)]
    for delay, length, first, word in offsets:
        case.previous(scene, 2, 0)
        case.previous(scene, 2, 1)
        running = len(case.words)
        case.current(scene, 2, 1)
        tail = []
        for number in (0, 1):
            for index in range(32):
                tail.append((header(TYPE_CURRENT, 2, number, last=int(index == 31)),
                             pack_pixels(scene.current[2][number][2 * index:2 * index + 2])))
        after = None if word is None else running + word
        case.reset(core_delay=delay, core_length=length, tail=tail, after_word=after)
        if first == 0:
            case.config(ADDR_GAIN_X, -3000)
            case.registers(gain_y=4096, rows=rows)
            case.frame_start()
        elif first == 1:
            case.frame_start()
            case.config(ADDR_ROWS, rows)
        else:
            case.previous(scene, 2, 0, count=1)
            setup()
            case.frame_start()
        for number in range(rows):
            case.previous(scene, 2, number)
        case.current(scene, 2, 0)
        case.drain()
        if first == 2:
            case.sample(1, 3, -2)
            case.registers(gain_x=1500, rows=rows)
            case.frame_start()
            for number in range(rows):
                case.previous(scene, 2, number)
            case.current(scene, 2, 1)
            case.drain()

    # an even and an odd number of samples before a reset
    for count in (1, 2):
        for index in range(count):
            case.sample(index + 1, -3 - index, 2)
        case.reset(core_delay=20, core_length=8)
        setup()
        case.frame_start()
        for number in range(rows):
            case.previous(scene, 2, number)
        case.current(scene, 2, 1)
        case.drain()
    case.sample(1, 9, 0)
    case.current(scene, 2, 0)
    case.drain()

    # reset in the middle of a previous row; after it the slot reads as empty until the row is sent again
    for delay in (6, 25):
        case.previous(scene, 2, 0)
        tail = [(header(TYPE_PREVIOUS, 2, 1, last=int(index == 31)),
                 pack_pixels(scene.previous[2][1][2 * index:2 * index + 2])) for index in range(32)]
        case.reset(core_delay=delay, core_length=8, tail=tail)
        setup()
        case.frame_start()
        case.previous(scene, 2, 0)
        case.current(scene, 2, 0)
        case.drain()
        case.config(ADDR_STATUS_CLEAR, 0x4)
        case.previous(scene, 2, 1, count=24)
        case.current(scene, 2, 1)
        case.drain()
    case.end()
    return case


def run_fab_reset():
    case = Case("fab_reset", 17)
    rows = 1
    scene = Scene(case.rng, rows)
    case.ready(READY_RANDOM, percent=10)
    case.registers(gain_x=4096, gain_y=4096, gain_roll=100, rows=rows)
    case.frame_start()
    case.previous(scene, 2, 0)
    case.sample(0, 20, 0)
    case.current(scene, 2, 0)

    def noisy(count, reset):
        return [{"valid": bool(case.rng.integers(2)), "reset": reset} for _ in range(count)]


    # resets with samples offered all through them; the core keeps its rates
    for length, lead in ((6, 6), (6, 9), (13, 7), (40, 12)):
        before = case.model.rates
        case.script([{"valid": False}] * lead + noisy(length, True) + [{"valid": False}] * 4)
        assert case.model.rates == before
        distinct_rows(case, scene, 2, 0, [before, (0, 0, 0)])
        case.current(scene, 2, 0)
        case.script([{"valid": True, "data": gyro_word(1, -lead, 2)}])
        case.current(scene, 2, 0)

    # samples up to the reset and right after the ignored window
    case.script([{"valid": True, "data": gyro_word(2, 15, 1)}] + [{"valid": False}] * 6
                + [{"reset": True, "valid": True}] * 6 + [{"valid": False}] * 4
                + [{"valid": True, "data": gyro_word(0, -20, -1)}])
    case.current(scene, 2, 0)

    # a sample still in flight when the reset falls may be lost, nothing else may happen
    for gap in (1, 2, 4):
        case.sample(1, 25, 0)
        case.script([{"valid": True, "data": gyro_word(-1, -25, 0)}] + [{"valid": False}] * (gap - 1)
                    + [{"reset": True}] * 6 + [{"valid": False}] * 4)
        case.current(scene, 2, 0)
        case.sample(0, 3, 3)
        case.current(scene, 2, 0)
    case.end()
    return case


def run_order():
    case = Case("order", 21)
    rows = 16
    scene = Scene(case.rng, rows)
    other = Scene(case.rng, rows, motion_x=(-6, 2, 10), motion_y=-4)
    case.ready(READY_RANDOM, percent=30)
    case.feat(10, 2)
    case.registers(gain_x=2048, gain_y=4096, gain_roll=10, rows=rows)
    case.sample(-1, 3, 2)
    case.frame_start()
    for number in range(12):
        case.previous(scene, 2, number)

    # a new row for a slot that a waiting and then running row still reads
    case.current(scene, 2, 0)
    case.current(scene, 2, 5)
    case.previous(scene, 2, 12)
    case.current(scene, 2, 7)
    case.previous(scene, 2, 13)
    case.current(scene, 2, 9)

    # a row that a waiting row would see is sent again with other features
    case.current(scene, 2, 6)
    case.previous(other, 2, 8)
    case.current(scene, 2, 6)
    case.current(scene, 2, 4)
    case.previous(other, 2, 4, count=5)
    case.previous(other, 2, 3, count=16, last=False)
    case.current(scene, 2, 4)
    case.drain()

    # rows of other levels never wait for each other
    case.current(scene, 2, 10)
    for number in range(12):
        case.previous(scene, 1, number)
    case.current(scene, 1, 3)
    case.previous(scene, 1, 12)
    case.previous(other, 1, 5)
    case.current(scene, 1, 4)
    case.current(scene, 1, 9)

    # a current row ahead of its previous rows, then again after them
    case.current(scene, 2, 14)
    case.previous(scene, 2, 14)
    case.previous(scene, 2, 15)
    case.current(scene, 2, 14)
    case.current(scene, 2, 15)
    case.drain()

    # L0 before the coarser rows of its group
    for number in range(38, 48):
        case.previous(scene, 0, number)
    case.current(scene, 0, 42)
    case.previous(other, 0, 44)
    case.current(scene, 1, 21)
    case.current(scene, 0, 43)
    case.drain()

    # previous rows below the windows of waiting rows, taken while the output is held
    case.frame_start()
    for number in range(12):
        case.previous(scene, 2, number)
    for waiting, below in (((9, 10), (3, 0)), ((12, 13), (6, 2))):
        for number in waiting:
            if number >= 12:
                case.previous(scene, 2, number)
        hold = case.hold_ready()
        for number in waiting:
            case.current(scene, 2, number)
        for number in below:
            case.previous(other, 2, number)
        case.release_ready(hold)
        case.previous(other, 2, waiting[1])
        for number in below:
            case.current(scene, 2, number + 1)
        case.drain()
    case.end()
    return case


def both_frame(case, scene, rows, levels=(2, 1, 0)):
    case.registers(gain_x=3000, gain_y=4096, gain_roll=-50, rows=rows)
    case.frame(scene, rows, [0], levels=levels)


def run_both_resets():
    case = Case("both_resets", 18)
    rows = 1
    scene = Scene(case.rng, rows)
    case.ready(READY_RANDOM, percent=15)
    case.feat(10, 2)

    # from the random start, both together at their minimum lengths
    case.reset(core=True, fab=True, core_delay=0, fab_delay=0)
    both_frame(case, scene, rows)
    case.drain()
    case.sample(3, 6, 1)

    # core first and fab inside it, then fab first and core inside it
    orders = ((0, 3, 8, (2, 1), 70), (12, 0, 8, (2, 1), 100), (30, 2, 8, (2,), None), (0, 5, 50, (2,), 64))
    for core_delay, fab_delay, core_length, levels, word in orders:
        running = len(case.words)
        case.current(scene, 2, 0)
        case.current(scene, 1, 0)
        case.reset(core=True, fab=True, core_delay=core_delay, fab_delay=fab_delay, core_length=core_length,
                   after_word=None if word is None else running + word)
        both_frame(case, scene, rows, levels)
        case.drain()
        case.sample(-2, 6, 2)
        case.current(scene, 2, 0)
        case.drain()
    case.end()
    return case


def run_gyro():
    case = Case("gyro", 19)
    rows = 1
    scene = Scene(case.rng, rows, motion_x=(0, 0, 0), motion_y=0)
    case.ready(READY_RANDOM, percent=10)
    case.feat(10, 2)
    case.registers(gain_x=4096, gain_y=4096, gain_roll=64, rows=rows)
    case.frame_start()
    case.previous(scene, 2, 0)

    patterns = [[0], [0, 1], [0, 2], [0, 3], [0, 4], [0, 5], [0, 1, 2, 3, 4, 5, 6], [0, 4, 5],
                [0, 3, 5, 8, 10], list(range(12)), [0, 4, 8, 9], [0, 5, 9, 10]]
    for probe in range(16):
        pattern = patterns[probe % len(patterns)]
        rates = []
        entries = []
        for edge in range(pattern[-1] + 1):
            if edge in pattern:
                value = ((probe * 7 + edge * 13) % 61) - 30
                rates.append((edge % 3 - 1, value if value else 31, (edge + probe) % 5 - 2))
                entries.append({"valid": True, "data": gyro_word(*rates[-1])})
            else:
                entries.append({"valid": False})
        distinct_rows(case, scene, 2, 0, list(dict.fromkeys([case.model.rates] + rates)))
        case.script(entries, phase=probe % 8)
        case.current(scene, 2, 0)

    # a sample between beats of an L2 row leaves that row alone
    pixels = scene.current[2][0]
    for index in range(32):
        if index == 10:
            case.sample(1, -17, 0, phase=3)
        case.beat(header(TYPE_CURRENT, 2, 0, last=int(index == 31)), pack_pixels(pixels[2 * index:2 * index + 2]))
    case.current(scene, 2, 0)
    case.end()
    return case


def run_reset_sweep():
    case = Case("reset_sweep", 20)
    rows = 1
    scene = Scene(case.rng, rows, motion_x=(0, 0, 0), motion_y=0)
    case.ready(READY_RANDOM, percent=5)

    def setup():
        case.registers(gain_x=4096, gain_y=4096, gain_roll=0, rows=rows)
        case.frame_start()
        case.previous(scene, 2, 0)

    setup()

    # fabric reset k core cycles after the sample edge of B: the core holds A or B, never a third value
    for index, delay in enumerate(range(29)):
        rate_a = (1, 20 + index % 5, 0)
        rate_b = (-1, -20 - index % 5, 0)
        entries = [{"valid": True, "data": gyro_word(*rate_a)}] + [{"valid": False}] * 5
        if index % 2:
            entries += [{"valid": True, "data": gyro_word(2, 30, 0)}] + [{"valid": False}] * 4
        entries += [{"valid": True, "data": gyro_word(*rate_b), "trigger": ("fab", delay)}]
        distinct_rows(case, scene, 2, 0, [(2, 30, 0) if index % 2 else rate_a, rate_b, (0, 0, 0)])
        case.script(entries)
        case.current(scene, 2, 0)

    # core reset k core cycles after the sample edge of B: zero, or B where it may arrive after the reset
    for index, delay in enumerate(range(24)):
        rate_b = (-1, 24 - index % 4, 0)
        case.drain()
        distinct_rows(case, scene, 2, 0, [rate_b, (0, 0, 0)])
        case.script([{"valid": True, "data": gyro_word(*rate_b), "trigger": ("core", delay)}])
        setup()
        case.current(scene, 2, 0)
        if index % 6 == 5:
            case.sample(0, -12 - index, 0)
            case.current(scene, 2, 0)
    case.end()
    return case


RUNS = [run_workload, run_stalls, run_frames, run_faults, run_config, run_order, run_core_reset,
        run_fab_reset, run_both_resets, run_gyro, run_reset_sweep]


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = os.path.join(root, "tests", "cases")
    wanted = sys.argv[1:]
    for run in RUNS:
        case = run()
        if wanted and case.name not in wanted:
            continue
        ops, words = case.write(folder)
        groups = sum(1 for word in case.words if word[0])
        print(f"{case.name}: {ops} ops, {words} words, {groups} with two allowed values, "
              f"{case.model.stale_reads} rows with a slot two frames old, status 0x{case.model.status:X}")


if __name__ == "__main__":
    main()
