#!/usr/bin/env python3
"""Share of a testbench run's clock cycles in which each register loads and each memory port is selected."""
import argparse
import csv
import hashlib
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

from check_inputs import Cannot, read
from timing_sheet import table

BENCH_TOP = "tb_activity_dump"
DUT = "tb_activity_dump.bench.dut"
RESET_PIN = "rst_n"
CORE_CLOCK = "clk_core"
FOLD_FLOPS = 8
WIDE_FLOPS = 64
WORD_BITS = 32

FLOP_CELL = re.compile(r"sg13g2_s?df")
MACRO_CELL = re.compile(r"RM_IHPSG13_")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c"}
GATE_PORTS = {"clk", "enable", "test_enable", "gated_clk"}
GATE_SUFFIX = "_gate_en"

# The register that takes each read port's data, with its load condition as
# it stands at the edge after the read. A read that this condition drops was
# selected for nothing.
CAPTURES = {
    ("u_core.u_lane_a.u_bank_lo.u_macro", "A"): (["u_core.u_lane_a.select_hi_q"], lambda high: high == 0),
    ("u_core.u_lane_a.u_bank_hi.u_macro", "A"): (["u_core.u_lane_a.select_hi_q"], lambda high: high == 1),
    ("u_core.u_lane_b.u_bank_lo.u_macro", "A"): (["u_core.u_lane_b.select_hi_q"], lambda high: high == 0),
    ("u_core.u_lane_b.u_bank_hi.u_macro", "A"): (["u_core.u_lane_b.select_hi_q"], lambda high: high == 1),
    ("u_core.u_tracker.u_list0.u_macro", "A"): (
        ["u_core.u_tracker.u_track.run_in_flight", "u_core.u_tracker.u_track.run_flight_bank"],
        lambda flight, bank: flight == 1 and bank == 0),
    ("u_core.u_tracker.u_list1.u_macro", "A"): (
        ["u_core.u_tracker.u_track.run_in_flight", "u_core.u_tracker.u_track.run_flight_bank"],
        lambda flight, bank: flight == 1 and bank == 1),
    ("u_core.u_tracker.u_state0.u_macro", "B"): (["u_core.u_tracker.u_track.prev_in_flight"], lambda count: count >= 1),
    ("u_core.u_tracker.u_state1.u_macro", "B"): (["u_core.u_tracker.u_track.prev_in_flight"], lambda count: count == 2),
    ("u_core.u_outq.u_sram.u_macro", "B"): (["u_core.u_outq.read_pending_q"], lambda pending: pending == 1),
}


# netlists

MODULE = re.compile(r"^module\s+(\S+?)\s*\((.*?)\);(.*?)^endmodule", re.M | re.S)
INPUT = re.compile(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w$]+(?:\[\d+\])?)\s*=\s*(\\\S+|[\w$]+(?:\[\d+\])?)\s*;", re.M)
REGISTER_SUFFIX = re.compile(r"\$_[A-Z0-9_]+$")
LAST_INDEX = re.compile(r"^(.*)\[(\d+)\]$")


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Module:
    def __init__(self, body):
        self.inputs = {net_name(port) for port in INPUT.findall(body)}
        self.instances = []
        self.drivers = {}
        self.aliases = {net_name(left): net_name(right) for left, right in ASSIGN.findall(body)}
        for cell, instance, pins in INSTANCE.findall(body):
            if cell in ("module", "assign", "input", "output", "wire"):
                continue
            connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
            self.instances.append((cell, net_name(instance), connections))
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (cell, pin, connections)


