#!/usr/bin/env python3
"""Registers behind the calibration banks' pins and what a chip reset does to them, from Yosys's JSON."""
import argparse
import json
import re
import sys

from check_inputs import Cannot, read

MARK = "keep_through_reset"

# A cone of more inputs than this fails rather than being enumerated.
MOST_INPUTS = 20

# no asynchronously reset register may reach these pins
UNRESET_GROUPS = {"address": ("addr",), "write data": ("wdata",)}
# a reset may only move these pins to the level given, which holds the access off
TOWARD_OFF_GROUPS = {"enable": {"enable": 0, "sram_off": 1}, "write enable": {"write": 0}}

GATE_INPUTS = {
    "$_BUF_": "A", "$_NOT_": "A", "$_AND_": "AB", "$_NAND_": "AB", "$_OR_": "AB", "$_NOR_": "AB",
    "$_XOR_": "AB", "$_XNOR_": "AB", "$_ANDNOT_": "AB", "$_ORNOT_": "AB", "$_MUX_": "ABS", "$_NMUX_": "ABS",
}

# register types by their asynchronous control
NO_ASYNC = re.compile(r"\$_(FF|DFF_[NP]|DFFE_[NP]{2}|DLATCH_[NP]|SDFF_[NP]{2}[01]|SDFFC?E_[NP]{2}[01][NP])_")
ASYNC_RESET = re.compile(r"\$_(?:DFF_[NP]{2}([01])|DFFE_[NP]{2}([01])[NP]|DLATCH_[NP]{2}([01]))_")
ASYNC_LOAD = re.compile(r"\$_ALDFFE?_[NP]{2,3}_")
ASYNC_SET_RESET = re.compile(r"\$_(?:DFFSRE?_[NP]{3,4}|DLATCHSR_[NP]{3}|SR_[NP]{2})_")


def evaluate(kind, values, full):
    a, b, s = (values + [0, 0, 0])[:3]
    if kind == "$_BUF_":
        return a
    if kind == "$_NOT_":
        return full ^ a
    if kind in ("$_AND_", "$_NAND_"):
        out = a & b
    elif kind in ("$_OR_", "$_NOR_"):
        out = a | b
    elif kind in ("$_XOR_", "$_XNOR_"):
        out = a ^ b
    elif kind == "$_ANDNOT_":
        return a & (full ^ b)
    elif kind == "$_ORNOT_":
        return a | (full ^ b)
    else:
        out = (a & (full ^ s)) | (b & s)
    return full ^ out if kind in ("$_NAND_", "$_NOR_", "$_XNOR_", "$_NMUX_") else out


def reset_level(cell):
    """None for a register without an asynchronous control, else its level there ('?' if not fixed)."""
    kind = cell["type"]
    if NO_ASYNC.fullmatch(kind):
        return None
    found = ASYNC_RESET.fullmatch(kind)
    if found:
        return int(next(level for level in found.groups() if level))
    if ASYNC_LOAD.fullmatch(kind):
        load = cell["connections"]["AD"][0]
        return int(load) if load in ("0", "1") else "?"
    if ASYNC_SET_RESET.fullmatch(kind):
        return "?"
    raise Cannot(f"register type {kind} is not known")


