#!/usr/bin/env python3
"""Spare cells of a placed level: count, area, tie-offs and reach.

Every register must have a spare group within the reach limit (from its
centre to the group's centre), and every input of a spare cell that a fix
has not taken into use (its output drives nothing) must be on a net that a
tie cell drives.
"""
import argparse
import math
import re
import sys
from collections import defaultdict

SPARE = re.compile(r"^spare_g(\d+)_")
REGISTER = re.compile(r"^sg13g2_s?df")
TIE = re.compile(r"^sg13g2_tie(lo|hi)$")


def read_lefs(paths):
    sizes = {}
    inputs = defaultdict(set)
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                    inputs[macro].add(pin)
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif macro and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    inputs[macro].discard(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return sizes, inputs, outputs


def read_def(path):
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement.strip(), ""
            if section == "COMPONENTS":
                match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name.replace("\\", "")] = (master, int(x), int(y), orient)
            else:
                match = re.match(r"-\s+(\S+)(.*)", text)
                if match:
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2).split("+")[0])
                    nets[match.group(1)] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    if units is None or not components:
        sys.exit(f"FAIL spares: {path} holds no units or no components")
    return units, components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--reach", type=float, default=150.0)
    args = parser.parse_args()

    sizes, inputs, outputs = read_lefs(args.lef)
    units, components, nets = read_def(args.def_path)

    def centre(name):
        master, x, y, orient = components[name]
        if master not in sizes:
            sys.exit(f"FAIL spares: no size for {master}")
        width, height = sizes[master]
        if orient in ("N", "S", "FN", "FS"):
            return x / units + width / 2, y / units + height / 2
        return x / units + height / 2, y / units + width / 2

    groups = defaultdict(list)
    for name in components:
        match = SPARE.match(name)
        if match:
            groups[int(match.group(1))].append(name)
    registers = [name for name, entry in components.items() if REGISTER.match(entry[0]) and not SPARE.match(name)]

    failed = 0
    if not groups:
        print(f"FAIL spares {args.level}: no spare cell in {args.def_path}")
        return 1
    cells = sum(len(members) for members in groups.values())
    area = sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for members in groups.values() for name in members)
    mix = defaultdict(int)
    for members in groups.values():
        for name in members:
            mix[components[name][0]] += 1
    print(f"spares {args.level}: {len(groups)} groups, {cells} cells, {area:.0f} um2")
    print("spares " + args.level + ": " + ", ".join(f"{count} {master}" for master, count in sorted(mix.items())))

    # tie-offs
    driven_by_tie = {}
    for net, pins in nets.items():
        if any(inst in components and TIE.match(components[inst][0]) for inst, _ in pins):
            for inst, pin in pins:
                driven_by_tie[(inst, pin)] = net
    # a spare whose output drives a net is in use
    driving = set()
    for net, pins in nets.items():
        if len(pins) > 1:
            for inst, pin in pins:
                if inst in components and SPARE.match(inst) and not TIE.match(components[inst][0]) \
                        and pin in outputs.get(components[inst][0], ()):
                    driving.add(inst)
    if driving:
        print(f"spares {args.level}: {len(driving)} in use, {', '.join(sorted(driving))}")
    loose = []
    for members in groups.values():
        for name in members:
            if name in driving:
                continue
            master = components[name][0]
            for pin in sorted(inputs.get(master, ())):
                if (name, pin) not in driven_by_tie:
                    loose.append(f"{name}/{pin}")
    if loose:
        failed += 1
        print(f"FAIL spares {args.level}: {len(loose)} spare inputs not on a tie net, first {', '.join(loose[:5])}")
    else:
        print(f"PASS spares {args.level}: every input of a free spare on a tie net")

    # reach
    centres = {}
    for group, members in groups.items():
        points = [centre(name) for name in members]
        centres[group] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    worst = (0.0, None, None)
    beyond = 0
    for name in registers:
        x, y = centre(name)
        distance, group = min((math.hypot(x - cx, y - cy), group) for group, (cx, cy) in centres.items())
        if distance > args.reach:
            beyond += 1
        if distance > worst[0]:
            worst = (distance, name, group)
    if not registers:
        failed += 1
        print(f"FAIL spares {args.level}: no register in {args.def_path}")
    elif beyond:
        failed += 1
        print(f"FAIL spares {args.level}: {beyond} of {len(registers)} registers beyond {args.reach:.0f} um of a group, "
              f"worst {worst[0]:.1f} um at {worst[1]} (group {worst[2]})")
    else:
        print(f"PASS spares {args.level}: {len(registers)} registers within {args.reach:.0f} um of a group, "
              f"worst {worst[0]:.1f} um at {worst[1]} (group {worst[2]})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