def read_netlists(paths):
    modules = {}
    for path in paths:
        found = MODULE.findall(read(path))
        if not found:
            raise Cannot(f"{path} holds no module")
        for name, _, body in found:
            modules[name] = Module(body)
    used = {cell for module in modules.values() for cell, _, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Cannot(f"the netlists have {len(tops)} top modules ({', '.join(tops)}), not one")
    return modules, tops[0]


def check_stamp(netlist):
    """A netlist whose stamp lists RTL other than the working tree's is not the design that is simulated."""
    stamp = Path(netlist).with_suffix(".stamp")
    if not stamp.is_file():
        print(f"note: {netlist} has no stamp, so its RTL is not compared with the working tree")
        return
    for line in stamp.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].startswith("rtl/") and re.fullmatch(r"[0-9a-f]{64}", words[0]):
            source = Path(words[1])
            if not source.is_file() or hashlib.sha256(source.read_bytes()).hexdigest() != words[0]:
                raise Cannot(f"{netlist} was synthesized from another {source} than the working tree's")


def trace_clock(chain, net, what):
    """The top-level port that a clock pin reaches in function mode."""
    level = len(chain) - 1
    for _ in range(200):
        module, connections = chain[level]
        if net in module.aliases:
            net = module.aliases[net]
            continue
        driver = module.drivers.get(net)
        if driver is None:
            if net not in module.inputs:
                break
            if level == 0:
                return net
            net = connections.get(net, "")
            level -= 1
            continue
        _, pin, pins = driver
        if pin == "p2c":
            net = pins.get("pad", "")
        elif pin == "GCLK":
            net = pins.get("CLK", "")
        elif {"A0", "A1", "S"} <= set(pins):
            # test_mode is low in function mode, so a clock mux passes A0
            net = pins["A0"]
        elif set(pins) - {pin} == {"A"}:
            net = pins["A"]
        else:
            break
    raise Cannot(f"the clock of {what} can't be traced to a port of the chip (stops at {net or 'an open pin'})")


def netlist_cells(modules, top):
    """Flops with their clock ports, macros with their port clocks, and clock gate cells, by chip path."""
    flops = {}
    macros = {}
    gates = []
    partitions = []

    def walk(name, prefix, chain):
        module = modules[name]
        for cell, instance, pins in module.instances:
            path = prefix + instance
            if cell in modules:
                partitions.append(path)
                walk(cell, path + ".", chain + [(modules[cell], pins)])
            elif FLOP_CELL.match(cell):
                flops[REGISTER_SUFFIX.sub("", path)] = trace_clock(chain, pins.get("CLK", ""), path)
            elif MACRO_CELL.match(cell):
                macros[path] = {port: trace_clock(chain, pins[f"{port}_CLK"], f"{path} port {port}")
                                for port in ("A", "B") if f"{port}_CLK" in pins}
            elif "GCLK" in pins:
                gates.append(path)

    walk(top, "", [(modules[top], None)])
    if not flops:
        raise Cannot("the netlists hold no flop")
    return flops, macros, gates, partitions


# dump

class Var:
    def __init__(self, code, width, bounds):
        self.code = code
        self.width = width
        self.bounds = bounds

    def position(self, bit):
        if bit is None or self.bounds is None:
            return 0 if self.width == 1 and bit in (None, 0) else None
        left, right = self.bounds
        if not min(left, right) <= bit <= max(left, right):
            return None
        return abs(bit - right)


def read_header(handle):
    """Variables by full name, each scope's variable names and the time unit in seconds."""
    variables = {}
    scopes = defaultdict(dict)
    stack = []
    unit = None
    words = []
    for line in handle:
        words += line.split()
        if "$end" not in words:
            continue
        keyword = words[0]
        if keyword == "$scope":
            stack.append(words[2])
        elif keyword == "$upscope":
            stack.pop()
        elif keyword == "$timescale":
            found = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", "".join(words[1:-1]))
            if not found:
                raise Cannot(f"time scale {' '.join(words[1:-1])} not understood")
            unit = int(found[1]) * {"s": 1, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}[found[2]]
        elif keyword == "$var":
            _, _, width, code, reference, *rest = words[:-1]
            bounds = None
            if rest:
                found = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", rest[0])
                if not found:
                    raise Cannot(f"range {rest[0]} of {reference} not understood")
                bounds = (int(found[1]), int(found[2] if found[2] is not None else found[1]))
            scope = ".".join(stack)
            variables[f"{scope}.{reference}"] = Var(code, int(width), bounds)
            scopes[scope][reference] = f"{scope}.{reference}"
        elif keyword == "$enddefinitions":
            break
        words = []
    else:
        raise Cannot("the dump has no end of its definitions")
    if unit is None:
        raise Cannot("the dump has no time scale")
    return variables, scopes, unit


