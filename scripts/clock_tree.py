#!/usr/bin/env python3
"""Clock insertion from the pads and skew at the port registers, from the flat timing sessions."""
import argparse
import sys
from collections import defaultdict

from check_inputs import Cannot, read


def instance(pin):
    return pin.rsplit("/", 1)[0]


def session(report):
    lines = read(report).splitlines()
    if not lines or not lines[0].startswith("session ") or lines[-1] != "end":
        raise Cannot(f"{report} is cut short")
    mode, corner = lines[0].split()[1:3]
    registers = {}
    arrivals = defaultdict(list)
    at_register = {}
    ports = defaultdict(set)
    forwarded = {}
    for line in lines:
        words = line.split()
        if words[0] == "registers":
            registers[words[1]] = int(words[2])
        elif words[0] == "arrival":
            clock, late, early, pin = words[1], float(words[2]), float(words[3]), words[4]
            arrivals[clock].append((late, early, pin))
            at_register[instance(pin)] = max(late, at_register.get(instance(pin), late))
        elif words[0] == "port" and words[3] == "setup" and words[5] == "clocked":
            ports[words[6]].add(instance(words[7]))
        elif words[0] == "forwarded":
            forwarded[words[1]] = (words[2], float(words[3]))
    for clock, count in registers.items():
        if count != len(arrivals[clock]):
            raise Cannot(f"{report}: {count} registers of {clock}, {len(arrivals[clock])} arrivals")
    return mode, corner, arrivals, at_register, ports, forwarded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--insertion", nargs="+", default=[], help="CLOCK=NS, the longest insertion")
    parser.add_argument("--skew", type=float, required=True, help="widest spread at a clock's port registers, ns")
    parser.add_argument("--partition", default="u_core.u_tracker")
    args = parser.parse_args()
    limits = {item.split("=")[0]: float(item.split("=")[1]) for item in args.insertion}

    try:
        sessions = [session(report) for report in args.reports]
    except (Cannot, OSError, ValueError, IndexError) as error:
        print(f"FAIL clock tree: {error}")
        return 1

    passed = failed = 0
    for mode, corner, arrivals, at_register, ports, forwarded in sessions:
        where = f"{mode}/{corner}"
        for clock in sorted(limits):
            if clock not in arrivals:
                continue
            late, _, pin = max(arrivals[clock])
            inner = [value for value, _, name in arrivals[clock] if name.startswith(args.partition + "/")]
            share = f", the partition's up to {max(inner):.3f}" if inner else ""
            good = late <= limits[clock]
            passed, failed = passed + good, failed + (not good)
            print(f"{'PASS' if good else 'FAIL'} insertion {clock}/{where}: {late:.3f} ns (at most {limits[clock]:g}) "
                  f"over {len(arrivals[clock])} registers, latest {pin}{share}")
        if not any(clock in arrivals for clock in limits):
            print(f"FAIL insertion {where}: none of {', '.join(sorted(limits))} reaches a register")
            failed += 1

        for port, (driver, arrival) in forwarded.items():
            if driver == "-":
                print(f"FAIL forwarded {port}/{where}: no register drives its pad")
                failed += 1
                continue
            # the register that makes a forwarded clock launches with its data
            if port in ports:
                ports[port].add(instance(driver))
            print(f"note insertion {port}/{where}: {arrival:.3f} ns at the pin, from {driver}")

        for clock, group in sorted(ports.items()):
            missing = [name for name in group if name not in at_register]
            if missing:
                print(f"FAIL skew {clock}/{where}: no clock arrival at {missing[0]}")
                failed += 1
                continue
            values = sorted((at_register[name], name) for name in group)
            skew = values[-1][0] - values[0][0]
            good = skew <= args.skew
            passed, failed = passed + good, failed + (not good)
            print(f"{'PASS' if good else 'FAIL'} skew {clock}/{where}: {skew:.3f} ns (at most {args.skew:g}) over "
                  f"{len(values)} port registers, {values[0][0]:.3f} at {values[0][1]} to {values[-1][0]:.3f} at {values[-1][1]}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
