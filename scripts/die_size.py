#!/usr/bin/env python3
import argparse
import math
import re
import sys
import tomllib
from pathlib import Path

UTILIZATION = 0.52
SITE_X = 0.48
ROW_Y = 3.78

# pad ring, from the die edge inwards
SEAL_OFFSET = 70.0
BOND_PAD = 70.0
PAD_DEPTH = 180.0
PAD_WIDTH = 80.0
PADS_PER_SIDE = 20
# core ring, its straps to the pads and the gap to the pad cells
RING_BAND = 40.0

# flops become their scan twins after the floorplan, so they count at the twin's size
SCAN_TWINS = {
    'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1',
    'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2',
    'sg13g2_dfrbp_1': 'sg13g2_sdfrbp_1',
    'sg13g2_dfrbp_2': 'sg13g2_sdfrbp_2',
}
NOT_CELLS = re.compile(r'sg13g2_(IOPad|Corner|Filler|fill_|decap_)|bondpad')


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == 'MACRO':
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == 'SIZE':
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def netlist_masters(path):
    counts = {}
    pattern = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ('module', 'input', 'output', 'inout', 'wire', 'assign'):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def def_masters(path):
    counts = {}
    text = Path(path).read_text()
    components = text[text.index('\nCOMPONENTS'):text.index('END COMPONENTS')]
    for match in re.finditer(r'^\s*-\s+\S+\s+(\S+)', components, re.M):
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def split_area(counts, sizes, partition, twins):
    cells = srams = 0.0
    count = 0
    missing = set()
    for master, n in counts.items():
        if master == partition or NOT_CELLS.match(master):
            continue
        if twins:
            master = SCAN_TWINS.get(master, master)
        if master not in sizes:
            missing.add(master)
            continue
        if master.startswith('RM_IHPSG13_'):
            srams += n * sizes[master]
        else:
            cells += n * sizes[master]
            count += n
    if missing:
        sys.exit(f'die_size: no LEF size for {sorted(missing)}')
    return cells, count, srams


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description='core side and die of the chip top from its synthesized area')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--partition', default='aoi_tracker')
    parser.add_argument('--partition-def', help="the partition's placed DEF")
    parser.add_argument('--partition-netlist', help="the partition's netlist, while it has no placed DEF")
    parser.add_argument('--partition-limits', help='planned cell count, while the partition has neither')
    parser.add_argument('--sram-total', type=float, default=1.071e6, help="all SRAMs of the plan, um2")
    parser.add_argument('--core-height', type=float,
                        help='the core height of a kept outline, um, on the grid of three rows; without it the outline follows the area')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    top_cells, top_count, top_srams = split_area(netlist_masters(args.netlist), sizes, args.partition, True)

    if args.partition_def and Path(args.partition_def).exists():
        part_cells, part_count, part_srams = split_area(def_masters(args.partition_def), sizes, args.partition, False)
        source = 'placed'
    elif args.partition_netlist and Path(args.partition_netlist).exists():
        part_cells, part_count, part_srams = split_area(netlist_masters(args.partition_netlist), sizes, args.partition, True)
        source = 'synthesized'
    else:
        # its planned cell count at the top's mean cell size, and the plan's SRAMs less the top's
        part_count = tomllib.loads(Path(args.partition_limits).read_text())['cells']
        part_cells = part_count * top_cells / top_count
        part_srams = args.sram_total - top_srams
        source = 'estimate'

    total = top_cells + top_srams + part_cells + part_srams
    side = math.sqrt(total / (UTILIZATION * 8.0 / 9.0))
    # rows in thirds of the height and sites in thirds of the width, so that the notch lies on both grids,
    # with the width within a site step of the height
    if args.core_height:
        core_h = args.core_height
        if abs(core_h / (3 * ROW_Y) - round(core_h / (3 * ROW_Y))) > 1e-6:
            sys.exit(f'die_size: a core height of {core_h} um is not a multiple of three rows')
    else:
        core_h = snap_up(side, 3 * ROW_Y)
    core_w = snap_up(core_h, 3 * SITE_X)

    margin = SEAL_OFFSET + BOND_PAD + PAD_DEPTH + RING_BAND
    pad_limited = PADS_PER_SIDE * PAD_WIDTH + 2 * (SEAL_OFFSET + BOND_PAD + PAD_DEPTH)
    die = snap_up(max(max(core_w, core_h) + 2 * margin, pad_limited), 1.0)
    core_x = snap_up((die - core_w) / 2, SITE_X)
    core_y = snap_up((die - core_h) / 2, ROW_Y)
    notch_x = core_x + 2 * core_w / 3
    notch_y = core_y + 2 * core_h / 3
    l_area = core_w * core_h * 8 / 9

    lines = [
        f'# top cells {top_count} ({top_cells:.0f} um2 with scan flops), top SRAMs {top_srams:.0f} um2',
        f'# partition cells {part_count} ({part_cells:.0f} um2, {source}), partition SRAMs {part_srams:.0f} um2',
        f'# S {side:.1f} um, pad-limited die {pad_limited:.0f} um'
        + (f', core height kept at {core_h:.2f} um' if args.core_height else ''),
        f'export DIE_AREA = 0 0 {die:.2f} {die:.2f}',
        f'export CORE_AREA = {core_x:.2f} {core_y:.2f} {core_x + core_w:.2f} {core_y + core_h:.2f}',
        f'export NOTCH_AREA = {notch_x:.2f} {notch_y:.2f} {core_x + core_w:.2f} {core_y + core_h:.2f}',
        f'export CORE_SIDE = {side:.1f}',
        f'export L_UTILIZATION = {100 * total / l_area:.1f}',
    ]
    Path(args.out).write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