def dump_var(variables, path):
    variable = variables.get(f"{DUT}.{path}")
    if variable is None:
        raise Cannot(f"{path} is not in the dump")
    return variable


# chip paths

def split_bit(name):
    found = LAST_INDEX.match(name)
    return (found[1], int(found[2])) if found else (name, None)


def place_flops(flops, variables):
    """Each netlist flop's dump variable and bit position; a flop missing from the dump stops the run."""
    registers = defaultdict(lambda: {"positions": set(), "clocks": set()})
    missing = []
    for name, clock in flops.items():
        base, bit = split_bit(name)
        variable = variables.get(f"{DUT}.{base}")
        position = variable.position(bit) if variable else None
        if position is None and bit is not None:
            base, variable = name, variables.get(f"{DUT}.{name}")
            position = variable.position(None) if variable else None
        if position is None:
            missing.append(name)
            continue
        registers[base]["positions"].add(position)
        registers[base]["clocks"].add(clock)
    if missing:
        raise Cannot(f"{len(missing)} {'flop' if len(missing) == 1 else 'flops'} of the netlists not in the dump, "
                     f"first {', '.join(sorted(missing)[:3])}")
    for name, register in registers.items():
        if len(register["clocks"]) != 1:
            raise Cannot(f"register {name} has flops on {', '.join(sorted(register['clocks']))}")
    return registers


def units(names, partitions):
    """The unit of each path: an instance below the chip's core, or below a partition."""
    parts = [name.split(".") for name in names]
    common = 0
    while all(len(part) > common + 1 and part[common] == parts[0][common] for part in parts):
        common += 1

    def unit(name):
        part = name.split(".")
        depth = common + 1
        while ".".join(part[:depth]) in partitions and len(part) > depth + 1:
            depth += 1
        return ".".join(part[common:depth]), ".".join(part[depth:])

    return unit


# run

