#!/usr/bin/env python3
"""Copies of the checks' inputs with one planted fault, for the checks' own tests."""
import argparse
import re
import sys
from pathlib import Path


def instance_span(text, name):
    """The statement of the instance whose escaped name starts with name."""
    found = list(re.finditer(r"^ *\w+ +\\" + re.escape(name) + r"\S* +\(", text, re.M))
    if len(found) != 1:
        sys.exit(f"{len(found)} instances named {name}...")
    return found[0].start(), text.index(";", found[0].start())


def rewire(text, name, pin, value):
    start, end = instance_span(text, name)
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", text[start:end])
    if count != 1:
        sys.exit(f"instance {name} has no single pin {pin}")
    return text[:start] + statement + text[end:]


def cut_chain(args):
    chain = -1
    flops = []
    for line in Path(args.chains).read_text().splitlines():
        words = line.split()
        if words[:1] == ["chain"]:
            chain += 1
        elif chain == args.chain and len(words) == 1 and words[0] != "lockup":
            flops.append(words[0].replace("\\", ""))
    if len(flops) < args.flop:
        sys.exit(f"chain {args.chain} has {len(flops)} flops")
    name = flops[args.flop - 1]
    text = rewire(Path(args.netlist).read_text(), name, "SCD", "1'b0")
    Path(args.out).write_text(text)
    print(f"chain {args.chain} cut at flop {args.flop}, {name}")


def free_reset(args):
    text = rewire(Path(args.netlist).read_text(), args.instance, "RESET_B", "1'b1")
    Path(args.out).write_text(text)
    print(f"reset of {args.instance} tied off")


def swap_pads(args):
    text = Path(args.interface).read_text()
    first, second = args.ports
    marker = "\0"
    swapped = text.replace(f"- {first}\n", marker).replace(f"- {second}\n", f"- {first}\n").replace(marker, f"- {second}\n")
    if swapped == text:
        sys.exit(f"neither {first} nor {second} stands in the pad list")
    Path(args.out).write_text(swapped)
    print(f"pads of {first} and {second} swapped")


def tighten_clock(args):
    text = Path(args.sdc).read_text()
    pattern = rf"(create_clock -name {re.escape(args.clock)} -period )[\d.]+"
    text, count = re.subn(pattern, rf"\g<1>{args.period}", text)
    if count != 1:
        sys.exit(f"no single create_clock for {args.clock}")
    Path(args.out).write_text(text)
    print(f"{args.clock} at {args.period} ns")


def top_metal(args):
    """A grid via array again, 0.5 um off its place, and two 15 um TopMetal2 lines 2 um apart over 200 um
    in the notch, which is empty on every layer."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    vias = [inst for inst in top.each_inst() if inst.cell.name.startswith(args.via_prefix)]
    if not vias:
        sys.exit(f"no instance of a {args.via_prefix}* cell in {args.top}")
    shifted = db.DCplxTrans(0.5, 0.5) * vias[0].dcplx_trans
    top.insert(db.DCellInstArray(vias[0].cell_index, shifted))
    x0, y0 = args.at
    metal = layout.layer(134, 0)
    top.shapes(metal).insert(db.DBox(x0, y0, x0 + 200.0, y0 + 15.0))
    top.shapes(metal).insert(db.DBox(x0, y0 + 17.0, x0 + 200.0, y0 + 32.0))
    layout.write(args.out)
    print(f"{vias[0].cell.name} again at {shifted.disp}; two TopMetal2 lines 2 um apart from ({x0}, {y0})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    cut = commands.add_parser("cut-chain", help="tie one flop's scan input low")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--chains", required=True)
    cut.add_argument("--chain", type=int, required=True)
    cut.add_argument("--flop", type=int, required=True)
    cut.add_argument("--out", required=True)
    reset = commands.add_parser("free-reset", help="tie one register's reset off")
    reset.add_argument("--netlist", required=True)
    reset.add_argument("--instance", required=True)
    reset.add_argument("--out", required=True)
    pads = commands.add_parser("swap-pads", help="swap two ports in the pad list")
    pads.add_argument("--interface", required=True)
    pads.add_argument("--ports", nargs=2, required=True)
    pads.add_argument("--out", required=True)
    clock = commands.add_parser("tighten-clock", help="shorten one clock's period")
    clock.add_argument("--sdc", required=True)
    clock.add_argument("--clock", required=True)
    clock.add_argument("--period", required=True)
    clock.add_argument("--out", required=True)
    metal = commands.add_parser("top-metal", help="plant TopVia2 and TopMetal2 spacing faults in a GDS")
    metal.add_argument("--gds", required=True)
    metal.add_argument("--top", required=True)
    metal.add_argument("--via-prefix", default="VIA_via6_7_")
    metal.add_argument("--at", nargs=2, type=float, required=True, help="the lines' lower left corner, um")
    metal.add_argument("--out", required=True)
    args = parser.parse_args()
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    {"cut-chain": cut_chain, "free-reset": free_reset, "swap-pads": swap_pads,
     "tighten-clock": tighten_clock, "top-metal": top_metal}[args.command](args)


if __name__ == "__main__":
    main()
