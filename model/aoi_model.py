#!/usr/bin/env python3

import argparse
import sys

CORE_NS = 8.695
PROF_NS = 10.0
WINDOW = 3
# cycles of read-ahead and the load cycle before a line's cycle 0
PRELOAD = 3
RUN_LIMIT = 512
TRACK_NUMBERS = 1024
BUFFER_DEPTH = 8
DROP_LEVEL = (384, 508, 512)
CLASS_VIOLATION, CLASS_TRACK, CLASS_REPLY = range(3)

# register indexes
LINE_LENGTH = 0
THR_LOW = 1
THR_HIGH = 2
WIDTH_MIN = 3
WIDTH_MAX = 4
HEIGHT_MIN = 5
HEIGHT_MAX = 6
GAP_MIN = 7
LINE_COUNT = 16
INPUT_ERRORS = 17
DROP_VIOLATION = 18
DROP_TRACK = 19
DROP_REPLY = 20
OVERRUNS = 21
RUN_OVERFLOW = 22
MAX_LINE_CYCLES = 23

RW_RESET = {
    LINE_LENGTH: 2048,
    THR_LOW: 512,
    THR_HIGH: 1536,
    WIDTH_MIN: 0,
    WIDTH_MAX: 32767,
    HEIGHT_MIN: 0,
    HEIGHT_MAX: 4095,
    GAP_MIN: 0,
}
RW_MASK = {
    LINE_LENGTH: 0xFFFFFF,
    THR_LOW: 0xFFF,
    THR_HIGH: 0xFFF,
    WIDTH_MIN: 0x7FFF,
    WIDTH_MAX: 0x7FFF,
    HEIGHT_MIN: 0xFFF,
    HEIGHT_MAX: 0xFFF,
    GAP_MIN: 0x7FFF,
}
COUNTER_MASK = {
    LINE_COUNT: 0xFFFF,
    INPUT_ERRORS: 0xFFFF,
    DROP_VIOLATION: 0xFFFF,
    DROP_TRACK: 0xFFFF,
    DROP_REPLY: 0xFFFF,
    OVERRUNS: 0xFFFF,
    RUN_OVERFLOW: 0xFFFF,
    MAX_LINE_CYCLES: 0x7FF,
}
DROP_COUNTER_CLASS = {
    DROP_VIOLATION: CLASS_VIOLATION,
    DROP_TRACK: CLASS_TRACK,
    DROP_REPLY: CLASS_REPLY,
}

# assumed timing bounds in core cycles (in ns where named _NS). A decision
# that depends on them is taken only when it holds across the whole range.
FIFO_NS = (12.0, 70.0)
HEADER_TO_BANK = (6, 30)
CLOSE_TO_WRITTEN = (8, 36)
TRACKER_RESTART = (1, 8)
READ_TO_REPLY = (2, 30)
QUEUE_MARGIN = 24
OUTSTANDING_MARGIN = 40
BUFFER_MARGIN = 2

# stimulus ops
OP_WORD, OP_IDLE, OP_READY, OP_RESET, OP_PROF_RESET, OP_END, OP_HEADER, OP_REPEAT, OP_SHIFT = range(9)

# expected-file entry kinds
EXP_RECORD, EXP_REPLY, EXP_BOUNDARY, EXP_EPOCH, EXP_STATUS, EXP_FIGURE, EXP_HEADER, EXP_END = range(8)

# reply check modes
REPLY_EXACT, REPLY_LOOSE, REPLY_DROPS = 0, 1, 2

# epoch causes
CAUSE_START, CAUSE_HARD, CAUSE_SOFT, CAUSE_PROF = range(4)

# slots taken by a profile-domain reset beyond its stopped time
PROF_RESET_SLOTS = 12

# scan shift stretch: clk_core period, idle cycles after its words, and the
# rst_n pulse that ends it, in clk_prof slots
SHIFT_NS = 20.0
SHIFT_TAIL = 60
SHIFT_RESET = 10


class ModelError(Exception):
    pass


def interval_add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def interval_max(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]))


def cycles(ns):
    return ns / CORE_NS


# record formats


def rec_violation(width, height, gap, track, left_column, line):
    return (width << 28) | (height << 27) | (gap << 26) | (track << 16) | (left_column << 5) | (line & 0x1F)


def rec_open(track, left_column, line):
    return (1 << 29) | (track << 19) | (left_column << 8) | (line & 0xFF)


def rec_close(track, width, line):
    return (2 << 29) | (track << 19) | (width << 8) | (line & 0xFF)


def rec_split(track, parent, line):
    return (3 << 29) | (track << 19) | (parent << 9) | (line & 0x1FF)


def rec_merge(track, into, line):
    return (4 << 29) | (track << 19) | (into << 9) | (line & 0x1FF)


def rec_line_end(line, runs):
    return (5 << 29) | ((line & 0xFFFF) << 13) | (runs << 3)


