#!/usr/bin/env python3
import argparse
import sys

import aoi_model as model

LENGTH = 2048


def pitch(first, count, step, width=1):
    return [(first + k * step, first + k * step + width - 1) for k in range(count)
            if first + k * step + width - 1 < LENGTH]


def runs(conductors):
    samples = [100] * LENGTH
    for first, last in conductors:
        for column in range(first, last + 1):
            samples[column] = 3300
    kept, _ = model.process_line(samples, [(0, 2048)] * LENGTH, dict(model.RW_RESET))
    return kept


def line_cycles(previous, current):
    before = runs(previous)
    entries = [(number, run.lw, run.rw) for number, run in enumerate(before)]
    after = runs(current)
    _, count, _, _ = model.track_line(entries, after, model.FreeMap(range(len(entries))), 0)
    return len(before), len(after), count


CASES = [
    ("512 runs continue 512", pitch(0, 512, 4, 2), pitch(0, 512, 4, 2)),
    ("one run over 512 entries", pitch(0, 512, 3), [(0, LENGTH - 1)]),
    ("256 runs each over two of 512", pitch(0, 512, 4, 2), pitch(0, 256, 8, 6)),
    ("341 runs left of 341 that close", pitch(1025, 341, 3), pitch(0, 341, 3)),
    ("512 runs left of 170 that close", pitch(1537, 170, 3), pitch(0, 512, 3)),
    ("128 runs each bridging four", pitch(0, 512, 4, 2), pitch(0, 128, 16, 14)),
    ("512 runs at pitch 4 over 512 at pitch 3", pitch(0, 512, 3), pitch(0, 512, 4, 2)),
    ("341 runs of 4 columns at pitch 6 over 512 at pitch 3", pitch(1, 512, 3), pitch(0, 341, 6, 4)),
]


def main():
    argparse.ArgumentParser(description="tracker cycle counts of extreme line pairs").parse_args()
    print("%-56s %9s %8s %7s" % ("case", "previous", "current", "cycles"))
    for name, previous, current in CASES:
        print("%-56s %9d %8d %7d" % ((name,) + line_cycles(previous, current)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
