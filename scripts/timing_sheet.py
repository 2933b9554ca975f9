#!/usr/bin/env python3
"""The board timing sheet, from the flat timing sessions, the constraints and the final pinout."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_inputs import Cannot, read
from pad_list import manual_pads

SIDES = ("West", "South", "East", "North")
SUPPLY_PADS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss", "sg13g2_IOPadIOVdd": "iovdd",
               "sg13g2_IOPadIOVss": "iovss", "sg13g2_IOPadAnalog": "reserved"}


# pads: the Interface manual against the final layout

def pad_list(interface):
    return {place: pad["signal"] for place, pad in manual_pads(interface).items()}


def pad_directions(interface):
    return {pad["signal"]: pad["direction"] for pad in manual_pads(interface).values() if pad["direction"] in ("in", "out")}


def sheet_rows(sheet):
    """Port, pad and direction of each row of a written sheet, by section."""
    text = read(sheet)
    sections = re.split(r"^(\S[^\n]*)\n-+\n", text, flags=re.M)
    rows = {}
    for title, body in zip(sections[1::2], sections[2::2]):
        found = re.findall(r"^\s*\* - ``([^`]+)``\n\s+- (\w+ \d+)\n\s+- (in|out)\n", body, re.M)
        if found:
            rows[title] = found
    if "Function mode" not in rows:
        raise Cannot(f"{sheet} has no Function mode table")
    return rows


def check_sheet(sheet, interface):
    """Every signal pad of the pad list stands once in the sheet's function table, with its pad and direction."""
    listed = manual_pads(interface)
    expected = {(pad["signal"], f"{side} {position}", pad["direction"])
                for (side, position), pad in listed.items() if pad["direction"] in ("in", "out")}
    rows = sheet_rows(sheet)
    wrong = []
    for title, found in rows.items():
        extra = sorted(set(found) - expected)
        wrong += [f"{title}: {port} at {pad}, {direction}, is not in the pad list" for port, pad, direction in extra]
        if title == "Function mode":
            wrong += [f"{title}: {port} at {pad}, {direction}, is in the pad list but not in the sheet" for port, pad, direction in sorted(expected - set(found))]
            if len(found) != len(set(found)):
                wrong.append(f"{title}: a port stands twice")
    return wrong


def port_bits(netlist, top):
    """Each port bit of the top module with its direction."""
    body = re.search(rf"^module {top}\b.*?;(.*?)^endmodule", read(netlist), re.S | re.M)
    if not body:
        raise Cannot(f"{netlist} has no module {top}")
    bits = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body[1], re.M):
        names = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
        bits.update(dict.fromkeys(names, "in" if direction == "input" else "out"))
    return bits


def layout_pads(netlist, def_file):
    port_of = {}
    for instance, port in re.findall(r"^\s*sg13g2_IOPad\w+\s+(\S+)\s*\([^;]*?\.pad\(([^()]+)\)", read(netlist), re.M | re.S):
        port_of[instance] = port.strip()
    text = read(def_file)
    die = re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text, re.M)
    if not die:
        raise Cannot(f"{def_file} has no die area")
    width, height = int(die[3]), int(die[4])
    sides = defaultdict(list)
    for name, master, x, y in re.findall(r"^\s*- (\S+) (sg13g2_IOPad\w+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M):
        x, y = int(x), int(y)
        # the nearest edge, and the order along it in the pad list's direction
        edges = {"West": (x, -y), "East": (width - x, y), "South": (y, x), "North": (height - y, x)}
        side = min(edges, key=lambda edge: edges[edge][0])
        sides[side].append((edges[side][1], name, master))
    placed = {}
    for side, pads in sides.items():
        for position, (_, name, master) in enumerate(sorted(pads), 1):
            placed[(side, position)] = SUPPLY_PADS.get(master) or port_of.get(name, f"pad {name} on no port")
    return placed


# timing

def session(report):
    lines = read(report).splitlines()
    if not lines[0].startswith("session ") or lines[-1] != "end":
        raise Cannot(f"{report} is cut short")
    ports = defaultdict(list)
    arrivals = defaultdict(float)
    forwarded = {}
    for line in lines:
        words = line.split()
        if words[0] == "port":
            ports[words[1]].append({"direction": words[2], "check": words[3], "slack": float(words[4]),
                                    "kind": words[5], "clock": words[6]})
        elif words[0] == "arrival":
            arrivals[words[1]] = max(arrivals[words[1]], float(words[2]))
        elif words[0] == "forwarded":
            forwarded[words[1]] = float(words[3])
    return ports, arrivals, forwarded


def constraints(sdc):
    """Budgets at the pins, from the constraints as the timer read them."""
    text = read(sdc).replace("\\\n", " ")
    budgets = defaultdict(dict)
    for line in text.splitlines():
        words = line.split()
        if not words:
            continue
        ports = re.findall(r"\[get_ports \{([^}]+)\}\]", line)
        if words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)[1]
            side = "max" if "-max" in words else "min"
            for port in ports:
                budgets[port]["clock"] = clock
                budgets[port][side] = float(words[1])
        elif words[0] == "set_max_delay" and ports:
            for port in ports:
                budgets[port]["bound"] = float(words[-1])
        elif words[0] == "set_case_analysis":
            for port in ports:
                budgets[port]["held"] = words[1]
        elif words[0] == "create_clock":
            budgets[ports[-1]].update(clock_name=re.search(r"-name (\S+)", line)[1],
                                      period=float(re.search(r"-period (\S+)", line)[1]))
        elif words[0] == "create_generated_clock":
            budgets[ports[-1]].update(clock_name=re.search(r"-name (\S+)", line)[1], source=ports[0],
                                      divide_by=int(re.search(r"-divide_by (\d+)", line)[1]))
    return budgets


