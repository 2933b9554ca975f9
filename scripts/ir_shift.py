#!/usr/bin/env python3
"""Static IR drop in scan shift against a level's share of each rail, from the analysis log."""
import argparse
import re
import sys
from pathlib import Path

# read_vcd must find nearly every signal pin, or the power is the idle one
LEAST_ANNOTATED = 0.9


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--limit", type=float, required=True, help="largest drop, percent of the rail")
    parser.add_argument("--volts", type=float, default=1.2)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    log = Path(args.log)
    if not log.is_file():
        print(f"FAIL ir {args.level}: {log} is missing")
        return 1
    text = log.read_text()
    pins = re.search(r"^ir: (\d+) signal pins", text, re.M)
    annotated = re.search(r"^Annotated (\d+) pin activities", text, re.M)
    power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
    drops = dict(re.findall(r"^Net\s*:\s*(\S+)\s*$.*?^Worstcase IR drop\s*:\s*(\S+) V", text, re.M | re.S))
    finished = "\nir: power" in text and "\nir: done" in text
    if not (pins and annotated and power and finished) or set(args.nets) - set(drops):
        print(f"FAIL ir {args.level}: {log} is cut short or unread")
        return 1

    failures = 0
    share = int(annotated[1]) / max(int(pins[1]), 1)
    if share < LEAST_ANNOTATED:
        failures += 1
        print(f"FAIL activity {args.level}: {annotated[1]} of {pins[1]} signal pins from the shift simulation")
    else:
        print(f"PASS activity {args.level}: {annotated[1]} of {pins[1]} signal pins from the shift simulation, "
              f"{float(power[1]) * 1e3:.1f} mW on the grid")
    for net in args.nets:
        volts = float(drops[net])
        percent = 100 * volts / args.volts
        good = percent <= args.limit
        failures += not good
        print(f"{'PASS' if good else 'FAIL'} ir {args.level}/{net}: {volts * 1e3:.2f} mV, {percent:.3f}% of "
              f"{args.volts:g} V (at most {args.limit:g}%)")
    print(f"{len(args.nets) + 1 - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
