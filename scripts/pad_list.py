#!/usr/bin/env python3
"""The interface manual's pad list against the pads of a final layout."""
import argparse
import re
import sys
from collections import defaultdict

from check_inputs import Cannot, read

SIDES = ("West", "South", "East", "North")
PADS_PER_SIDE = 20
SUPPLY_PADS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss", "sg13g2_IOPadIOVdd": "iovdd",
               "sg13g2_IOPadIOVss": "iovss", "sg13g2_IOPadAnalog": "reserved"}
DRIVES = {"sg13g2_IOPadOut30mA": "30 mA", "sg13g2_IOPadOut4mA": "4 mA"}
BOND_PREFIX = "IO_BOND_"
# offsets are compared to the DEF's grid of 1 nm
TOLERANCE_UM = 0.001


def package_pin(side, position):
    """Counter-clockwise from the top view, pin 1 at the north end of the west row."""
    if side == "North":
        return len(SIDES) * PADS_PER_SIDE + 1 - position
    return SIDES.index(side) * PADS_PER_SIDE + position


# the manual

def list_tables(text, where):
    """The rows of each list-table in the text, as lists of cells."""
    tables = []
    for body in re.findall(r"^\.\. list-table::[^\n]*\n(?:[ \t]+:[^\n]*\n)*\n((?:[ \t]+\S[^\n]*\n?)+)", text, re.M):
        rows = []
        for row in re.split(r"^\s*\* ", body, flags=re.M)[1:]:
            rows.append([cell.strip().strip("`").strip() for cell in re.findall(r"^\s*- ?(.*)$", "- " + row.lstrip("- "), re.M)])
        tables.append(rows)
    if not tables:
        raise Cannot(f"{where} has no table")
    return tables


def manual_pads(interface):
    """The Pad list, a dictionary per pad keyed by side and position."""
    text = read(interface)
    section = re.search(r"^Pad list\n-+\n(.*?)(?=^\S[^\n]*\n-{3,}\n|\Z)", text, re.S | re.M)
    if not section:
        raise Cannot(f"{interface} has no Pad list section")
    tables = list_tables(section[1], f"{interface} (Pad list)")
    places = next((rows for rows in tables if rows[0][0] == "Pos"), None)
    kinds = next((rows for rows in tables if rows[0][0] == "Signals"), None)
    if not places or not kinds or len(places[0]) != 7 or len(kinds[0]) != 4:
        raise Cannot(f"{interface}: the Pad list needs its table of places (Pos, four sides, pins, offset) "
                     "and its table of pad cells (signals, cell, direction, drive)")

    kind_of = {}
    for signals, cell, direction, drive in (row[:4] for row in kinds[1:]):
        for signal in re.split(r"[`,\s]+", signals):
            if signal:
                kind_of[signal] = {"cell": cell, "direction": direction, "drive": drive}

    pads = {}
    for row in places[1:]:
        if len(row) != 7:
            raise Cannot(f"{interface}: Pad list row {row[:1]} has {len(row)} cells, not 7")
        # one offset for the four sides, and a side that differs in parentheses
        offsets = re.fullmatch(r"([\d.]+)((?: \((?:West|South|East|North) [\d.]+\))*)", row[6])
        try:
            position = int(row[0])
            pins = [int(pin) for pin in row[5].split(",")]
            if not offsets:
                raise ValueError(f"offset {row[6]} is unread")
            offset = dict.fromkeys(SIDES, float(offsets[1]))
            offset.update((side, float(value)) for side, value in re.findall(r"\((\w+) ([\d.]+)\)", offsets[2]))
        except ValueError as error:
            raise Cannot(f"{interface}: Pad list row {row[:1]}: {error}") from error
        if len(pins) != len(SIDES):
            raise Cannot(f"{interface}: Pad list row {position} gives {len(pins)} pins, not {len(SIDES)}")
        for side, signal, pin in zip(SIDES, row[1:5], pins):
            kind = kind_of.get(signal.split("[")[0])
            if kind is None:
                raise Cannot(f"{interface}: {signal} at {side} {position} is in no row of the pad cell table")
            pads[(side, position)] = {"signal": signal, "pin": pin, "offset": offset[side], **kind}
    if len(pads) != len(SIDES) * PADS_PER_SIDE:
        raise Cannot(f"{interface}: {len(pads)} pads in the Pad list, not {len(SIDES) * PADS_PER_SIDE}")
    return pads


# the layout

def lef_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", read(lef), re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def centre(x, y, orientation, size, units):
    width, height = size
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def edge_offset(side, point, width, height):
    x, y = point
    return {"West": height - y, "East": y, "South": x, "North": x}[side]


