#!/usr/bin/env python3
"""Standard-cell area of one level by class and by stage.

Reads the synthesized netlist, the instance lists that stage_cells.tcl writes
from the flow's databases, and the LEF sizes. A cell is classed by where it
came from: the synthesized registers, clock gates and logic (the logic by the
unit whose registers it feeds), or the stage and the repair that added it
(the repairs name their cells: hold, clkbuf, rebuffer and so on). Cells that
a stage resized count at their size in that stage, and the growth of the
synthesized cells by resizing has a row of its own. SRAMs, blocks, pads, fill,
decap and the pad ring's cells are left out; antenna diodes have a row.
"""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

OUT_OF_AREA = re.compile(r'RM_IHPSG13_|sg13g2_(IOPad|Corner|Filler|fill_|decap_)|bondpad|^aoi_tracker$')
FLOP = re.compile(r'sg13g2_s?df')
SCAN_FLOP = re.compile(r'sg13g2_sdf')
LATCH = re.compile(r'sg13g2_dl[lh]')
CLOCK_GATE = re.compile(r'sg13g2_s?lgcp')
TIE = re.compile(r'sg13g2_tie(hi|lo)')
DIODE = re.compile(r'sg13g2_antenna')
BUF_INV = re.compile(r'sg13g2_(buf|inv|clkbuf|clkinv|dlygate)')
UNIT = re.compile(r'^\\?(?:u_core\.)?(u_[A-Za-z0-9_]+)[.\[]')

# the names that the repairs give their cells, by prefix
REPAIR_NAMES = [
    ('hold', 'hold repair'),
    ('clkbuf', 'clock tree'), ('clkload', 'clock tree'), ('clkinv', 'clock tree'), ('delaybuf', 'clock tree'),
    ('spare_', 'spares'),
    ('scan_mux', 'scan multiplexers'), ('scan_lockup', 'latches (scan lockup)'),
    ('antenna', 'antenna diodes'), ('ANTENNA', 'antenna diodes'),
    ('rebuffer', 'timing repair'), ('split', 'timing repair'), ('remap', 'timing repair'),
    ('clone', 'timing repair'), ('gate_clone', 'timing repair'),
    ('fanout', 'design repair'), ('load_slew', 'design repair'), ('max_cap', 'design repair'),
    ('max_length', 'design repair'), ('wire', 'design repair'), ('input', 'design repair'),
    ('output', 'design repair'),
]


def lef_masters(paths):
    sizes, outputs = {}, defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text(errors='replace').splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO' and len(words) > 1:
                macro, pin = words[1], None
            elif macro and words[0] == 'SIZE' and len(words) >= 4:
                sizes[macro] = float(words[1]) * float(words[3])
            elif macro and words[0] == 'PIN' and len(words) > 1:
                pin = words[1]
            elif macro and pin and words[0] == 'DIRECTION' and words[1].startswith('OUTPUT'):
                outputs[macro].add(pin)
    return sizes, outputs


def read_netlist(path):
    """instances of the top module: name -> (master, {pin: net})"""
    text = Path(path).read_text()
    instances = {}
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);', re.M | re.S)
    for match in pattern.finditer(text):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)', body):
            pins[pin] = net.strip()
        instances[name.lstrip('\\')] = (master, pins)
    if not instances:
        raise SystemExit(f'area_table: no instances in {path}')
    return instances


