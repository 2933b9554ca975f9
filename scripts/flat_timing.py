#!/usr/bin/env python3
"""Setup and hold of the flat chip per mode and corner, from the flat timing sessions."""
import argparse
import re
import sys
from pathlib import Path

from check_inputs import Cannot, read

# The flow drops antenna diodes from the netlist that it writes, while the
# extraction keeps their pins, so those names alone may miss in the SPEF.
SPEF_MISS = re.compile(r"^Warning 16(48|50): .*\.spef line \d+, (instance|net) (\S+) not found")
DIODE = re.compile(r"^antenna", re.I)


def session(report):
    """Figures and boundary paths of one session, read from its report and log."""
    lines = read(report).splitlines()
    if not lines or not lines[0].startswith("session ") or lines[-1] != "end":
        raise Cannot(f"{report} is cut short")
    mode, corner = lines[0].split()[1:3]
    figures = {}
    boundary = []
    for line in lines:
        words = line.split()
        if words[0] == "figure" and len(words) == 5:
            figures[words[1]] = (float(words[2]), float(words[3]), int(words[4]))
        elif words[0] == "boundary" and len(words) == 5:
            boundary.append((words[1], float(words[2]), words[3], words[4]))
    if set(figures) != {"setup", "hold"}:
        raise Cannot(f"{report} has no setup and hold figures")

    log = Path(report).with_suffix(".log")
    misses = 0
    for line in read(log).splitlines():
        if line.startswith("Error"):
            raise Cannot(f"{log}: {line}")
        found = SPEF_MISS.match(line)
        if found:
            if not DIODE.match(found[3].split(":")[0]):
                raise Cannot(f"{log}: the parasitics name {found[3]}, which the netlists lack")
            misses += 1
    return mode, corner, figures, boundary, misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one report a mode and corner, its log beside it")
    parser.add_argument("--min-slack", type=float, default=0.0, help="least setup and hold slack in ns")
    parser.add_argument("--paths", type=int, default=3, help="boundary paths printed a check")
    args = parser.parse_args()

    failures = 0
    try:
        sessions = [session(report) for report in args.reports]
    except (Cannot, OSError, ValueError) as error:
        print(f"FAIL flat timing: {error}")
        return 1

    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'TNS':>9} {'ends':>5} {'hold WNS':>10} {'TNS':>9} {'ends':>5}")
    for mode, corner, figures, _, _ in sessions:
        setup, hold = figures["setup"], figures["hold"]
        print(f"{mode:6} {corner:6} {setup[0]:10.3f} {setup[1]:9.3f} {setup[2]:5} {hold[0]:10.3f} {hold[1]:9.3f} {hold[2]:5}")

    for mode, corner, figures, boundary, misses in sessions:
        for check in ("setup", "hold"):
            wns = figures[check][0]
            state = "PASS" if wns >= args.min_slack else "FAIL"
            failures += state == "FAIL"
            print(f"{state} {check}/{mode}/{corner}: worst slack {wns:.3f} ns (at least {args.min_slack:g}), "
                  f"{figures[check][2]} endpoints miss")
            crossing = sorted(path[1:] for path in boundary if path[0] == check)
            for slack, start, end in crossing[:args.paths]:
                print(f"     across the boundary: {slack:.3f} ns, {start} to {end}")
        if misses:
            print(f"note {mode}/{corner}: {misses} parasitics entries of antenna diodes have no netlist pin")
    print(f"{2 * len(sessions) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