class Netlist:
    def __init__(self, path, top):
        try:
            design = json.loads(read(path))
            self.modules = design["modules"]
            module = self.modules[top]
        except (ValueError, KeyError) as error:
            raise Cannot(f"{path} holds no module {top} in Yosys's JSON ({error})") from error
        self.cells = module["cells"]
        self.names = {}
        self.drivers = {}
        self.free = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.free[bit] = self.bit_name(name, index, len(port["bits"]), {})
        for name, net in module["netnames"].items():
            if net["hide_name"]:
                continue
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(self.bit_name(name, index, len(net["bits"]), net))
        for name, cell in self.cells.items():
            if "port_directions" not in cell:
                raise Cannot(f"cell {name} of type {cell['type']} has no pin directions")
            for port, direction in cell["port_directions"].items():
                if direction != "input":
                    for index, bit in enumerate(cell["connections"][port]):
                        self.drivers[bit] = (name, port, index)

    @staticmethod
    def bit_name(name, index, width, net):
        if width == 1:
            return name
        offset = net.get("offset", 0)
        return f"{name}[{offset + (width - 1 - index if net.get('upto') else index)}]"

    def label(self, bit):
        """A register's own name: a _q name in the deepest scope, rather than a port that it drives."""
        names = self.names.get(bit)
        if not names:
            return self.free.get(bit, f"net {bit}")
        return min(names, key=lambda name: (not re.sub(r"\[\d+\]$", "", name).endswith("_q"), -name.count("."), len(name), name))

    def is_box(self, cell):
        attributes = self.modules.get(cell["type"], {}).get("attributes", {})
        return attributes.get("blackbox", "0").strip("0") != ""

    def source(self, bit):
        """('constant', level), ('free', name), ('register', level) or ('gate', cell)."""
        if bit in ("0", "1"):
            return "constant", int(bit)
        if bit in self.free:
            return "free", self.free[bit]
        if bit not in self.drivers:
            raise Cannot(f"{self.label(bit) if isinstance(bit, int) else repr(bit)} has no driver")
        name, port, index = self.drivers[bit]
        cell = self.cells[name]
        if cell["type"] in GATE_INPUTS:
            return "gate", cell
        if port == "Q" and cell["type"].startswith("$_"):
            return "register", reset_level(cell)
        if self.is_box(cell):
            return "free", f"{cell['attributes'].get('hdlname', name).replace(' ', '.')}.{port}[{index}]"
        raise Cannot(f"cell {name} of type {cell['type']} can't be evaluated")

    def inputs(self, bit, cone=None, seen=None, path=()):
        """The cone's inputs, each as ('register', reset level or None) or ('free', None)."""
        cone = {} if cone is None else cone
        seen = set() if seen is None else seen
        if bit in path:
            raise Cannot(f"combinational loop through {self.label(bit)}")
        if bit in seen:
            return cone
        kind, detail = self.source(bit)
        if kind == "gate":
            for port in GATE_INPUTS[detail["type"]]:
                self.inputs(detail["connections"][port][0], cone, seen, path + (bit,))
        elif kind in ("register", "free"):
            cone[bit] = (kind, detail if kind == "register" else None)
        seen.add(bit)
        return cone

    def table(self, bit, patterns, full, memo):
        """The pin's truth table over the cone's inputs, one bit an assignment."""
        if bit in memo:
            return memo[bit]
        if bit in patterns:
            return patterns[bit]
        kind, detail = self.source(bit)
        if kind == "constant":
            value = full if detail else 0
        else:
            values = [self.table(detail["connections"][port][0], patterns, full, memo) for port in GATE_INPUTS[detail["type"]]]
            value = evaluate(detail["type"], values, full)
        memo[bit] = value
        return value


def pattern(position, count):
    """The truth table of input number position over 2**count assignments."""
    step = 1 << position
    block = ((1 << step) - 1) << step
    width = 2 * step
    while width < 1 << count:
        block |= block << width
        width *= 2
    return block


def ranges(labels):
    """u_x.q[3], u_x.q[2], u_x.q[1] as u_x.q[3:1]."""
    groups = {}
    for label in labels:
        found = re.fullmatch(r"(.*)\[(\d+)\]", label)
        base, index = (found.group(1), int(found.group(2))) if found else (label, None)
        groups.setdefault(base, set()).add(index)
    out = []
    for base in sorted(groups):
        indexes = sorted((i for i in groups[base] if i is not None), reverse=True)
        if None in groups[base]:
            out.append(base)
        while indexes:
            high = low = indexes.pop(0)
            while indexes and indexes[0] == low - 1:
                low = indexes.pop(0)
            out.append(f"{base}[{high}]" if high == low else f"{base}[{high}:{low}]")
    return ", ".join(out)