def ns(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def budget_text(budget, direction):
    if "held" in budget:
        return f"static, held at {budget['held']}"
    if "clock_name" in budget:
        return "clock" if direction == "input" else "forwarded clock"
    if "max" in budget and direction == "input":
        return f"valid {ns(budget['max'])} ns after a rising edge to {ns(budget['min'])} ns after the next"
    if "max" in budget:
        return f"{ns(budget['max'])} ns of setup and {ns(budget['min'])} ns of hold to the rising edge"
    if "bound" in budget:
        return f"asynchronous, at most {ns(budget['bound'])} ns {'to its first register' if direction == 'input' else 'from its register'}"
    return "untimed"


def slack(entries, check):
    clocked = [entry["slack"] for entry in entries if entry["check"] == check and entry["kind"] == "clocked"]
    bound = [entry["slack"] for entry in entries if entry["check"] == check and entry["kind"] == "bound"]
    values = clocked or bound
    return f"{min(values):.3f}" if values else "-"


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--check", metavar="SHEET", help="only compare a written sheet with the pad list")
    parser.add_argument("--slow", nargs=2, metavar=("FUNC", "SHIFT"), help="slow corner reports")
    parser.add_argument("--fast", nargs=2, metavar=("FUNC", "SHIFT"), help="fast corner reports")
    parser.add_argument("--netlist")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--top", default="svendborg_aoi")
    parser.add_argument("--scan-pins", nargs="+", help="ports that the tester drives or strobes in shift")
    parser.add_argument("--command", help="the command that writes the sheet, for its first line")
    parser.add_argument("--out")
    args = parser.parse_args()

    if args.check:
        try:
            wrong = check_sheet(args.check, args.interface)
        except (Cannot, OSError) as error:
            print(f"FAIL timing sheet: {error}")
            return 1
        for line in wrong:
            print(f"FAIL timing sheet {line}")
        if wrong:
            print(f"FAIL timing sheet: {args.check} disagrees with the pad list of {args.interface} at {len(wrong)} rows")
            return 1
        print(f"PASS timing sheet: {args.check} has every signal pad of {args.interface} with its pad and direction")
        return 0
    missing = [name for name in ("slow", "fast", "netlist", "def_file", "scan_pins", "command", "out") if not getattr(args, name)]
    if missing:
        parser.error(f"a sheet needs {', '.join(missing)}")

    try:
        listed = pad_list(args.interface)
        placed = layout_pads(args.netlist, args.def_file)
        port_direction = port_bits(args.netlist, args.top)
        wrong = [f"{side} {position}: {name} listed, {placed.get((side, position), 'nothing')} placed"
                 for (side, position), name in sorted(listed.items()) if placed.get((side, position)) != name]
        if wrong or len(placed) != len(listed):
            raise Cannot(f"the pad list disagrees with the final layout at {len(wrong)} pads, first {wrong[:1]}")
        turned = [f"{name} is {direction} in the pad list, {port_direction.get(name, 'no port')} in the netlist"
                  for name, direction in pad_directions(args.interface).items() if port_direction.get(name) != direction]
        if turned:
            raise Cannot(f"the pad list disagrees with the final layout at {len(turned)} ports, first {turned[:1]}")
        runs = {(mode, corner): session(report) for corner, reports in (("slow", args.slow), ("fast", args.fast))
                for mode, report in zip(("func", "shift"), reports)}
        budgets = {mode: constraints(Path(report).with_suffix(".sdc")) for mode, report in zip(("func", "shift"), args.slow)}
    except (Cannot, OSError, ValueError, TypeError, IndexError) as error:
        print(f"FAIL timing sheet: {error}")
        return 1

    signals = [(pad, name) for pad, name in sorted(listed.items(), key=lambda item: (SIDES.index(item[0][0]), item[0][1]))
               if name not in SUPPLY_PADS.values()]
    unlisted = sorted(set(port_direction) - {name for _, name in signals})
    untimed = sorted(name for _, name in signals if name not in budgets["func"])
    if unlisted or untimed:
        print(f"FAIL timing sheet: ports without a pad {unlisted}, pads without constraints {untimed}")
        return 1

    def port_row(pad, name, mode):
        budget = budgets[mode][name]
        direction = port_direction[name]
        clock = budget.get("clock") or budget.get("clock_name")
        figures = [slack(runs[(mode, corner)][0].get(name, []), check)
                   for corner in ("slow", "fast") for check in ("setup", "hold")]
        return [f"``{name}``", f"{pad[0]} {pad[1]}", direction, f"``{clock}``" if clock else "-",
                budget_text(budget, "input" if direction == "in" else "output"), *figures]

    rows = [port_row(pad, name, "func") for pad, name in signals]
    scan_rows = [port_row(pad, name, "shift") for pad, name in signals if name in args.scan_pins]
    if len(scan_rows) != len(args.scan_pins) or any(row[3] == "-" for row in scan_rows):
        print(f"FAIL timing sheet: scan pins {args.scan_pins} not all on pads and clocked in shift")
        return 1

    clock_rows = []
    for pad, name in signals:
        budget = budgets["func"][name]
        if "clock_name" not in budget:
            continue
        if port_direction[name] == "out":
            source = budgets["func"][budget["source"]]
            period = ns(source["period"] * budget["divide_by"])
            insertion = [f"{runs[('func', corner)][2][name]:.3f} at the pin" for corner in ("slow", "fast")]
        else:
            period = ns(budget["period"])
            insertion = [f"{runs[('func', corner)][1][budget['clock_name']]:.3f}" for corner in ("slow", "fast")]
        clock_rows.append([f"``{name}``", f"{pad[0]} {pad[1]}", period, *insertion])

    slack_headers = ["Setup, slow", "Hold, slow", "Setup, fast", "Hold, fast"]
    lines = [
        f".. generated by {args.command} (scripts/timing_sheet.py) from the flat timing of the final layouts; do not edit",
        "",
        "Board timing sheet",
        "==================",
        "",
        "Svendborg-AOI's signal pads are listed here in pad order with their timing at the board. Each port is timed "
        "against the clock and budget that the constraints give at its pin. The slacks are those of flat timing of "
        "the final layouts, which links the chip top's netlist with that of ``aoi_tracker`` and reads each level's "
        "extracted parasitics, at the slow corner (slow_1p08V_125C) and the fast one (fast_1p32V_m40C). Slacks are in ns, "
        "and a negative slack is a miss. Pads are named by side and position as in the Interface manual (Pad list), "
        "which the final layout matches.",
        "",
        "Function mode",
        "-------------",
        "",
        "A port that is asynchronous is bounded from or to its register and has no hold check. A clock port has no "
        "slack of its own, and its insertion is given under Clocks.",
        "",
        *table(["Port", "Pad", "Dir", "Clock", "Budget at the pin", *slack_headers], rows),
        "",
        "Clocks",
        "------",
        "",
        "Insertion is the latest arrival of the rising edge at a register, from the pad, with the partition's own tree "
        "included. ``clk_out`` is ``clk_core`` divided by two and forwarded, and its insertion is taken at its pin.",
        "",
        *table(["Clock", "Pad", "Period (ns)", "Insertion, slow (ns)", "Insertion, fast (ns)"], clock_rows),
        "",
        "Scan shift",
        "----------",
        "",
        "With ``test_mode`` and ``scan_en`` high, the tester drives the four scan inputs and strobes the four scan "
        "outputs against the scan clock on the ``clk_core`` pad.",
        "",
        *table(["Port", "Pad", "Dir", "Clock", "Budget at the pin", *slack_headers], scan_rows),
        "",
    ]
    Path(args.out).write_text("\n".join(lines))
    print(f"PASS timing sheet: {len(rows)} signal ports on the pads of the final layout, "
          f"{len(scan_rows)} scan pins, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