def rec_stats(tracker_cycles, drop_violation, drop_track, drop_reply):
    return ((6 << 29) | (min(tracker_cycles, 2047) << 18) | ((drop_violation & 63) << 12)
            | ((drop_track & 63) << 6) | (drop_reply & 63))


def rec_reply(index, value):
    return (7 << 29) | (index << 24) | (value & 0xFFFFFF)


def record_class(record):
    kind = record >> 29
    if kind == 0:
        return CLASS_VIOLATION
    if kind == 7:
        return CLASS_REPLY
    return CLASS_TRACK


def describe(record):
    kind = record >> 29
    if kind == 0:
        flags = "".join(name for bit, name in ((28, "w"), (27, "h"), (26, "g")) if record >> bit & 1)
        return "violation %s track %d col %d line %d" % (
            flags, record >> 16 & 0x3FF, record >> 5 & 0x7FF, record & 0x1F)
    if kind == 1:
        return "open %d col %d line %d" % (record >> 19 & 0x3FF, record >> 8 & 0x7FF, record & 0xFF)
    if kind == 2:
        return "close %d width %d line %d" % (record >> 19 & 0x3FF, record >> 8 & 0x7FF, record & 0xFF)
    if kind == 3:
        return "split %d parent %d line %d" % (record >> 19 & 0x3FF, record >> 9 & 0x3FF, record & 0x1FF)
    if kind == 4:
        return "merge %d into %d line %d" % (record >> 19 & 0x3FF, record >> 9 & 0x3FF, record & 0x1FF)
    if kind == 5:
        return "line end %d runs %d" % (record >> 13 & 0xFFFF, record >> 3 & 0x3FF)
    if kind == 6:
        return "stats cycles %d drops %d %d %d" % (
            record >> 18 & 0x7FF, record >> 12 & 63, record >> 6 & 63, record & 63)
    return "reply reg %d value %d" % (record >> 24 & 0x1F, record & 0xFFFFFF)


# stimulus helpers


def word(sol, a, b):
    return (OP_WORD, sol, a & 0xFFF, b & 0xFFF)


def line_header():
    return word(1, 0, 0)


def config_header(opcode, count, address):
    return word(1, (1 << 10) | (opcode << 8) | (count & 0xFF), address)


def register_write(address, values):
    return [config_header(0, len(values), address)] + [word(0, v & 0xFFF, v >> 12) for v in values]


def register_read(address):
    return [config_header(1, 0, address)]


def calibration_load(column, pairs):
    return [config_header(2, len(pairs), column)] + [word(0, o & 0xFFF, g) for o, g in pairs]


def soft_reset():
    return [config_header(3, 0, 0)]


def idle(count, noise=False):
    return (OP_IDLE, count, noise)


def shift(words):
    """Words driven in scan shift, which ends in a chip reset."""
    return (OP_SHIFT, list(words))