def unit_of(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


def attribute_units(instances, outputs):
    """the unit of each synthesized cell: named cells by their name, the logic
    by the nearest registers or macros that it feeds"""
    driver = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in outputs.get(master, ()):
                driver[net] = name
    units = {}
    frontier = []
    for name, (master, pins) in instances.items():
        unit = unit_of(name)
        if unit and (FLOP.match(master) or LATCH.match(master) or CLOCK_GATE.match(master)
                     or OUT_OF_AREA.search(master) or not name.startswith('_')):
            units[name] = unit
            frontier.append(name)
    # breadth first from the named cells back through the logic that feeds them
    while frontier:
        following = []
        for name in frontier:
            master, pins = instances[name]
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    continue
                source = driver.get(net)
                if source and source not in units:
                    units[source] = units[name]
                    following.append(source)
        frontier = following
    return units


def read_stage(path):
    cells = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise SystemExit(f'area_table: unparsed line in {path}: {line!r}')
        cells[words[0].replace("\\[", "[").replace("\\]", "]").lstrip("\\")] = words[1]
    if not cells:
        raise SystemExit(f'area_table: {path} is empty')
    return cells


def repair_class(name):
    for prefix, kind in REPAIR_NAMES:
        if name.startswith(prefix):
            return kind
    return None


def classify(name, master, synth, units, stage_added):
    """the class of one cell in a stage"""
    if OUT_OF_AREA.search(master):
        return None
    if DIODE.match(master):
        return 'antenna diodes'
    kind = repair_class(name)
    if kind in ('spares', 'scan multiplexers', 'latches (scan lockup)', 'clock tree', 'antenna diodes'):
        return kind
    if name in synth:
        if FLOP.match(master):
            return 'scan flip-flops' if SCAN_FLOP.match(master) else 'flip-flops'
        if CLOCK_GATE.match(master):
            return 'clock gates'
        if LATCH.match(master):
            return 'latches'
        if TIE.match(master):
            return 'tie cells'
        return f'logic, {units.get(name, "unattributed")}'
    if TIE.match(master):
        return 'tie cells'
    added = stage_added.get(name, 'unknown stage')
    return f'{kind or "other cells"}, {added}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--level', required=True)
    parser.add_argument('--synth', required=True, help='the synthesized netlist')
    parser.add_argument('--stage', action='append', required=True, help='NAME=cells file, in flow order')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--csv', required=True)
    parser.add_argument('--rst', required=True)
    parser.add_argument('--commit', default='')
    args = parser.parse_args()

    sizes, outputs = lef_masters(args.lef)
    instances = read_netlist(args.synth)
    synth_cells = {name: master for name, (master, _) in instances.items()}
    units = attribute_units(instances, outputs)

    stages = [('synthesis', synth_cells)]
    for item in args.stage:
        label, _, path = item.partition('=')
        stages.append((label, read_stage(path)))

    # the stage that first holds each cell
    stage_added = {}
    for label, cells in stages:
        for name in cells:
            stage_added.setdefault(name, label)

    missing = set()
    table = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    growth = defaultdict(float)
    totals = {}
    for label, cells in stages:
        total = 0.0
        for name, master in cells.items():
            kind = classify(name, master, synth_cells, units, stage_added)
            if kind is None:
                continue
            if master not in sizes:
                missing.add(master)
                continue
            area = sizes[master]
            table[kind][label][0] += 1
            table[kind][label][1] += area
            total += area
            if name in synth_cells and synth_cells[name] != master and synth_cells[name] in sizes \
                    and not FLOP.match(master):
                growth[label] += area - sizes[synth_cells[name]]
        totals[label] = total
    if missing:
        raise SystemExit(f'area_table: no LEF size for {sorted(missing)}')

    labels = [label for label, _ in stages]
    order = sorted(table, key=lambda k: (not k.startswith(('scan flip', 'flip', 'clock gates', 'latches')),
                                         not k.startswith('logic'), k))
    with open(args.csv, 'w') as out:
        out.write('level,class,' + ','.join(f'{label} cells,{label} um2' for label in labels) + '\n')
        for kind in order:
            out.write(f'{args.level},"{kind}",' + ','.join(
                f'{table[kind][label][0]},{table[kind][label][1]:.1f}' for label in labels) + '\n')
        out.write(f'{args.level},"resizing of synthesized logic",' + ','.join(
            f',{growth[label]:.1f}' for label in labels) + '\n')
        out.write(f'{args.level},total,' + ','.join(f',{totals[label]:.1f}' for label in labels) + '\n')

    lines = [f'.. generated by scripts/area_table.py{" at " + args.commit if args.commit else ""}; do not edit', '',
             '.. list-table:: Standard-cell area of ' + args.level + ' by class and stage, um2 (cells)',
             '   :header-rows: 1', '',
             '   * - Class', *[f'     - {label}' for label in labels]]
    for kind in order:
        lines.append(f'   * - {kind}')
        for label in labels:
            count, area = table[kind][label]
            lines.append(f'     - {area:,.0f} ({count:,})' if count else '     -')
    lines.append('   * - of which growth of synthesized logic by resizing')
    lines.extend(f'     - {growth[label]:+,.0f}' for label in labels)
    lines.append('   * - total')
    lines.extend(f'     - {totals[label]:,.0f}' for label in labels)
    Path(args.rst).write_text('\n'.join(lines) + '\n')
    for kind in order:
        print(f'{kind:45s}' + ''.join(f'{table[kind][label][1]:11.0f}' for label in labels))
    print(f'{"resizing":45s}' + ''.join(f'{growth[label]:11.0f}' for label in labels))
    print(f'{"total":45s}' + ''.join(f'{totals[label]:11.0f}' for label in labels))


if __name__ == '__main__':
    main()