def check_unreset(netlist, cell, pins):
    cone = {}
    seen = set()
    for pin in pins:
        for bit in cell["connections"][pin]:
            netlist.inputs(bit, cone, seen)
    registers = [bit for bit, (kind, _) in cone.items() if kind == "register"]
    resets = [netlist.label(bit) for bit in registers if cone[bit][1] is not None]
    if resets:
        return False, f"asynchronously reset {ranges(resets)}"
    return True, f"{len(registers)} registers in the fan-in, none on an asynchronous reset"


def check_toward_off(netlist, cell, pins):
    faults = []
    reset_names = set()
    for pin, off in pins.items():
        for bit in cell["connections"][pin]:
            cone = netlist.inputs(bit)
            leaves = sorted(cone, key=netlist.label)
            resets = [leaf for leaf in leaves if cone[leaf][1] is not None]
            reset_names.update(netlist.label(leaf) for leaf in resets)
            if not resets:
                continue
            if len(leaves) > MOST_INPUTS:
                faults.append(f"{pin} has a fan-in of {len(leaves)} inputs, more than {MOST_INPUTS} to enumerate")
                continue
            full = (1 << (1 << len(leaves))) - 1
            patterns = {leaf: pattern(position, len(leaves)) for position, leaf in enumerate(leaves)}
            on = netlist.table(bit, patterns, full, {})
            if off:
                on ^= full
            for position, leaf in enumerate(leaves):
                level = cone[leaf][1]
                if level is None:
                    continue
                ones = patterns[leaf]
                zeros = full ^ ones
                at_zero = on & zeros
                at_one = (on & ones) >> (1 << position)
                if level == 0:
                    wrong = at_zero & (full ^ at_one)
                elif level == 1:
                    wrong = at_one & (full ^ at_zero)
                else:
                    wrong = at_zero ^ at_one
                wrong &= zeros
                if not wrong:
                    continue
                case = (wrong & -wrong).bit_length() - 1
                others = [f"{netlist.label(other)}={case >> index & 1}" for index, other in enumerate(leaves) if other != leaf]
                moved = f"to its reset level {level}" if level != "?" else "by its asynchronous set or load"
                faults.append(f"{netlist.label(leaf)} moved {moved} turns {pin} on" + (f" (with {' '.join(others)})" if others else ""))
    if faults:
        return False, "; ".join(faults)
    if not reset_names:
        return True, "no asynchronously reset register in the fan-in"
    return True, f"a reset of {ranges(reset_names)} moves {' and '.join(pins)} only toward off"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("json", help="the core, flattened and cut to the banks' fan-in by bank_reset_check.tcl")
    parser.add_argument("--top", default="aoi_core")
    parser.add_argument("--least", type=int, default=4, help="fewest calibration macros that must be found")
    args = parser.parse_args()

    results = []
    try:
        netlist = Netlist(args.json, args.top)
        banks = {cell["attributes"].get("hdlname", name).replace(" ", "."): cell
                 for name, cell in netlist.cells.items() if MARK in cell.get("attributes", {})}
        found = f"{len(banks)} macros marked {MARK}" + (f" ({', '.join(sorted(banks))})" if banks else "")
        results.append((len(banks) >= args.least, found + ("" if len(banks) >= args.least else f", fewer than {args.least}"), "banks"))
        for name in sorted(banks):
            cell = banks[name]
            pins = [pin for group in (*UNRESET_GROUPS.values(), *TOWARD_OFF_GROUPS.values()) for pin in group]
            missing = [pin for pin in pins if pin not in cell["connections"]]
            if missing:
                raise Cannot(f"{name} ({cell['type']}) has no pin {', '.join(missing)}")
            for group, group_pins in TOWARD_OFF_GROUPS.items():
                results.append((*check_toward_off(netlist, cell, group_pins), f"{name} {group}"))
            for group, group_pins in UNRESET_GROUPS.items():
                results.append((*check_unreset(netlist, cell, group_pins), f"{name} {group}"))
    except (Cannot, OSError) as error:
        print(f"FAIL bank reset: {error}")
        return 1

    for passed, words, item in results:
        print(f"{'PASS' if passed else 'FAIL'} {item}: {words}")
    failed = sum(not passed for passed, _, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