def layout_pads(def_file, lefs):
    """Every pad cell of the DEF, keyed by side and position in the manual's order."""
    text = read(def_file)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise Cannot(f"{def_file} has no units or die area")
    units = int(units[1])
    width, height = int(die[3]) / units, int(die[4]) / units
    sizes = lef_sizes(lefs)

    placed = {}
    for name, master, x, y, orientation in re.findall(
            r"^\s*- (\S+) (sg13g2_IOPad\w+|bondpad\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M):
        if master not in sizes:
            raise Cannot(f"no LEF gives the size of {master}")
        placed[name] = (master, centre(int(x), int(y), orientation, sizes[master], units))

    pins = dict(re.findall(r"^\s*- (\S+) \+ NET \S+(?: \+ SPECIAL)? \+ DIRECTION (\w+)", text, re.M))
    # the ports reach their bond pads as special nets
    nets = "".join(re.findall(r"^(?:SPECIAL)?NETS \d+ ;\n(.*?)^END (?:SPECIAL)?NETS", text, re.S | re.M))
    if not pins or not nets:
        raise Cannot(f"{def_file} has no PINS or NETS section")
    port_of = {}
    for pin, connections in re.findall(r"^\s*- \S+ \( PIN (\S+) \)(.*?);", nets, re.S | re.M):
        for instance in re.findall(r"\( (\S+) pad \)", connections):
            port_of[instance] = pin

    sides = defaultdict(list)
    for name, (master, (x, y)) in placed.items():
        if not master.startswith("sg13g2_IOPad"):
            continue
        # nearest edge, and the order along it in the manual's direction
        edges = {"West": (x, height - y), "East": (width - x, y), "South": (y, x), "North": (height - y, x)}
        side = min(edges, key=lambda edge: edges[edge][0])
        sides[side].append((edges[side][1], name))

    pads = {}
    for side, members in sides.items():
        for position, (offset, name) in enumerate(sorted(members), 1):
            master = placed[name][0]
            bond = placed.get(BOND_PREFIX + name)
            signal = SUPPLY_PADS.get(master) or port_of.get(name)
            direction = {"INPUT": "in", "OUTPUT": "out"}.get(pins.get(signal), "-")
            pads[(side, position)] = {"instance": name, "cell": master, "signal": signal or f"no port on {name}",
                                      "direction": direction, "drive": DRIVES.get(master, "-"), "offset": offset,
                                      "bond_offset": edge_offset(side, bond[1], width, height) if bond else None}
    return pads


def expected_direction(pad):
    if pad["cell"] == "sg13g2_IOPadAnalog":
        return "-"
    if pad["cell"] in SUPPLY_PADS:
        return "supply"
    return pad["direction"]


def compare(listed, placed):
    """One line per disagreement, in pin order."""
    wrong = []
    for key in sorted(set(listed) | set(placed), key=lambda key: package_pin(*key)):
        side, position = key
        pad, layout = listed.get(key), placed.get(key)
        place = f"{side} {position}"
        if pad is None:
            wrong.append(f"{place}: {layout['instance']} ({layout['signal']}) is placed, the manual lists no pad")
            continue
        if layout is None:
            wrong.append(f"{place}: {pad['signal']} is listed, no pad is placed")
            continue
        if pad["pin"] != package_pin(side, position):
            wrong.append(f"{place}: package pin {pad['pin']} listed, {package_pin(side, position)} by the pin order")
        for field in ("signal", "cell", "direction", "drive"):
            found = layout[field] if field != "direction" else expected_direction(layout)
            if pad[field] != found:
                wrong.append(f"{place}: {field} {pad[field]} listed, {found} placed ({layout['instance']})")
        if abs(pad["offset"] - layout["offset"]) > TOLERANCE_UM:
            wrong.append(f"{place}: offset {pad['offset']:g} um listed, {layout['offset']:g} um placed ({layout['instance']})")
        bonded = layout["bond_offset"] is not None
        if bonded == (pad["signal"] == "reserved"):
            wrong.append(f"{place}: {pad['signal']} is {'' if bonded else 'not '}bonded in the layout")
        elif bonded and abs(layout["bond_offset"] - layout["offset"]) > TOLERANCE_UM:
            wrong.append(f"{place}: the bond pad of {layout['instance']} is off its centre by "
                         f"{layout['bond_offset'] - layout['offset']:g} um")
    return wrong


def table(placed):
    """The Pad list's table of places, from a layout."""
    lines = []
    for position in range(1, PADS_PER_SIDE + 1):
        pads = [placed[(side, position)] for side in SIDES]
        offsets = [f"{pad['offset']:.1f}" for pad in pads]
        common = max(offsets, key=offsets.count)
        offset = common + "".join(f" ({side} {value})" for side, value in zip(SIDES, offsets) if value != common)
        cells = [position, *[pad["signal"] for pad in pads], ", ".join(str(package_pin(side, position)) for side in SIDES), offset]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}" for cell in cells[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs that give the pad and bond pad sizes")
    parser.add_argument("--table", action="store_true", help="print the layout's pads as Pad list rows")
    args = parser.parse_args()

    try:
        placed = layout_pads(args.def_file, args.lef)
        if args.table:
            print(table(placed))
            return 0
        listed = manual_pads(args.interface)
    except (Cannot, OSError) as error:
        print(f"FAIL pad list: {error}")
        return 1

    wrong = compare(listed, placed)
    for line in wrong:
        print(f"FAIL pad {line}")
    failed = len({line.split(":")[0] for line in wrong})
    if not wrong:
        print(f"PASS pad list: {len(listed)} pads of {args.interface} on the pads of {args.def_file}")
    print(f"{len(listed) - failed} passed, {failed} failed")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