def shift_slots(op):
    return -(-int((len(op[1]) + SHIFT_TAIL) * SHIFT_NS) // int(PROF_NS)) + SHIFT_RESET + 2


# processing of one line


class Run:
    __slots__ = ("left", "right", "total", "count", "cut_left", "cut_right", "lw", "rw",
                 "width_fail", "height_fail", "gap_fail")

    def __init__(self, left, right, total, count, cut_left, cut_right):
        self.left = left
        self.right = right
        self.total = total
        self.count = count
        self.cut_left = cut_left
        self.cut_right = cut_right
        self.lw = left // 16
        self.rw = -(-right // 16)
        self.width_fail = False
        self.height_fail = False
        self.gap_fail = False

    def failed(self):
        return self.width_fail or self.height_fail or self.gap_fail


def calibrate(sample, offset, gain):
    if offset >= 2048:
        offset -= 4096
    shifted = max(0, sample + offset)
    return min(4095, shifted * gain // 2048)


def smooth(heights):
    length = len(heights)
    smoothed = []
    for c in range(length):
        left = heights[c - 1] if c > 0 else heights[0]
        right = heights[c + 1] if c + 1 < length else heights[length - 1]
        smoothed.append((left + 2 * heights[c] + right) // 4)
    return smoothed


def find_runs(smoothed, thr_low, thr_high):
    """Runs of a line with their edges; runs without a top column are left out."""
    length = len(smoothed)
    middle = (thr_low + thr_high) // 2
    runs = []
    c = 0
    while c < length:
        if smoothed[c] < middle:
            c += 1
            continue
        first = c
        while c + 1 < length and smoothed[c + 1] >= middle:
            c += 1
        last = c
        c += 1
        if first == 0:
            left = 0
        else:
            below, above = smoothed[first - 1], smoothed[first]
            left = 16 * (first - 1) + 16 * (middle - below) // (above - below)
        if last == length - 1:
            right = 16 * (length - 1)
        else:
            above, below = smoothed[last], smoothed[last + 1]
            right = 16 * last + 16 * (above - middle) // (above - below)
        tops = [y for y in smoothed[first:last + 1] if y >= thr_high]
        if not tops:
            continue
        runs.append(Run(left, right, sum(tops), len(tops), first == 0, last == length - 1))
    return runs


def apply_rules(runs, limits):
    previous_right = None
    for run in runs:
        width = run.right - run.left
        if not run.cut_left and not run.cut_right:
            run.width_fail = width < limits[WIDTH_MIN] or width > limits[WIDTH_MAX]
        run.height_fail = (run.total < limits[HEIGHT_MIN] * run.count
                           or run.total > limits[HEIGHT_MAX] * run.count)
        if previous_right is not None:
            run.gap_fail = run.left - previous_right < limits[GAP_MIN]
        previous_right = run.right


def process_line(samples, calibration, limits):
    """Kept runs and the number discarded beyond the run limit."""
    heights = []
    for column, sample in enumerate(samples):
        bank = calibration[column]
        if bank is None:
            raise ModelError("column %d used before its calibration was loaded" % column)
        heights.append(calibrate(sample, bank[0], bank[1]))
    runs = find_runs(smooth(heights), limits[THR_LOW], limits[THR_HIGH])
    kept = runs[:RUN_LIMIT]
    apply_rules(kept, limits)
    return kept, len(runs) - len(kept)


# tracker


class Entry:
    __slots__ = ("track", "left", "right", "claimed", "merged", "into")

    def __init__(self, track, left, right):
        self.track = track
        self.left = left
        self.right = right
        self.claimed = False
        self.merged = False
        self.into = None

    def pending(self):
        return self.merged or not self.claimed


class Carry:
    __slots__ = ("cmin", "omin")

    def __init__(self):
        self.cmin = None
        self.omin = None


class FreeMap:
    def __init__(self, used=()):
        self.free = [True] * TRACK_NUMBERS
        for number in used:
            self.free[number] = False

    def allocate(self):
        for number in range(TRACK_NUMBERS):
            if self.free[number]:
                self.free[number] = False
                return number
        raise ModelError("no free track number")


def track_line(previous, runs, free, line):
    """Runs the tracker machine over one line.

    previous is the list of (track, left, right) entries of the last tracked
    line.  Returns the events as (cycle, record, run index or None), the
    cycle count, the run numbers and the new list.  The loop starts with two
    cycles of read-ahead and the load cycle, in which nothing is decided, and
    cycles are counted from the cycle after them.
    """
    entries = [Entry(*e) for e in previous]
    np_ = len(entries)
    nc = len(runs)
    win = []
    stg = []
    prev_flight = []
    run_flight = []
    cq = []
    rd = 0
    issued = 0
    j = 0
    carry = None
    numbers = []
    written = []
    events = []
    departed = 0
    cycle = 0
    while True:
        while prev_flight and prev_flight[0][0] == cycle:
            stg.extend(prev_flight.pop(0)[1])
        while run_flight and run_flight[0][0] == cycle:
            cq.append(run_flight.pop(0)[1])
        if (cycle >= PRELOAD and j == nc and rd == np_ and not prev_flight and not stg
                and not win and carry is None):
            break
        if cycle > 100000:
            raise ModelError("tracker does not finish line %d" % line)

        current = runs[j] if cycle >= PRELOAD and j < nc and cq and cq[0] == j else None
        if cycle < PRELOAD:
            finished = 0
        elif j == nc:
            finished = len(win)
        elif current is not None:
            finished = 0
            while finished < len(win) and win[finished].right < current.lw:
                finished += 1
        else:
            finished = 0

        head_record = None
        decision_record = None
        decided = None

        # head port
        pop = finished
        for i in range(finished):
            entry = win[i]
            if entry.pending():
                if entry.merged:
                    head_record = rec_merge(entry.track, entry.into, line)
                else:
                    head_record = rec_close(entry.track, entry.right - entry.left, line)
                pop = i + 1
                break

        # decision port
        if current is not None:
            covers = (any(e.left > current.rw for e in win)
                      or (rd == np_ and not prev_flight and not stg))
            if covers:
                overlap = [e for e in win if e.left <= current.rw and current.lw <= e.right]
                unclaimed = [e for e in overlap if not e.claimed and not e.merged]
                candidates = [e.track for e in unclaimed]
                if carry is not None and carry.cmin is not None:
                    candidates.append(carry.cmin)
                gives_record = (not candidates or (carry is not None and carry.cmin is not None
                                                   and carry.cmin != min(candidates)))
                # one track record a cycle, so a decision with a record waits
                # while the head port gives one
                if not (gives_record and head_record is not None):
                    if candidates:
                        number = min(candidates)
                        for e in unclaimed:
                            e.claimed = True
                            if e.track != number:
                                e.merged = True
                                e.into = number
                        if carry is not None and carry.cmin is not None and carry.cmin != number:
                            decision_record = rec_merge(carry.cmin, number, line)
                    elif overlap or carry is not None:
                        number = free.allocate()
                        parents = [e.track for e in overlap]
                        if carry is not None:
                            parents.append(carry.omin)
                        decision_record = rec_split(number, min(parents), line)
                    else:
                        number = free.allocate()
                        decision_record = rec_open(number, current.lw, line)
                    numbers.append(number)
                    written.append((number, current.lw, current.rw))
                    decided = j
                    j += 1
                    cq.pop(0)
                    carry = None
            elif len(win) == WINDOW and finished == 0:
                head = win[0]
                pop = 1
                if head.merged:
                    head_record = rec_merge(head.track, head.into, line)
                if carry is None:
                    carry = Carry()
                    carry.omin = head.track
                else:
                    carry.omin = min(carry.omin, head.track)
                if not head.claimed and not head.merged:
                    if carry.cmin is None:
                        carry.cmin = head.track
                    else:
                        higher = max(carry.cmin, head.track)
                        lower = min(carry.cmin, head.track)
                        decision_record = rec_merge(higher, lower, line)
                        carry.cmin = lower

        if head_record is not None:
            events.append((cycle, head_record, None))
        if decision_record is not None:
            events.append((cycle, decision_record, None))
        if decided is not None and runs[decided].failed():
            run = runs[decided]
            events.append((cycle, rec_violation(int(run.width_fail), int(run.height_fail),
                                                int(run.gap_fail), numbers[decided], run.lw, line),
                           decided))
        departed += pop
        del win[:pop]

        # refill
        moved = 0
        while moved < 2 and len(win) < WINDOW and stg:
            win.append(stg.pop(0))
            moved += 1

        # reads
        in_flight = sum(len(batch) for _, batch in prev_flight)
        if rd < np_ and len(stg) + in_flight <= 2:
            count = min(2, np_ - rd)
            prev_flight.append((cycle + 2, entries[rd:rd + count]))
            rd += count
        if issued < nc and len(cq) + len(run_flight) <= 2:
            run_flight.append((cycle + 2, issued))
            issued += 1
        cycle += 1
    if departed != np_ or len(set(numbers)) != nc:
        raise ModelError("tracker lost an entry or gave a number twice in line %d" % line)
    events = [(at - PRELOAD, record, index) for at, record, index in events]
    return events, cycle - PRELOAD, numbers, written


# the chip


class Line:
    def __init__(self, number, header_ns, limits, length):
        self.number = number
        self.header_ns = header_ns
        self.close_ns = None
        self.limits = limits
        self.length = length
        self.samples = []
        self.closed = False
        self.long_error = False
        self.runs = []
        self.overflow = 0
        self.accepted = None
        self.records = []
        self.cycles = None
        self.end = None
        self.start = None


class Read:
    def __init__(self, index, time_ns, value, lines_before, loose):
        self.index = index
        self.time_ns = time_ns
        self.value = value
        self.lines_before = lines_before
        self.loose = loose
        self.mode = REPLY_EXACT
        self.boundary = 0
        self.queue_time = None
        self.done_time = None


class Epoch:
    def __init__(self, cause, start_ns):
        self.cause = cause
        self.start_ns = start_ns
        self.end_ns = None
        self.cut = False
        self.lines = []
        self.reads = []
        self.errors = []
        self.ready = []
        self.records = []
        self.required = []
        self.replies = []
        self.drops_possible = False
        self.status = 0
        self.status_mask = 0


class Chip:
    def __init__(self):
        self.calibration = [None] * 2048
        self.epochs = []
        self.registers = dict(RW_RESET)
        self.time_ns = 0.0
        self.host_ready = 1
        self.start_epoch(CAUSE_START)

    # stream side

    def start_epoch(self, cause):
        if self.epochs:
            self.epochs[-1].end_ns = self.time_ns - 7.0
            self.epochs[-1].cut = True
        epoch = Epoch(cause, self.time_ns)
        epoch.ready.append((self.time_ns, self.host_ready))
        self.epochs.append(epoch)
        self.synced = False
        self.frame = None
        self.line_counter = 0

    def effective_length(self):
        value = self.registers[LINE_LENGTH] & ~1
        return max(256, min(2048, value))

    def error(self, time_ns):
        self.epochs[-1].errors.append(time_ns)

    def close_frame(self, time_ns):
        frame = self.frame
        if frame is None:
            return
        kind = frame["kind"]
        if kind == "line":
            line = frame["line"]
            if not line.closed:
                self.error(time_ns)
                self.finish_line(line, time_ns)
        elif kind in ("write", "load"):
            if frame["received"] < frame["count"]:
                self.error(time_ns)
        self.frame = None

    def finish_line(self, line, time_ns):
        line.closed = True
        line.close_ns = time_ns
        limits = dict(line.limits)
        line.runs, line.overflow = process_line(line.samples, self.calibration, limits)

    def header(self, time_ns, a, b):
        self.close_frame(time_ns)
        self.synced = True
        kind = a >> 10 & 3
        epoch = self.epochs[-1]
        if kind == 0:
            line = Line(self.line_counter, time_ns, dict(self.registers), self.effective_length())
            self.line_counter += 1
            epoch.lines.append(line)
            self.frame = {"kind": "line", "line": line}
            return
        if kind != 1:
            self.error(time_ns)
            self.frame = {"kind": "discard"}
            return
        opcode = a >> 8 & 3
        count = a & 0xFF
        if opcode in (0, 1) and b >= 32:
            self.error(time_ns)
            self.frame = {"kind": "discard"}
            return
        if opcode == 0:
            self.frame = {"kind": "write", "count": count, "address": b, "received": 0, "long": False}
        elif opcode == 1:
            self.read(time_ns, b)
            self.frame = {"kind": "read"}
        elif opcode == 2:
            self.frame = {"kind": "load", "count": count, "address": b, "received": 0, "long": False}
        else:
            self.frame = None
            self.start_epoch(CAUSE_SOFT)
            self.epochs[-1].start_ns = time_ns
            self.synced = False

    def read(self, time_ns, index):
        epoch = self.epochs[-1]
        loose = False
        if index in RW_RESET:
            value = self.registers[index] & RW_MASK[index]
            if index == LINE_LENGTH and value != self.effective_length():
                loose = True
        elif index in COUNTER_MASK:
            value = None
        else:
            value = 0
        epoch.reads.append(Read(index, time_ns, value, len(epoch.lines), loose))

    def payload(self, time_ns, a, b):
        frame = self.frame
        if not self.synced or frame is None:
            return
        kind = frame["kind"]
        if kind == "line":
            line = frame["line"]
            if line.closed:
                if not line.long_error:
                    line.long_error = True
                    self.error(time_ns)
                return
            line.samples.extend((a, b))
            if len(line.samples) >= line.length:
                self.finish_line(line, time_ns)
        elif kind in ("write", "load"):
            if frame["received"] >= frame["count"]:
                if not frame["long"]:
                    frame["long"] = True
                    self.error(time_ns)
                return
            offset = frame["received"]
            frame["received"] += 1
            if kind == "write":
                index = frame["address"] + offset
                if index in RW_RESET:
                    self.registers[index] = (b << 12 | a) & RW_MASK[index]
            else:
                column = frame["address"] + offset
                if column < 2048:
                    self.calibration[column] = (a, b)
        elif kind == "read":
            raise ModelError("payload words after a register read are not defined")

    def run(self, stimulus):
        for op in stimulus:
            code = op[0]
            if code == OP_WORD:
                _, sol, a, b = op
                if sol:
                    self.header(self.time_ns, a, b)
                else:
                    self.payload(self.time_ns, a, b)
                self.time_ns += PROF_NS
            elif code == OP_IDLE:
                self.time_ns += PROF_NS * op[1]
            elif code == OP_READY:
                self.host_ready = op[1]
                self.epochs[-1].ready.append((self.time_ns - 7.0, op[1]))
            elif code == OP_RESET:
                self.hard_reset()
                self.time_ns += PROF_NS * (op[1] + 2)
            elif code == OP_PROF_RESET:
                self.hard_reset(CAUSE_PROF)
                self.time_ns += PROF_NS * (op[1] + PROF_RESET_SLOTS)
            elif code == OP_SHIFT:
                # the banks are held off and every register is reset after
                # the stretch, so its words leave nothing behind
                self.hard_reset()
                self.time_ns += PROF_NS * shift_slots(op)
            elif code == OP_END:
                break
            else:
                raise ModelError("unknown op %r" % (op,))
        self.close_open_line_at_end()
        self.epochs[-1].end_ns = None
        for epoch in self.epochs:
            self.back_end(epoch)
        return self.epochs

    def hard_reset(self, cause=CAUSE_HARD):
        self.registers = dict(RW_RESET)
        self.start_epoch(cause)

    def close_open_line_at_end(self):
        frame = self.frame
        if frame is not None and frame["kind"] == "line" and not frame["line"].closed:
            raise ModelError("stimulus ends inside line %d" % frame["line"].number)

    # core side

    def back_end(self, epoch):
        lines = [line for line in epoch.lines if line.closed]
        if epoch.end_ns is not None:
            lines = [line for line in lines if line.close_ns < epoch.end_ns]
        free = FreeMap()
        previous = []
        release = [(-1e18, -1e18), (-1e18, -1e18)]
        bank = 0
        last_end = (-1e18, -1e18)
        for line in lines:
            header = cycles(line.header_ns)
            at_bank = (header + cycles(FIFO_NS[0]) + HEADER_TO_BANK[0],
                       header + cycles(FIFO_NS[1]) + HEADER_TO_BANK[1])
            busy = release[bank]
            if busy[1] < at_bank[0]:
                line.accepted = True
            elif busy[0] > at_bank[1]:
                line.accepted = False
            else:
                raise ModelError("line %d: overrun undecided, bank free at %.0f..%.0f, header at %.0f..%.0f"
                                 % (line.number, busy[0], busy[1], at_bank[0], at_bank[1]))
            line.at_bank = at_bank
            if not line.accepted:
                continue
            close = cycles(line.close_ns)
            written = (close + cycles(FIFO_NS[0]) + CLOSE_TO_WRITTEN[0],
                       close + cycles(FIFO_NS[1]) + CLOSE_TO_WRITTEN[1])
            start = interval_max(interval_add(written, (PRELOAD, PRELOAD)), interval_add(last_end, TRACKER_RESTART))
            events, count, numbers, new_list = track_line(previous, line.runs, free, line.number)
            end = (start[0] + count, start[1] + count + 4)
            line.start = start
            line.end = end
            line.cycles = count
            line.events = events
            line.numbers = numbers
            release[bank] = end
            bank ^= 1
            last_end = end
            previous = new_list
            free = FreeMap(number for number, _, _ in new_list)
        self.reply_times(epoch, lines)
        self.queue(epoch, lines)
        self.reply_values(epoch, lines)
        self.status(epoch, lines)

    def reply_times(self, epoch, lines):
        line_counts = {}
        total = 0
        for line in lines:
            if line.accepted:
                line.record_count = len(line.events) + 2
                total += line.record_count
            line_counts[line.number] = total
        for read in epoch.reads:
            before = [line for line in lines if line.number < read.lines_before]
            read_cycle = cycles(read.time_ns)
            reply = (read_cycle + cycles(FIFO_NS[0]) + READ_TO_REPLY[0],
                     read_cycle + cycles(FIFO_NS[1]) + READ_TO_REPLY[1])
            accepted_before = [line for line in before if line.accepted]
            if accepted_before:
                last = accepted_before[-1]
                reply = interval_max(reply, (last.end[0] + 1, last.end[1] + READ_TO_REPLY[1]))
            read.queue_time = reply
            read.boundary = line_counts[before[-1].number] if before else 0

    def queue(self, epoch, lines):
        """Nominal buffer and queue, to find where drops are possible."""
        arrivals = []
        for line in lines:
            if not line.accepted:
                continue
            middle = (line.start[0] + line.start[1]) / 2
            for cycle, record, _ in line.events:
                arrivals.append((middle + cycle + 3, record_class(record), record))
            done = (line.end[0] + line.end[1]) / 2 + 3
            arrivals.append((done, CLASS_TRACK, rec_line_end(line.number, len(line.runs))))
            arrivals.append((done, CLASS_TRACK, rec_stats(line.cycles, 0, 0, 0)))
        replies = [((read.queue_time[0] + read.queue_time[1]) / 2, read) for read in epoch.reads]
        ready = sorted(epoch.ready)
        buffer = []
        queue = []
        position = 0
        reply_position = 0
        port_free = 0
        ready_index = 0
        level = 1
        risk = False
        done_times = [None] * len(arrivals)
        starts = [time for time, _, _ in arrivals[:1]] + [time for time, _ in replies[:1]]
        cycle = int(min(starts)) if starts else 0
        limit = cycle + 4 * (len(arrivals) + len(replies)) + cycles(max(t for t, _ in ready)) + 200000
        while position < len(arrivals) or reply_position < len(replies) or buffer or queue:
            if cycle > limit:
                raise ModelError("queue model does not drain")
            while ready_index < len(ready) and cycles(ready[ready_index][0]) + 3 <= cycle:
                level = ready[ready_index][1]
                ready_index += 1
            while position < len(arrivals) and arrivals[position][0] <= cycle:
                # a violation enters only while three entries are free
                if (arrivals[position][1] == CLASS_VIOLATION
                        and len(buffer) >= BUFFER_DEPTH - 3 - BUFFER_MARGIN and not risk):
                    risk = True
                    epoch.risk_at = ("buffer", arrivals[position][2])
                buffer.append(position)
                position += 1
            if not buffer and reply_position < len(replies) and replies[reply_position][0] <= cycle:
                buffer.append(-1 - reply_position)
                reply_position += 1
            if buffer:
                slot = buffer.pop(0)
                if slot >= 0:
                    _, cls, record = arrivals[slot]
                    if len(queue) >= DROP_LEVEL[cls] - QUEUE_MARGIN and not risk:
                        risk = True
                        epoch.risk_at = ("queue", record)
                queue.append(slot)
            if level and queue and cycle >= port_free:
                slot = queue.pop(0)
                port_free = cycle + 4
                if slot >= 0:
                    done_times[slot] = cycle + 4
                else:
                    replies[-1 - slot][1].done_time = cycle + 4
            cycle += 1
        epoch.drops_possible = risk
        epoch.done_times = done_times

    def reply_values(self, epoch, lines):
        accepted = [line for line in lines if line.accepted]

        # the drop fields of the statistics are loose where drops are possible
        out = []
        for line in accepted:
            for _, record, _ in line.events:
                out.append([record, 0])
            out.append([rec_line_end(line.number, len(line.runs)), 0])
            out.append([rec_stats(line.cycles, 0, 0, 0), int(epoch.drops_possible)])
        epoch.records = out

        for read in epoch.reads:
            reply = read.queue_time
            if read.value is not None:
                read.mode = REPLY_LOOSE if read.loose else REPLY_EXACT
                continue
            value, stable = self.counter(epoch, lines, read, reply)
            if read.index in DROP_COUNTER_CLASS:
                if not epoch.drops_possible:
                    read.value = 0
                    read.mode = REPLY_EXACT
                else:
                    later = [line for line in lines if line.number >= read.lines_before and line.accepted]
                    quiet = not later or later[0].start[0] > reply[1] + 20
                    read.value = 0
                    read.mode = REPLY_DROPS if quiet else REPLY_LOOSE
                continue
            read.value = value if value is not None else 0
            read.mode = REPLY_EXACT if stable else REPLY_LOOSE

    def counter(self, epoch, lines, read, reply):
        """Counter value at the reply, and whether it is certain."""
        def count(times):
            certain = sum(1 for lo, hi in times if hi < reply[0])
            unsure = sum(1 for lo, hi in times if not hi < reply[0] and lo <= reply[1])
            return certain, unsure == 0

        index = read.index
        if index == LINE_COUNT:
            # counted somewhere between the header and the end of the frame
            times = [(cycles(l.header_ns + FIFO_NS[0]),
                      cycles(l.close_ns + FIFO_NS[1]) if l.closed else 1e18) for l in epoch.lines]
            value, stable = count(times)
        elif index == INPUT_ERRORS:
            times = [(cycles(t + FIFO_NS[0]), cycles(t + FIFO_NS[1]) + 4) for t in epoch.errors]
            value, stable = count(times)
        elif index == OVERRUNS:
            times = [(l.at_bank[0], cycles(l.close_ns + FIFO_NS[1]) + HEADER_TO_BANK[1])
                     for l in lines if l.accepted is False]
            value, stable = count(times)
        elif index == RUN_OVERFLOW:
            value, stable = 0, True
            for l in lines:
                if not l.overflow:
                    continue
                window = (cycles(l.header_ns + FIFO_NS[0]), cycles(l.close_ns + FIFO_NS[1]) + CLOSE_TO_WRITTEN[1])
                if window[1] < reply[0]:
                    value += l.overflow
                elif window[0] <= reply[1]:
                    stable = False
        elif index == MAX_LINE_CYCLES:
            certain = [min(l.cycles, 2047) for l in lines if l.accepted and l.end[1] < reply[0]]
            unsure = [min(l.cycles, 2047) for l in lines
                      if l.accepted and not l.end[1] < reply[0] and l.end[0] <= reply[1]]
            value = max(certain, default=0)
            stable = all(c <= value for c in unsure)
        else:
            value, stable = 0, True
        value = min(value, COUNTER_MASK[index]) if index != MAX_LINE_CYCLES else value
        return value, stable

    def status(self, epoch, lines):
        errors = len(epoch.errors) > 0
        lost = any(line.accepted is False or line.overflow for line in lines)
        epoch.status = 1 | (int(errors) << 1) | (int(lost) << 3)
        epoch.status_mask = 0xB if epoch.drops_possible else 0xF


def simulate(stimulus):
    chip = Chip()
    epochs = chip.run(stimulus)
    for epoch in epochs:
        finish_epoch(epoch)
    return epochs


def finish_epoch(epoch):
    """Required flags for cut epochs, and the reply list."""
    epoch.required = [False] * len(epoch.records)
    if epoch.cut and epoch.end_ns is not None:
        limit = cycles(epoch.end_ns) - 120
        for slot, done in enumerate(epoch.done_times):
            if done is not None and done < limit and not epoch.drops_possible:
                epoch.required[slot] = True
        for read in epoch.reads:
            if read.done_time + 60 > cycles(epoch.end_ns):
                raise ModelError("read of register %d too close to the reset that ends its epoch" % read.index)
    if epoch.cause == CAUSE_SOFT and (not epoch.reads or epoch.reads[0].lines_before):
        # the testbench takes the first reply after a soft reset as the start of the new epoch
        raise ModelError("a soft reset must be followed by a register read before any line")
    for number, read in enumerate(epoch.reads):
        # the host keeps at most four reads outstanding
        issued = cycles(read.time_ns)
        waiting = [r for r in epoch.reads[:number]
                   if r.done_time is None or r.done_time + OUTSTANDING_MARGIN > issued]
        if len(waiting) >= 4:
            raise ModelError("read of register %d leaves five reads outstanding" % read.index)
    epoch.replies = [(rec_reply(r.index, r.value), r.mode, r.boundary,
                      DROP_COUNTER_CLASS.get(r.index, 0)) for r in epoch.reads]


def tracker_figure(epochs):
    return max((line.cycles for epoch in epochs for line in epoch.lines
                if line.accepted and line.cycles is not None), default=0)


# files


def stimulus_words(stimulus, watchdog_us):
    words = [(OP_HEADER << 28) | watchdog_us]
    position = 0
    while position < len(stimulus):
        op = stimulus[position]
        position += 1
        code = op[0]
        if code == OP_WORD:
            value = (op[1] << 24) | (op[3] << 12) | op[2]
            repeat = 1
            while (not op[1] and position < len(stimulus) and stimulus[position] == op
                   and repeat < 0xFFFFFF):
                repeat += 1
                position += 1
            if repeat > 2:
                words.append((OP_REPEAT << 28) | repeat)
                words.append(value)
            else:
                words.extend([value] * repeat)
        elif code == OP_IDLE:
            count = op[1]
            while count:
                chunk = min(count, 0xFFFFFF)
                words.append((OP_IDLE << 28) | (int(op[2]) << 27) | chunk)
                count -= chunk
        elif code == OP_READY:
            words.append((OP_READY << 28) | op[1])
        elif code == OP_RESET:
            words.append((OP_RESET << 28) | op[1])
        elif code == OP_PROF_RESET:
            words.append((OP_PROF_RESET << 28) | op[1])
        elif code == OP_SHIFT:
            words.append((OP_SHIFT << 28) | len(op[1]))
            words.extend((w[1] << 24) | (w[3] << 12) | w[2] for w in op[1])
        elif code == OP_END:
            break
    words.append(OP_END << 28)
    return words


def parse_stimulus(words):
    stimulus = []
    repeat = 1
    shifted = 0
    for value in words:
        code = value >> 28
        if shifted:
            stimulus[-1][1].append((OP_WORD, value >> 24 & 1, value & 0xFFF, value >> 12 & 0xFFF))
            shifted -= 1
            continue
        if code == OP_HEADER:
            continue
        if code == OP_REPEAT:
            repeat = value & 0xFFFFFF
            continue
        if code == OP_SHIFT:
            stimulus.append(shift([]))
            shifted = value & 0xFFFFFF
            continue
        if code == OP_WORD:
            stimulus.extend([(OP_WORD, value >> 24 & 1, value & 0xFFF, value >> 12 & 0xFFF)] * repeat)
            repeat = 1
        elif code == OP_IDLE:
            stimulus.append((OP_IDLE, value & 0xFFFFFF, bool(value >> 27 & 1)))
        elif code == OP_READY:
            stimulus.append((OP_READY, value & 1))
        elif code == OP_RESET:
            stimulus.append((OP_RESET, value & 0xFFFFFF))
        elif code == OP_PROF_RESET:
            stimulus.append((OP_PROF_RESET, value & 0xFFFFFF))
        elif code == OP_END:
            stimulus.append((OP_END,))
            break
    return stimulus


def expected_words(epochs, figure=None):
    words = []
    for epoch in epochs:
        flags = int(epoch.drops_possible) | (int(epoch.cut) << 1)
        words.append((EXP_EPOCH << 36) | (flags << 32) | epoch.cause)
        for slot, (record, mask) in enumerate(epoch.records):
            required = epoch.required[slot] if epoch.required else False
            words.append((EXP_RECORD << 36) | ((mask | int(required) << 1) << 32) | record)
        for record, mode, boundary, cls in epoch.replies:
            words.append((EXP_REPLY << 36) | (mode << 32) | record)
            words.append((EXP_BOUNDARY << 36) | (cls << 32) | boundary)
    last = epochs[-1]
    words.append((EXP_STATUS << 36) | (last.status_mask << 4) | last.status)
    if figure is not None:
        words.append((EXP_FIGURE << 36) | figure)
    words.append(EXP_END << 36)
    return words


def write_hex(path, words, digits, command):
    with open(path, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % command)
        for value in words:
            handle.write("%0*x\n" % (digits, value))


def read_hex(path):
    words = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def main():
    parser = argparse.ArgumentParser(description="expected records for a stimulus file")
    parser.add_argument("stimulus")
    parser.add_argument("-o", "--output")
    parser.add_argument("--list", action="store_true", help="print the records in words")
    parser.add_argument("--figure", action="store_true", help="add the largest tracker cycle count")
    args = parser.parse_args()
    epochs = simulate(parse_stimulus(read_hex(args.stimulus)))
    if args.list:
        for number, epoch in enumerate(epochs):
            print("epoch %d cause %d drops %s cut %s" % (number, epoch.cause, epoch.drops_possible, epoch.cut))
            for record, _ in epoch.records:
                print("  %08x  %s" % (record, describe(record)))
            for record, mode, boundary, _ in epoch.replies:
                print("  %08x  %s (mode %d, after %d)" % (record, describe(record), mode, boundary))
    if args.output:
        figure = tracker_figure(epochs) if args.figure else None
        write_hex(args.output, expected_words(epochs, figure), 10,
                  "model/aoi_model.py " + " ".join(sys.argv[1:]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