def build_and_run(args, out):
    build_dir = out / "verilator"
    build_log = out / "build.log"
    # waivers as in the bench build: the kit's pad models drive inout pins
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-ASSIGNIN", "--trace", "-j", str(args.threads),
               "--top-module", BENCH_TOP, *shlex.split(args.sources), "-Mdir", str(build_dir)]
    with open(build_log, "w") as log:
        try:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Cannot(f"the build of {BENCH_TOP} did not finish ({error})")
    binary = build_dir / f"V{BENCH_TOP}"
    if built.returncode != 0 or not binary.is_file():
        raise Cannot(f"the build of {BENCH_TOP} failed (exit {built.returncode}, {build_log})")

    dump = out / f"{args.test}.vcd"
    dump.unlink(missing_ok=True)
    run_log = out / f"{args.test}.log"
    with open(run_log, "w") as log:
        try:
            ran = subprocess.run([str(binary), f"+test={args.test}", f"+period_ns={args.period_ns}", f"+dump={dump}"],
                                 stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Cannot(f"the {args.test} run did not finish ({error})")
    verdicts = re.findall(r"^BENCH (?:PASS|FAIL).*$", read(run_log), re.M)
    if ran.returncode != 0 or not verdicts or verdicts[-1] != "BENCH PASS":
        raise Cannot(f"the {args.test} run gave {verdicts[-1] if verdicts else 'no verdict'} "
                     f"(exit {ran.returncode}, {run_log})")
    if not dump.is_file() or dump.stat().st_size == 0:
        raise Cannot(f"the {args.test} run wrote no dump")
    return dump


# measurement

def count(handle, variables, scopes, tick, flop_registers, macros, unit_of):
    watched = defaultdict(list)

    def watch(variable, role):
        watched[variable.code].append(role)
        return variable.code

    reset = watch(dump_var(variables, RESET_PIN), None)
    domains = sorted({clock for register in flop_registers.values() for clock in register["clocks"]}
                     | {clock for ports in macros.values() for clock in ports.values()} | {CORE_CLOCK})
    clock_codes = {domain: watch(dump_var(variables, domain), None) for domain in domains}

    registers = []
    for name, found in sorted(flop_registers.items()):
        variable = dump_var(variables, name)
        positions = sorted(found["positions"])
        mask = sum(1 << position for position in positions)
        words = []
        if len(positions) > WIDE_FLOPS:
            for word in sorted({position // WORD_BITS for position in positions}):
                words.append([sum(1 << position for position in positions if position // WORD_BITS == word), 0])
        unit, rest = unit_of(name)
        register = {"unit": unit, "group": re.sub(r"(\[\d+\])+$", "", rest), "name": name,
                    "flops": len(positions), "clock": found["clocks"].pop(), "mask": mask, "words": words, "loads": 0,
                    "off_edge": 0}
        register["clock_code"] = clock_codes[register["clock"]]
        watch(variable, register)
        registers.append(register)

    ports = []
    for path, clocks in sorted(macros.items()):
        for port, clock in sorted(clocks.items()):
            capture = CAPTURES.get((path, port))
            entry = {"unit": unit_of(path)[0], "name": f"{path}.{port}_MEN", "clock": clock,
                     "clock_code": clock_codes[clock], "select": watch(dump_var(variables, f"{path}.{port}_MEN"), None),
                     "write": watch(dump_var(variables, f"{path}.{port}_WEN"), None), "capture": None,
                     "cycles": 0, "selected": 0, "writes": 0, "reads": 0, "judged": 0, "captured": 0, "pending": False}
            if capture:
                entry["capture"] = ([watch(dump_var(variables, signal), None) for signal in capture[0]], capture[1])
            ports.append(entry)

    gates = []
    gate_enables = set()
    for scope, references in sorted(scopes.items()):
        if scope.startswith(DUT + ".") and GATE_PORTS <= set(references):
            enable = variables[references["enable"]]
            gate_enables.add(enable.code)
            gates.append({"kind": "clock gate", "path": scope[len(DUT) + 1:], "name": scope[len(DUT) + 1:] + ".enable",
                          "clock": scope[len(DUT) + 1:] + ".clk", "clock_code": watch(variables[references["clk"]], None),
                          "enable": watch(enable, None)})
    for full, variable in sorted(variables.items()):
        reference = full.rsplit(".", 1)[-1]
        if (full.startswith(DUT + ".") and re.sub(r"(\[\d+\])+$", "", reference).endswith(GATE_SUFFIX)
                and variable.code not in gate_enables):
            gate_enables.add(variable.code)
            gates.append({"kind": "gate enable", "path": full[len(DUT) + 1:], "name": full[len(DUT) + 1:],
                          "clock": CORE_CLOCK, "clock_code": clock_codes[CORE_CLOCK], "enable": watch(variable, None)})
    for gate in gates:
        gate.update(unit=unit_of(gate["path"])[0], cycles=0, high=0)
        for domain, code in clock_codes.items():
            if gate["clock_code"] == code:
                gate["clock"] = domain
    edge_codes = set(clock_codes.values()) | {gate["clock_code"] for gate in gates}
    changed_codes = {code for code, roles in watched.items() if any(roles)}

    state = {}
    cycles = dict.fromkeys(domains, 0)
    start = None
    last = 0
    now = 0
    batch = {}

    def settle():
        nonlocal start
        values = {}
        for code, text in batch.items():
            try:
                values[code] = int(text, 2)
            except ValueError:
                raise Cannot(f"value {text} at {now} of dump code {code} is not two-state")
        rising = {code for code in edge_codes | {reset} if values.get(code) == 1 and state.get(code) == 0}
        if start is None and reset in rising:
            start = now
        counted = start is not None and now > start
        if counted:
            for domain, code in clock_codes.items():
                cycles[domain] += code in rising
            for port in ports:
                if port["clock_code"] not in rising:
                    continue
                select, write = state.get(port["select"], 0), state.get(port["write"], 0)
                if port["pending"] and port["capture"]:
                    signals, test = port["capture"]
                    port["judged"] += 1
                    port["captured"] += bool(test(*[state.get(code, 0) for code in signals]))
                port["cycles"] += 1
                port["selected"] += select
                port["writes"] += select & write
                port["reads"] += select & (1 - write)
                port["pending"] = bool(select and not write)
            for gate in gates:
                if gate["clock_code"] in rising:
                    gate["cycles"] += 1
                    gate["high"] += state.get(gate["enable"], 0) & 1
        for code, value in values.items():
            before = state.get(code)
            state[code] = value
            if not counted or before is None or before == value or code not in changed_codes:
                continue
            difference = before ^ value
            for register in watched[code]:
                if register is None or not difference & register["mask"]:
                    continue
                register["loads"] += 1
                register["off_edge"] += register["clock_code"] not in rising
                for word in register["words"]:
                    word[1] += bool(difference & word[0])
        batch.clear()

    for line in handle:
        first = line[0]
        if first == "#":
            settle()
            now = int(line[1:])
            last = now
        elif first == "b":
            value, code = line[1:].split()
            if code in watched:
                batch[code] = value
        elif first in "01xzXZ":
            code = line[1:].strip()
            if code in watched:
                batch[code] = first
    settle()

    if start is None:
        raise Cannot(f"{RESET_PIN} is never released in the dump")
    dead = [domain for domain in domains if cycles[domain] == 0]
    if dead:
        raise Cannot(f"the dump has no edge of {', '.join(dead)} after the reset release")
    wandering = [register["name"] for register in registers if register["off_edge"]]
    if wandering:
        raise Cannot(f"{len(wandering)} {'register changes' if len(wandering) == 1 else 'registers change'} off a "
                     f"rising edge of their clock, first {', '.join(wandering[:3])}")
    window = {"start": start * tick, "end": last * tick, "cycles": cycles}
    return window, registers, ports, gates


# reports

def percent(part, whole):
    return f"{100 * part / whole:.2f}"


def idle_reads(port):
    """Selected reads whose data no register takes, known where the port has a capture or never reads."""
    if port["capture"]:
        return port["judged"] - port["captured"]
    return 0 if port["reads"] == 0 else None


def write_csv(path, window, registers, ports, gates):
    fields = ["kind", "unit", "group", "name", "flops", "clock", "clock_cycles", "active_cycles", "share", "words",
              "word_share_max", "word_share_mean", "write_cycles", "read_cycles", "captured_reads", "idle_select_cycles",
              "idle_select_share"]
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        for register in registers:
            total = window["cycles"][register["clock"]]
            shares = [loads / total for _, loads in register["words"]]
            writer.writerow({"kind": "register", "unit": register["unit"], "group": register["group"],
                             "name": register["name"], "flops": register["flops"], "clock": register["clock"],
                             "clock_cycles": total, "active_cycles": register["loads"],
                             "share": f"{register['loads'] / total:.6f}", "words": len(shares) or "",
                             "word_share_max": f"{max(shares):.6f}" if shares else "",
                             "word_share_mean": f"{sum(shares) / len(shares):.6f}" if shares else ""})
        for port in ports:
            row = {"kind": "memory port", "unit": port["unit"], "name": port["name"], "clock": port["clock"],
                   "clock_cycles": port["cycles"], "active_cycles": port["selected"],
                   "share": f"{port['selected'] / port['cycles']:.6f}", "write_cycles": port["writes"],
                   "read_cycles": port["reads"]}
            idle = idle_reads(port)
            if port["capture"]:
                row["captured_reads"] = port["captured"]
            if idle is not None:
                row.update(idle_select_cycles=idle, idle_select_share=f"{idle / port['cycles']:.6f}")
            writer.writerow(row)
        for gate in gates:
            writer.writerow({"kind": gate["kind"], "unit": gate["unit"], "name": gate["name"], "clock": gate["clock"],
                             "clock_cycles": gate["cycles"], "active_cycles": gate["high"],
                             "share": f"{gate['high'] / gate['cycles']:.6f}" if gate["cycles"] else ""})


def group_rows(window, registers):
    groups = defaultdict(list)
    for register in registers:
        groups[(register["unit"], register["group"])].append(register)
    folded = defaultdict(list)
    rows = []
    for (unit, group), members in groups.items():
        if sum(register["flops"] for register in members) < FOLD_FLOPS:
            folded[unit] += members
        else:
            rows.append((unit, f"``{group}``", members))
    rows += [(unit, "other", members) for unit, members in folded.items()]

    lines = []
    for unit, group, members in sorted(rows, key=lambda row: (-sum(r["flops"] for r in row[2]), row[0], row[1])):
        flops = sum(register["flops"] for register in members)
        shares = [register["loads"] / window["cycles"][register["clock"]] for register in members]
        mean = sum(share * register["flops"] for share, register in zip(shares, members)) / flops
        clocks = ", ".join(f"``{clock}``" for clock in sorted({register["clock"] for register in members}))
        lines.append([f"``{unit}``", group, clocks, str(len(members)), str(flops), f"{100 * mean:.2f}",
                      f"{100 * max(shares):.2f}" if len(members) > 1 else ""])
    return lines


def write_rst(path, args, window, registers, ports, gates, netlists):
    cycles = window["cycles"]
    flops = sum(register["flops"] for register in registers)
    counts = " and ".join(f"{cycles[domain]:,} ``{domain}``" for domain in sorted(cycles))
    lines = [
        f".. generated by {args.command} (scripts/load_share.py) from the {args.test} run at commit {args.commit}; "
        "do not edit",
        "",
        "Register load shares",
        "====================",
        "",
        f"The shares are measured in the testbench's {args.test} run (``+test={args.test}``, core clock "
        f"{args.period_ns} ns) from the release of ``{RESET_PIN}`` at {window['start'] * 1e6:.3f} us to the end of the "
        f"run at {window['end'] * 1e6:.3f} us, which holds {counts} cycles. The registers are the {flops:,} flops of "
        f"the synthesized netlists ({', '.join(f'``{Path(netlist)}``' for netlist in netlists)}), each found by name "
        "in a dump of the RTL. A register is loaded in a cycle of its own clock when any of its flops takes a new "
        "value at that edge, so a load of the value that it already holds is not seen. Each register's clock is "
        "traced in the netlist to its pad, with the clock mux in function mode, and every change in the dump falls "
        "on a rising edge of that clock.",
        "",
        f"A group is one register or one array of registers. Groups of fewer than {FOLD_FLOPS} flops are summed per "
        "unit as other. The loaded share is the mean over the group's flops, and the highest is that of its busiest "
        "register.",
        "",
        *table(["Unit", "Register group", "Clock", "Registers", "Flops", "Loaded, % of cycles", "Highest register, %"],
               group_rows(window, registers)),
        "",
    ]

    wide = [register for register in registers if register["words"]]
    if wide:
        rows = []
        for register in sorted(wide, key=lambda register: -register["flops"]):
            total = cycles[register["clock"]]
            shares = [loads / total for _, loads in register["words"]]
            rows.append([f"``{register['name']}``", str(register["flops"]), str(len(shares)),
                         percent(register["loads"], total), f"{100 * max(shares):.2f}",
                         f"{100 * sum(shares) / len(shares):.2f}"])
        lines += [
            "Wide registers",
            "--------------",
            "",
            f"Registers of more than {WIDE_FLOPS} flops may be gated by {WORD_BITS}-bit word. A word is loaded when any "
            "of its flops takes a new value.",
            "",
            *table(["Register", "Flops", "Words", "Loaded, %", "Busiest word, %", "Mean word, %"], rows),
            "",
        ]

    rows = []
    for port in ports:
        idle = idle_reads(port)
        idle = "not known" if idle is None else percent(idle, port["cycles"])
        rows.append([f"``{port['name'].rsplit('.', 1)[0]}``", port["name"].rsplit(".", 1)[1][0],
                     percent(port["selected"], port["cycles"]), percent(port["writes"], port["cycles"]),
                     percent(port["reads"], port["cycles"]), idle])
    lines += [
        "Memory ports",
        "------------",
        "",
        f"A port is selected in a ``{CORE_CLOCK}`` cycle when its ``MEN`` is high at the rising edge. A selected read "
        "is idle when the register beside the macro does not take its data at the next edge. A port that only writes "
        "has no idle reads.",
        "",
        *table(["Macro", "Port", "Selected, %", "Writes, %", "Reads, %", "Idle reads, %"], rows),
        "",
        "Clock gates",
        "-----------",
        "",
    ]
    if gates:
        lines += [
            f"Each enable is sampled at the rising edges of the clock that it gates, and a signal named ``*{GATE_SUFFIX}`` "
            f"outside a gate at those of ``{CORE_CLOCK}``.",
            "",
            *table(["Enable", "Clock", "High, % of cycles"],
                   [[f"``{gate['name']}``", f"``{gate['clock']}``", percent(gate["high"], gate["cycles"])]
                    for gate in gates]),
            "",
        ]
    else:
        lines += [f"The design holds no ``aoi_clk_gate`` instance and no signal named ``*{GATE_SUFFIX}``.", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", nargs="+", required=True, help="synthesized netlists of the chip and its partitions")
    parser.add_argument("--sources", required=True, help="defines and sources of the bench build, with the dump wrapper")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--period-ns", default="8.695")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the build and for the run")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    began = time.monotonic()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    table_path = out / "load_share.csv"
    summary_path = out / "load_share.rst"
    for path in (table_path, summary_path):
        path.unlink(missing_ok=True)
    try:
        modules, top = read_netlists(args.netlist)
        for netlist in args.netlist:
            check_stamp(netlist)
        flops, macros, gate_cells, partitions = netlist_cells(modules, top)
        for path, _ in CAPTURES:
            if path not in macros:
                raise Cannot(f"the capture list names {path}, which the netlists do not hold")
        dump = build_and_run(args, out)
        simulated = time.monotonic()
        with open(dump, buffering=1 << 22) as handle:
            variables, scopes, tick = read_header(handle)
            registers = place_flops(flops, variables)
            unit_of = units(list(registers) + list(macros), set(partitions))
            window, registers, ports, gates = count(handle, variables, scopes, tick, registers, macros, unit_of)
        unfound = sorted(cell for cell in gate_cells if cell.rsplit(".", 1)[0] not in {gate["path"] for gate in gates})
        if unfound:
            raise Cannot(f"clock gate cells of the netlists outside an aoi_clk_gate of the dump, first {unfound[0]}")
    except (Cannot, OSError, ValueError, KeyError) as error:
        print(f"FAIL load share: {error}")
        return 1

    write_csv(table_path, window, registers, ports, gates)
    write_rst(summary_path, args, window, registers, ports, gates, args.netlist)
    cycles = ", ".join(f"{window['cycles'][domain]} {domain}" for domain in sorted(window["cycles"]))
    print(f"load share: {len(registers)} registers ({sum(r['flops'] for r in registers)} flops), {len(ports)} memory "
          f"ports and {len(gates)} gate enables over {window['start'] * 1e6:.3f} to {window['end'] * 1e6:.3f} us "
          f"({cycles} cycles); build and run {simulated - began:.0f} s, dump read in {time.monotonic() - simulated:.0f} s")
    print(f"load share: wrote {table_path} and {summary_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
