#!/usr/bin/env python3
import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import aoi_model as model  # noqa: E402

COMMAND = "python3 tests/cases/gen_cases.py"
BASE = 100
COPPER = 3300
IDENTITY = (0, 2048)


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.ops = []
        self.figure = False
        self.length = 2048
        self.drops = set()

    def add(self, ops):
        if isinstance(ops, tuple):
            ops = [ops]
        self.ops.extend(ops)

    def idle(self, count, noise=False):
        if count > 0:
            self.add(model.idle(count, noise))

    def calibrate(self, first, pairs):
        for start in range(0, len(pairs), 255):
            chunk = pairs[start:start + 255]
            self.add(model.calibration_load(first + start, chunk))

    def identity(self, count):
        self.calibrate(0, [IDENTITY] * count)

    def write(self, index, *values):
        self.add(model.register_write(index, list(values)))
        if index <= model.LINE_LENGTH < index + len(values):
            self.length = max(256, min(2048, values[model.LINE_LENGTH - index] & ~1))

    def reads(self, *indexes, pause=100):
        # the host keeps at most four reads outstanding
        for start in range(0, len(indexes), 4):
            for index in indexes[start:start + 4]:
                self.add(model.register_read(index))
            self.idle(pause)

    def line(self, samples, gap_chance=0.0, words=None, extra=0):
        self.add(model.line_header())
        pairs = [(samples[2 * k], samples[2 * k + 1]) for k in range(len(samples) // 2)]
        if words is not None:
            pairs = pairs[:words]
        for a, b in pairs + [(self.rng.randrange(4096), self.rng.randrange(4096)) for _ in range(extra)]:
            if gap_chance and self.rng.random() < gap_chance:
                self.idle(self.rng.randint(1, 6), noise=True)
            self.add(model.word(0, a, b))

    def profile(self, conductors, length=None, base=BASE, height=COPPER, noise=30):
        """Samples for a line with copper on the given inclusive column ranges."""
        length = length or self.length
        samples = [max(0, base + self.rng.randint(-noise, noise)) for _ in range(length)]
        for conductor in conductors:
            first, last = conductor[0], conductor[1]
            level = conductor[2] if len(conductor) > 2 else height
            for c in range(max(0, first), min(length, last + 1)):
                samples[c] = min(4095, max(0, level + self.rng.randint(-noise, noise)))
        return samples

    def chip_reset(self, slots, seed):
        # the registers return to their reset values, and the part after the
        # reset draws its noise as it would in a run of its own
        self.add((model.OP_RESET, slots))
        self.length = 2048
        self.rng = random.Random(seed)

    def end(self):
        self.add((model.OP_END,))


def pitch(first, count, step, width=1, start=0):
    return [(start + first + k * step, start + first + k * step + width - 1) for k in range(count)]


def inverse(heights, pairs):
    """Samples that calibrate to at least the given heights."""
    samples = []
    for column, height in enumerate(heights):
        offset, gain = pairs[column]
        if offset >= 2048:
            offset -= 4096
        samples.append(max(0, min(4095, -(-height * 2048 // gain) - offset)))
    return samples


# runs


# sustained workload at the sensor's full rate, a word every clk_prof cycle inside
# each frame, over fourteen 2,048-column lines. The first two are the costliest
# tracker case found (855 cycles). The others hold about 480 runs in a dense bus whose
# traces drop out, bridge, jog and lose height, and in a sparse field whose conductors
# split, merge, open, close and run at an angle. The run gives FIGURE line_cycles and
# the power activity.
def case_workload():
    case = Case("workload", 11)
    case.figure = True
    rng = case.rng
    pairs = [(rng.randint(-48, 48) & 0xFFF, rng.randint(1900, 2200)) for _ in range(2048)]
    case.calibrate(0, pairs)
    case.write(model.THR_LOW, 600, 1700)
    bus = 490
    field_start = 4 * bus + 6
    for t in range(14):
        if t < 2:
            # the costliest tracker case found, first after reset so that the
            # numbers rise from left to right, has runs of four columns at a pitch
            # of six over one-column runs at a pitch of three
            conductors = pitch(1, 512, 3, 1) if t == 0 else pitch(0, 341, 6, 4)
            case.line(inverse(case.profile(conductors, 2048, height=4000, noise=0), pairs))
            continue
        if t == 2:
            # limits from here on, so the first lines' opens and merges come alone
            case.write(model.WIDTH_MIN, 24, 90, 2300, 3900, 20)
        conductors = []
        for k in range(bus):
            first = 4 * k
            level = COPPER
            if (k * 7 + t * 3) % 53 == 0:
                continue
            if (k * 11 + t * 5) % 61 == 0:
                conductors.append((first, first + 5))
                continue
            if (k + t) % 37 == 0:
                level = 2450
            if (k * 5 + t) % 89 == 0:
                first += 1
            conductors.append((first, first + 1, level))
        for k in range(8):
            base = field_start + 10 * k
            phase = (k + t) % 6
            if k % 4 == 0:
                shift = (t * (1 + k % 3)) % 6
                conductors.append((base + shift, base + shift + 2))
            elif k % 4 == 1:
                if phase < 3:
                    conductors.append((base, base + 7))
                else:
                    conductors.append((base, base + 2))
                    conductors.append((base + 5, base + 7))
            elif k % 4 == 2:
                if phase != 2:
                    conductors.append((base + 2, base + 4))
            else:
                conductors.append((base, base + 2 + phase % 3))
        case.line(inverse(case.profile(conductors, 2048), pairs))
        if t in (5, 9):
            # reads between lines, whose replies wait for the line just sent
            for index in range(model.THR_LOW, model.THR_LOW + (1 if t == 5 else 4)):
                case.add(model.register_read(index))
    case.idle(800)
    case.reads(model.LINE_COUNT, model.INPUT_ERRORS, model.OVERRUNS, model.RUN_OVERFLOW)
    case.reads(model.MAX_LINE_CYCLES, model.DROP_VIOLATION, model.DROP_TRACK, model.DROP_REPLY)
    case.end()
    return case


# each reset alone in mid-traffic, with an access in the first cycle after it ends.
# rst_n comes in the middle of a line frame, the soft reset command while lines are
# tracked and records queued, rst_n again while clk_prof is stopped, so that the core
# runs before the profile domain leaves reset, and last a 2 ns rst_n pulse.
def case_resets():
    case = Case("resets", 12)
    case.identity(512)
    case.write(model.LINE_LENGTH, 512)
    partial = case.profile(pitch(4, 40, 12, 3), 512)

    def traffic(count, shift):
        # every run fails WIDTH_MAX once it is written, so each line leaves a
        # record a run and the queue is busy when a reset comes
        for t in range(count):
            conductors = [(4 + 12 * k, 5 + 12 * k + 2 * ((k + t + shift) % 5 == 0)) for k in range(40)]
            case.line(case.profile(conductors, 512))
            if t == 0:
                case.write(model.WIDTH_MAX, 30)

    def cut_line(words):
        case.add(model.line_header())
        for k in range(words):
            case.add(model.word(0, partial[2 * k], partial[2 * k + 1]))

    traffic(4, 0)
    case.reads(model.THR_LOW)
    case.idle(200)
    traffic(3, 1)
    cut_line(30)
    case.add((model.OP_RESET, 12))
    case.reads(model.LINE_LENGTH, model.WIDTH_MAX)
    case.write(model.LINE_LENGTH, 512)
    case.write(model.THR_HIGH, 1800)
    traffic(4, 2)
    case.idle(20)
    case.add(model.soft_reset())
    case.write(model.THR_HIGH, 1700)
    case.reads(model.THR_HIGH, model.LINE_COUNT)
    case.write(model.WIDTH_MAX, 32767)
    traffic(3, 3)
    cut_line(30)
    case.add((model.OP_PROF_RESET, 150))
    case.reads(model.LINE_LENGTH, model.THR_HIGH)
    case.write(model.LINE_LENGTH, 512)
    traffic(3, 4)

    # a 2 ns rst_n pulse, shorter than a core cycle, in the middle of a frame
    cut_line(50)
    case.add((model.OP_RESET, 0))
    case.reads(model.LINE_LENGTH)
    case.write(model.LINE_LENGTH, 512)
    traffic(2, 1)
    case.idle(400)
    case.reads(model.LINE_COUNT, model.INPUT_ERRORS, model.MAX_LINE_CYCLES, model.WIDTH_MAX)

    # a register write and a calibration load each right before a soft reset,
    # which must wait for the last word to leave the front end and then keep it.
    # The load lowers the gain, so the conductor at the right end, whose last
    # two columns are the load's last word, no longer reaches the top level.
    case.write(model.WIDTH_MAX, 21)
    case.add(model.soft_reset())
    case.reads(model.WIDTH_MAX, model.LINE_COUNT)
    case.calibrate(0, [(0, 900)] * 512)
    case.add(model.soft_reset())
    case.reads(model.LINE_LENGTH)
    case.line(case.profile([(100, 103, 4095), (505, 511)], 512))
    case.idle(400)
    case.reads(model.LINE_COUNT, model.DROP_VIOLATION)
    case.end()
    return case


# register writes of limits and thresholds, calibration loads and register reads
# between lines in mid-traffic. A change between lines N and N+1 acts from line N+1
# while line N is still tracked.
def case_config():
    case = Case("config", 13)
    case.identity(512)
    case.write(model.LINE_LENGTH, 512)
    conductors = [(10, 11), (20, 23), (40, 47), (60, 71), (90, 92, 2000), (110, 113, 3900),
                  (130, 131), (135, 137), (150, 155), (170, 190), (200, 202), (212, 215),
                  (222, 223), (230, 232), (240, 249), (300, 304), (450, 470), (480, 481)]

    def line():
        case.line(case.profile(conductors, case.length))

    line()
    case.write(model.WIDTH_MAX, 100)
    line()
    case.write(model.WIDTH_MIN, 40, 150, 2400, 3800, 40)
    line()
    case.reads(model.WIDTH_MAX, model.HEIGHT_MIN, model.GAP_MIN, model.LINE_COUNT, pause=0)
    line()
    case.write(model.THR_LOW, 800 | 0x5000, 2400 | 0xA000)
    line()
    case.reads(model.THR_LOW, model.THR_HIGH, pause=0)
    case.calibrate(100, [(0, 3072)] * 60 + [(-400 & 0xFFF, 2048)] * 40)
    line()
    case.write(model.THR_LOW, 512, 1536, 0, 32767, 0, 4095, 0)
    case.calibrate(200, [(2047, 4095)] * 20 + [(-2048 & 0xFFF, 4095)] * 20 + [(0, 0)] * 20)
    line()
    case.write(model.LINE_COUNT, 77)
    case.write(30, 1, 2, 3, 4)
    case.write(8, 9, 10)
    case.reads(model.LINE_COUNT, 8, 30, 31, pause=0)
    case.write(model.LINE_LENGTH, 256)
    case.calibrate(0, [IDENTITY] * 512)
    line()
    case.write(model.LINE_LENGTH, 512)
    line()

    # limits set to the exact width, mean height and gap of identical runs, so
    # that a one-unit error in either direction gives a violation
    for first, count, step, width, height in ((5, 50, 9, 2, 3000), (5, 60, 7, 1, 3500),
                                              (6, 40, 11, 3, 2600), (7, 35, 13, 4, 3900)):
        conductors = pitch(first, count, step, width)
        while True:
            samples = case.profile([c + (height,) for c in conductors], 512, noise=0)
            runs, _ = model.process_line(samples, [IDENTITY] * 512, dict(model.RW_RESET))
            if runs[0].total % runs[0].count == 0:
                break
            height += 1
        run = runs[0]
        mean = run.total // run.count
        gap = runs[1].left - run.right
        case.write(model.WIDTH_MIN, run.right - run.left, 32767, mean, 4095, gap)
        case.line(samples)
        case.write(model.WIDTH_MIN, 0, run.right - run.left, 0, mean, 0)
        case.line(samples)
    case.idle(300)
    case.reads(model.LINE_LENGTH, model.WIDTH_MIN, model.WIDTH_MAX, model.LINE_COUNT)
    case.reads(model.INPUT_ERRORS, model.MAX_LINE_CYCLES, model.RUN_OVERFLOW, 24)
    case.end()
    return case


# short, long and bad frames in mid-traffic, each followed by a complete line that
# must come out whole, and INPUT_ERRORS read back
def case_frames():
    case = Case("frames", 14)
    case.identity(512)
    case.write(model.LINE_LENGTH, 512)
    conductors = pitch(3, 12, 8, 4) + [(120, 122), (180, 182), (300, 302), (480, 482)]

    def line(**options):
        case.line(case.profile(conductors, 512), **options)

    line()
    line(words=100)
    line()
    line(extra=20)
    line()
    case.add(model.word(1, 2 << 10, 0))
    case.add([model.word(0, 5, 5)] * 6)
    line()
    case.add(model.word(1, 3 << 10, 7))
    line()
    case.add(model.register_write(40, [1, 2, 3]))
    case.add(model.register_read(33))
    line()
    case.add(model.register_write(model.WIDTH_MAX, [64, 0, 0])[:2])
    line()
    case.add(model.register_write(model.HEIGHT_MAX, [3500]) + [model.word(0, 9, 9)] * 3)
    line()
    case.calibrate(2040, [(0, 4095)] * 16)
    line()
    line(words=50)
    case.reads(model.WIDTH_MAX)
    line()
    case.idle(300)
    case.reads(model.INPUT_ERRORS, model.LINE_COUNT, model.HEIGHT_MAX)
    case.end()
    return case


# random prof_valid gaps inside line and configuration frames, with noise on the data
# pins while prof_valid is low
def case_gaps():
    case = Case("gaps", 15)
    rng = case.rng
    pairs = [IDENTITY] * 1024
    for start in range(0, 1024, 255):
        chunk = pairs[start:start + 255]
        case.add(model.calibration_load(start, chunk)[0])
        for o, g in chunk:
            if rng.random() < 0.1:
                case.idle(rng.randint(1, 5), noise=True)
            case.add(model.word(0, o, g))
    case.write(model.LINE_LENGTH, 1024)
    for t in range(6):
        conductors = []
        c = 2
        while c < 1000:
            width = rng.randint(1, 8)
            conductors.append((c, c + width - 1))
            c += width + rng.randint(2, 12)
        case.line(case.profile(conductors, 1024), gap_chance=0.15)
        if rng.random() < 0.5:
            case.idle(rng.randint(0, 30), noise=True)
    case.idle(300)
    case.reads(model.LINE_COUNT, model.INPUT_ERRORS, model.MAX_LINE_CYCLES)
    case.end()
    return case


# conductors cut by the first and the last column, with their cut flags, no width test
# on cut edges and no run that spans from one line into the next
def case_cut():
    case = Case("cut", 16)
    case.identity(256)
    case.write(model.LINE_LENGTH, 256)
    case.write(model.WIDTH_MIN, 40, 96)
    lines = [
        [(0, 1), (40, 43), (250, 255)],
        [(0, 20), (100, 103), (240, 255)],
        [(3, 5), (60, 61), (120, 130)],
        [(0, 255)],
        [(0, 0), (128, 131), (255, 255)],
        [(5, 8), (200, 255)],
        [(0, 60), (70, 73)],
    ]
    for conductors in lines:
        case.line(case.profile(conductors, 256))
    case.line(case.profile([(10, 13), (90, 140)], 256), words=60)
    case.line(case.profile([(0, 3), (250, 255)], 256))

    # a run from column 1 whose left edge computes to 0 is not cut, and keeps
    # its width test
    samples = case.profile([(1, 6), (60, 63)], 256, noise=0)
    samples[0] = 250
    case.line(samples)

    # bumps that never reach the top level pass no cut flag on at either end,
    # and between conductors they are no neighbour for the gap test
    case.write(model.GAP_MIN, 100)
    bumps = [(0, 2, 1400), (5, 12), (100, 103), (107, 109, 1400), (113, 116), (240, 247), (253, 255, 1400)]
    case.line(case.profile(bumps, 256, noise=0))
    case.line(case.profile(bumps, 256, noise=0))
    case.idle(200)
    case.reads(model.INPUT_ERRORS, model.LINE_COUNT)
    case.idle(300)
    case.chip_reset(12, 21)
    lengths(case)
    case.end()
    return case


# the claim rule. A previous run continued by one run and overlapped by another gives
# a split child, and so does a previous run merged by one run and overlapped by a
# later one, never a continue of a closed number. Merges beyond the window go
# in steps. After a soft reset come the largest new-track case that fits a line (512
# runs left of previous entries that all close) and 128 runs each bridging four
# previous runs, both with drops at the queue, and last the free-number search
# into the last map word.
def case_split_merge():
    case = Case("split_merge", 17)
    case.drops = {1}
    case.identity(2048)
    case.write(model.LINE_LENGTH, 256)
    sequence = [
        # numbers 0 to 6 in column order
        [(10, 20), (26, 30), (40, 45), (50, 60), (80, 100), (120, 124), (140, 146)],
        # 10-13 continues 0 and 18-28 over 0 and 1 takes 1. 40-52 merges 3 into 2,
        # and 57-60 over the merged 3 alone is a split child. 80-86 continues 4,
        # 92-100 over it is a split child, and 6 closes.
        [(10, 13), (18, 28), (40, 52), (57, 60), (80, 86), (92, 100), (118, 126), (160, 163)],
        # 57-84 over 7 and 4 continues 4 and merges the higher 7, and 87-88 over
        # 4 alone is a split child. 40-44 and 48-52 split 2, and 8 closes.
        [(10, 13), (18, 28), (40, 44), (48, 52), (57, 84), (87, 88), (118, 126), (160, 163)],
        # one run over seven entries, beyond the window
        [(8, 130), (158, 165)],
        # many narrow runs under one
        pitch(6, 30, 5, 2),
        # one run over all thirty, merged in steps
        [(0, 200)],
        pitch(6, 30, 5, 2),
        [(4, 40), (46, 90), (95, 160)],
        pitch(2, 50, 5, 2),
        # lowest number in the middle of a group beyond the window
        [(0, 60), (65, 66), (70, 250)],
        pitch(1, 62, 4, 2),
        [(0, 250)],
        [],
        [(10, 12)],
        # number 0 freed, then taken by a run at the right end, so that a run over
        # the whole group continues 0 from the window and merges the carried 1 into it
        pitch(30, 8, 6, 2) + [(200, 203)],
        pitch(30, 8, 6, 2) + [(200, 203), (220, 223)],
        [(25, 230)],
        # a run over exactly four entries needs a fold, since the entry that
        # covers it must be in the window too
        pitch(10, 4, 6, 2) + [(40, 42)],
        [(9, 31), (40, 42)],
    ]
    for conductors in sequence:
        case.line(case.profile(conductors, 256))
        case.idle(200)
    case.idle(500)
    case.reads(model.LINE_COUNT, model.MAX_LINE_CYCLES)
    case.idle(100)
    case.add(model.soft_reset())
    case.reads(model.LINE_LENGTH)
    case.write(model.LINE_LENGTH, 2048)
    # previous entries right of every current run, all closing
    case.line(case.profile(pitch(1537, 170, 3, 1), 2048))
    case.line(case.profile(pitch(0, 512, 3, 1), 2048))
    case.idle(3000)
    case.reads(model.MAX_LINE_CYCLES)
    # 128 runs each bridging four previous runs
    case.line(case.profile(pitch(0, 512, 4, 2), 2048))
    case.line(case.profile(pitch(0, 128, 16, 14), 2048))
    case.idle(3000)
    case.reads(model.MAX_LINE_CYCLES, model.DROP_VIOLATION, model.DROP_TRACK, model.DROP_REPLY)
    top_word(case)
    case.reads(model.DROP_VIOLATION, model.DROP_TRACK, model.DROP_REPLY)
    case.end()
    return case


def spikes(columns):
    # with both thresholds at 1000, a column at 2000 between columns at 0
    # smooths to exactly the half level, so its run has both edges on the
    # column and its entry spans that column alone. Runs one column apart in
    # successive lines then never overlap.
    samples = [0] * 2048
    for column in columns:
        samples[column] = 2000
    return samples


def top_word(case):
    """Lines whose free-number search enters the last word at 1016."""
    # The search reaches the last map word only after the 504 free numbers
    # below 992 are taken, so the line that does it also closes 512 entries
    # and drops records. The empty line after it reports every number again
    # in its close records, with the queue drained.
    case.write(model.THR_LOW, 1000, 1000)
    lines = [
        [],
        # 0 to 511, then all close while 512 to 1023 open
        [3 * k + 3 for k in range(512)],
        [3 * k + 4 for k in range(512)],
        # 1016 to 1023 close and 0 to 7 open right of the rest
        [3 * k + 4 for k in range(504)] + [3 * k + 5 for k in range(504, 512)],
        # 8 to 511, then 1016 to 1023 with 992 to 1015 busy
        [3 * k + 3 for k in range(512)],
        [],
    ]
    for columns in lines:
        case.line(spikes(columns))
        case.idle(1500)
    case.write(model.THR_LOW, 512, 1536)


# 512-run lines that all open, all continue, and 682 runs with 170 beyond the limit,
# new tracks opening left of closing ones, numbers above 511 and an empty line after
# 200 runs. Reads wait behind a slow line, the last of them also behind a short line
# with no track record. Three lines of one-column runs take the free-number search
# into a part-used word above a run of busy words. Then short lines after a dense
# line, so that lines are discarded as overruns.
def case_tracks():
    case = Case("tracks", 18)
    case.identity(2048)
    dense = pitch(0, 512, 3, 1)
    mixed = pitch(0, 256, 3, 1) + pitch(1152, 128, 3, 1) + pitch(1537, 128, 4, 2)

    def lines(*pairs):
        for conductors, pause in pairs:
            case.line(case.profile(conductors))
            case.idle(pause)

    lines((dense, 1500), (dense, 300))
    reads_behind(case)
    lines((dense, 1500), (mixed, 800), (mixed, 300), (pitch(0, 511, 3, 1) + [(2040, 2040)], 1500),
          (pitch(0, 682, 3, 1), 300), (pitch(3, 200, 10, 3), 300), ([], 800))
    free_search(case)
    lines((pitch(1, 400, 5, 2), 1500))

    # a long tracker line, one run over 400 entries folded one a cycle, then
    # 256-column lines that come faster than it is tracked
    case.line(case.profile([(0, 2047)]))
    # two reads wait for the long line, and the next one for the line after it too
    case.add(model.register_read(model.WIDTH_MIN))
    case.add(model.register_read(model.WIDTH_MAX))
    case.write(model.LINE_LENGTH, 256)
    for t in range(6):
        case.line(case.profile(pitch(2, 40, 6, 2), 256))
        if t == 0:
            case.add(model.register_read(model.LINE_LENGTH))
    case.idle(600)
    for t in range(2):
        case.line(case.profile(pitch(2 + t, 40, 6, 2), 256))
    case.idle(400)
    case.reads(model.OVERRUNS, model.LINE_COUNT, model.RUN_OVERFLOW, model.MAX_LINE_CYCLES)
    case.end()
    return case


def reads_behind(case):
    """Reads queued behind different lines."""
    # the first line closes 432 entries, so its tracker pass outlasts the short
    # line's frame. The third read arrives with both lines open and must still
    # wait for the short line after the first two have left, although the short
    # line gives nothing but its line end and statistics.
    runs = pitch(0, 80, 3, 1)
    case.line(case.profile(runs))
    case.add(model.register_read(model.WIDTH_MIN))
    case.add(model.register_read(model.WIDTH_MAX))
    case.write(model.LINE_LENGTH, 256)
    case.line(case.profile(runs, 256))
    case.add(model.register_read(model.LINE_LENGTH))
    case.write(model.LINE_LENGTH, 2048)
    case.idle(1500)


def free_search(case):
    """Lines whose track numbers leave 704 to 724 busy and 725 free."""
    case.write(model.THR_LOW, 1000, 1000)

    # 0 to 511 open, then 299 to 511 close while 512 to 724 open beside them,
    # then 298 and 512 to 724 close while 299 to 511 and 725 open
    kept = [3 * k + 3 for k in range(512)]
    case.line(spikes(kept))
    case.idle(1500)
    case.line(spikes(kept[:299] + [3 * k + 4 for k in range(299, 512)]))
    case.idle(1500)
    case.line(spikes(kept[:298] + [3 * k + 5 for k in range(298, 512)]))
    case.idle(1500)
    case.line([0] * 2048)
    case.idle(800)
    case.write(model.THR_LOW, 512, 1536)


# a dense first line full of violations, then host_ready held low in mid-traffic, so
# that records drop by class. The drop counters must match the records missing in each
# class.
def case_backpressure():
    case = Case("backpressure", 19)
    case.drops = {0}
    case.identity(1536)
    case.write(model.LINE_LENGTH, 1536)
    case.write(model.WIDTH_MAX, 8)
    case.line(case.profile(pitch(0, 512, 3, 1), 1536))
    case.idle(4000)
    case.reads(model.DROP_VIOLATION, model.DROP_TRACK)
    case.write(model.WIDTH_MAX, 20)
    case.add((model.OP_READY, 0))
    # lines that share no conductor with the one before, so that every run
    # opens and every entry closes while the host takes nothing
    for t in range(4):
        case.line(case.profile(pitch(3 * (t % 2), 255, 6, 1), 1536))
    case.add((model.OP_READY, 1))
    case.idle(6000)
    case.reads(model.DROP_VIOLATION, model.DROP_TRACK, model.DROP_REPLY, model.LINE_COUNT)
    case.end()
    return case


# conductors at an angle to the line, whose along-line width grows by the inverse
# cosine and fails WIDTH_MAX where a straight one of the same true width passes.
# Then one run over three tracks numbered right to left.
def case_angle():
    case = Case("angle", 20)
    angled(case)
    case.end()
    return case


def angled(case):
    case.identity(256)
    case.write(model.LINE_LENGTH, 256)
    case.write(model.WIDTH_MAX, 80)
    for t in range(10):
        conductors = [(10, 13), (40 + t, 43 + t), (80 + t, 84 + t), (130 + 2 * t, 137 + 2 * t)]
        case.line(case.profile(conductors, 256))

    # tracks opened right to left, so that one run over the three finds the
    # lowest number at the window's right end
    group = []
    for first in (230, 200, 170):
        group.append((first, first + 4))
        case.line(case.profile(conductors + group, 256))
    case.line(case.profile(conductors + [(170, 234)], 256))
    case.idle(200)
    case.reads(model.LINE_COUNT)


# the shortest and longest lines, the length register's clamps and ignored bit 0, a
# full 2,048-column line of copper at 4,095 (23-bit sum, count 2,048), and the close
# of a track over 512 columns wide. Part of the cut run, after a chip reset.
def lengths(case):
    case.identity(2048)
    # a conductor 701 whole columns wide that closes, with bit 9 of its width set
    case.line(case.profile([(100, 799), (900, 903)], 2048))
    case.line(case.profile([(900, 903)], 2048))
    case.line(case.profile(pitch(7, 170, 12, 4), 2048))
    full = case.profile([(0, 2047)], 2048, height=4095, noise=0)
    case.line(full)
    case.write(model.HEIGHT_MIN, 4095, 4094)
    case.line(full)
    case.write(model.HEIGHT_MIN, 0, 4095)
    case.write(model.LINE_LENGTH, 256)
    case.line(case.profile(pitch(7, 21, 12, 4), 256))
    case.line(full[:256])
    case.write(model.LINE_LENGTH, 100)
    case.line(case.profile(pitch(7, 21, 12, 4), 256))
    case.write(model.LINE_LENGTH, 1001)
    case.line(case.profile(pitch(7, 83, 12, 4), 1000))
    case.write(model.LINE_LENGTH, 5000)
    case.line(case.profile(pitch(7, 170, 12, 4), 2048))
    case.idle(300)
    case.reads(model.LINE_COUNT, model.INPUT_ERRORS, model.MAX_LINE_CYCLES, model.LINE_LENGTH)


# the tracker's worst case for the 1,024-cycle budget: two lines of 512 one-column
# runs that share no conductor, so that the second line closes every entry of the
# first and opens every run of its own. Each line's MAX_LINE_CYCLES is read behind it.
def case_budget():
    case = Case("budget", 23)
    case.drops = {0}
    pairs, level = budget_setup(case)
    budget_pair(case, pairs, level)
    case.end()
    return case


def budget_setup(case):
    rng = case.rng
    pairs = [(rng.randint(-300, 300) & 0xFFF, 2048) for _ in range(2048)]
    case.calibrate(0, pairs)

    # Heights held two codes either side of the level, with THR_LOW equal to
    # THR_HIGH, smooth to exactly the level on each run column and one code
    # below it beside, so that every entry spans its own column alone and runs
    # one column apart in successive lines never overlap.
    level = 2000
    case.write(model.THR_LOW, level, level)
    return pairs, level


def budget_pair(case, pairs, level, later=()):
    def line(columns):
        heights = [level - 2] * 2048
        for column in columns:
            heights[column] = level + 2
        case.line(inverse(heights, pairs))
        case.idle(1500)
        case.reads(model.MAX_LINE_CYCLES)

    line([3 * k + 3 for k in range(512)])
    line([3 * k + 4 for k in range(512)])
    for columns in later:
        line(columns)
    case.reads(model.LINE_COUNT, model.DROP_TRACK)


# the tracker's line boundary, driven from the pins. Short lines after an empty
# first line and after an idle tracker, then current lines of four to six runs
# whose last decision comes in the cycle before their done cycle while the next
# line's bank is already full, so that the load reads the last entries as they
# are written and, with four runs, waits for the fourth entry to be requested.
# Headers of the line after them arrive shortly before and after the done
# cycle, and soft resets cut such a line. Then free numbers inside a word, at
# a line's start and behind a busy number, and the budget pair.
def case_boundary():
    case = Case("boundary", 24)
    case.identity(2048)
    case.write(model.THR_LOW, 1000, 1000)
    case.write(model.LINE_LENGTH, 256)

    def flat(conductors, length=256):
        return case.profile(conductors, length, base=0, height=2000, noise=0)

    # empty first line after the chip reset, a short line right behind it,
    # and one after the tracker has been idle
    case.line(flat([]))
    case.line(flat(pitch(20, 5, 30, 3)))
    case.idle(400)
    case.line(flat(pitch(25, 6, 30, 3)))
    case.idle(300)

    # an empty line and five or six new runs, with a line behind them that
    # continues the runs; its bank fills only after their done cycle
    for count in (5, 6):
        case.line(flat([]))
        case.line(flat(pitch(10, count, 30, 3)))
        case.line(flat(pitch(11, count, 30, 2)))
        case.idle(300)

    # one entry at column 10 and four new runs right of it
    case.line(flat([(10, 10)]))
    case.line(flat(pitch(40, 4, 30, 3)))
    case.line(flat(pitch(41, 4, 30, 2)))
    case.idle(400)

    for count, gap, limit, reset in BOUNDARY_BLOCKS:
        boundary_block(case, flat, count, gap, limit, reset)

    # The next line's free map is formed at the boundary. After an empty line
    # a line opens 0 to 335, and the line that continues it must open 336,
    # the first free number in the middle of a word above ten busy ones.
    case.write(model.LINE_LENGTH, 2048)
    middle = [3 * k + 12 for k in range(336)]
    case.line(spikes([]))
    case.line(spikes(middle))
    case.line(spikes(middle + [1100]))
    case.idle(1500)

    # soft reset with the tracker idle, the budget pair behind it
    pairs, level = budget_setup(case)
    case.add(model.soft_reset())
    case.add(model.register_read(model.LINE_LENGTH))
    case.drops = {sum(1 for block in BOUNDARY_BLOCKS if block[3] is not None) + 1}

    # The pair leaves 512 to 1023 in use. The next line continues 512 to 639
    # and 663 and opens 0 to 382, and the one after it opens 383 to 511, 640
    # to 662 and then 664, stepping over 663 inside the word.
    kept = [3 * k + 4 for k in range(128)] + [3 * 151 + 4]
    opened = [3 * k + 3 for k in list(range(129, 151)) + list(range(153, 514))]
    budget_pair(case, pairs, level, [sorted(kept + opened), [3 * k + 5 for k in range(153)]])
    case.end()
    return case


# runs in the current line, slots from the end of the next line to the header
# of the one after it, the next line's WIDTH_MAX, and the slots from the end of
# the next line to a soft reset (None for none)
BOUNDARY_BLOCKS = [
    (4, 110, None, None),
    (5, 170, 40, None),
    (6, 111, None, None),
    (4, 0, None, 30),
    (4, 0, None, 148),
]


def boundary_block(case, flat, count, gap, limit, reset):
    # The previous line's 300 one-column entries lie under the current line's
    # second run, which folds them one a cycle, so the current line's count
    # outlasts the next line's frame. Its last runs, right of them, then decide
    # in the cycles just before its done cycle. The line before them leaves
    # other words at positions 4 and 5 of the list half that the next line
    # reads, which a load-cycle read without the bypass would return. It has
    # the same entries as the previous line, which continues them with no
    # record, so that the queue has room for the current line's merges.
    case.write(model.LINE_LENGTH, 2048)
    entries = spikes([3 * k + 12 for k in range(300)])
    case.line(entries)
    case.line(entries)
    case.line(flat([(2, 4), (10, 915)] + pitch(930, count - 2, 20, 2), 2048))
    case.write(model.LINE_LENGTH, 256)
    if limit is not None:
        # the next line's first run fails only this limit
        case.write(model.WIDTH_MAX, limit)
    case.line(flat([(2, 4), (10, 11)]))
    if reset is not None:
        case.idle(reset)
        case.add(model.soft_reset())
        case.add(model.register_read(model.LINE_LENGTH))
        case.write(model.LINE_LENGTH, 256)
        case.line(flat([(2, 4), (10, 11)]))
        case.idle(600)
        return
    case.idle(gap)
    case.line(flat(pitch(2, 3, 20, 2)))
    if limit is not None:
        case.write(model.WIDTH_MAX, 32767)
    case.idle(1500)
    case.reads(model.OVERRUNS, model.LINE_COUNT)


# a line calibrated before a stretch of scan shift must give the same records after
# the chip reset that ends it. In the stretch the same line is sent with a register
# read, so that every memory would be accessed if it were enabled, a calibration
# load writes other values to every column the line uses, and a register write
# changes the thresholds. The registers read back at their reset values. The
# line's one-column conductors fall in each of the four banks.
def case_shift():
    case = Case("shift", 22)
    rng = case.rng
    pairs = [(rng.randint(-40, 40) & 0xFFF, rng.randint(1800, 2300)) for _ in range(256)]
    case.calibrate(0, pairs)

    def setup():
        case.write(model.LINE_LENGTH, 256)
        case.write(model.WIDTH_MAX, 100, 0, 4095, 30)

    setup()
    conductors = pitch(20, 16, 5, 1) + [(110, 117), (130, 131), (136, 139), (170, 200), (230, 233)]
    samples = inverse(case.profile(conductors, 256), pairs)
    case.line(samples)
    case.idle(600)
    case.reads(model.GAP_MIN, model.LINE_COUNT)
    case.idle(200)
    blank = (-2048 & 0xFFF, 0)
    line = [model.line_header()] + [model.word(0, samples[2 * k], samples[2 * k + 1]) for k in range(128)]
    words = (line + model.register_read(model.LINE_COUNT)
             + model.calibration_load(0, [blank] * 255) + model.calibration_load(255, [blank])
             + model.register_write(model.THR_LOW, [3000, 3500]))
    case.add(model.shift(words))
    case.reads(model.GAP_MIN, model.THR_LOW, model.LINE_COUNT, model.LINE_LENGTH)
    case.reads(model.MAX_LINE_CYCLES, model.INPUT_ERRORS)
    setup()
    case.line(samples)
    case.idle(600)
    case.reads(model.LINE_COUNT, model.INPUT_ERRORS)
    case.end()
    return case


# free numbers below full words. The first line opens 0 to 447, the second
# closes 0 to 31 and continues 32 to 447, and the third opens 33 runs left of
# them: they take 0 to 31, and the last must step over words 1 to 13, which
# are all in use, to 448. A word taken as free when it is full gives that run
# a number in use.
def case_free_word():
    case = Case("free_word", 25)
    case.identity(2048)
    case.write(model.THR_LOW, 1000, 1000)
    first = [3 * k + 6 for k in range(448)]
    case.line(spikes(first))
    case.idle(1500)
    case.line(spikes(first[32:]))
    case.idle(1500)
    case.line(spikes([3 * j + 3 for j in range(33)] + first[32:]))
    case.idle(1500)
    case.line([0] * 2048)
    case.idle(800)
    case.reads(model.LINE_COUNT, model.DROP_TRACK)
    case.end()
    return case


# status[3] from a run overflow alone. The angle run comes first with its own
# seed, so its records are those of the angle run and this run can take its
# place in the sign-off's bench, which holds twelve runs. Then 2,048-column
# lines of one-column runs at a pitch of three: 512 runs, which all fit, and
# 513, whose last run is discarded, each with RUN_OVERFLOW and OVERRUNS read
# behind it, and a short line after them. Every line is accepted, so the flag
# rises with the one discarded run and must stay high to the end.
def case_run_overflow():
    case = Case("run_overflow", 20)
    angled(case)
    case.write(model.LINE_LENGTH, 2048)
    case.write(model.WIDTH_MAX, 32767)
    case.identity(2048)
    for count in (512, 513):
        case.line(case.profile(pitch(0, count, 3, 1)))
        case.idle(1500)
        case.reads(model.RUN_OVERFLOW, model.OVERRUNS)
    case.line(case.profile(pitch(8, 20, 40, 4)))
    case.idle(800)
    case.reads(model.LINE_COUNT, model.RUN_OVERFLOW, model.OVERRUNS)
    case.end()
    return case


CASES = [case_workload, case_resets, case_config, case_frames, case_gaps, case_cut,
         case_split_merge, case_tracks, case_backpressure, case_angle, case_boundary, case_budget,
         case_shift, case_free_word, case_run_overflow]


def build(function, out_dir, verbose=False):
    case = function()
    epochs = model.simulate(case.ops)
    figure = model.tracker_figure(epochs) if case.figure else None
    slots = 0
    for op in case.ops:
        if op[0] == model.OP_WORD:
            slots += 1
        elif op[0] == model.OP_IDLE:
            slots += op[1]
        elif op[0] == model.OP_RESET:
            slots += op[1] + 2
        elif op[0] == model.OP_PROF_RESET:
            slots += op[1] + model.PROF_RESET_SLOTS
        elif op[0] == model.OP_SHIFT:
            slots += model.shift_slots(op)
    duration_us = slots * model.PROF_NS / 1000.0
    watchdog_us = int(math.ceil(duration_us * 1.5 + 60))
    command = "%s %s" % (COMMAND, case.name)
    model.write_hex(os.path.join(out_dir, case.name + ".stim.hex"),
                    model.stimulus_words(case.ops, watchdog_us), 8, command)
    model.write_hex(os.path.join(out_dir, case.name + ".exp.hex"),
                    model.expected_words(epochs, figure), 10, command)
    for number, epoch in enumerate(epochs):
        if epoch.drops_possible and number not in case.drops:
            raise model.ModelError("%s: drops possible in epoch %d at %s %s" % (
                case.name, number, epoch.risk_at[0], model.describe(epoch.risk_at[1])))
    summary = summarize(case, epochs, duration_us, figure)
    if verbose:
        for number, epoch in enumerate(epochs):
            print("  epoch %d%s" % (number, "  drops possible at %s %s" % (
                epoch.risk_at[0], model.describe(epoch.risk_at[1])) if epoch.drops_possible else ""))
            for line in epoch.lines:
                print("    line %d runs %s cycles %s accepted %s overflow %d" % (
                    line.number, len(line.runs), line.cycles, line.accepted, line.overflow))
            for record, mode, boundary, _ in epoch.replies:
                print("    %s mode %d after %d" % (model.describe(record), mode, boundary))
    return summary


def summarize(case, epochs, duration_us, figure):
    kinds = [0] * 8
    records = 0
    lines = 0
    cycles = 0
    for epoch in epochs:
        for record, _ in epoch.records:
            kinds[record >> 29] += 1
            records += 1
        lines += len(epoch.lines)
        cycles = max([cycles] + [line.cycles for line in epoch.lines if line.cycles is not None])
    drops = any(epoch.drops_possible for epoch in epochs)
    text = "%-13s %7.1f us  lines %3d  records %5d  (viol %d open %d close %d split %d merge %d)  max cycles %d%s%s" % (
        case.name, duration_us, lines, records, kinds[0], kinds[1], kinds[2], kinds[3], kinds[4], cycles,
        "  drops possible" if drops else "", "  FIGURE %d" % figure if figure is not None else "")
    return text


def main():
    parser = argparse.ArgumentParser(description="writes the stimulus and expected files of each run")
    parser.add_argument("names", nargs="*", help="runs to write, all by default")
    parser.add_argument("-o", "--out", default=HERE)
    parser.add_argument("-v", "--verbose", action="store_true")
    args = parser.parse_args()
    chosen = [f for f in CASES if not args.names or f.__name__[5:] in args.names]
    os.makedirs(args.out, exist_ok=True)
    for function in chosen:
        print(build(function, args.out, args.verbose))
    return 0


if __name__ == "__main__":
    sys.exit(main())
