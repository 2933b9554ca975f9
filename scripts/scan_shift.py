#!/usr/bin/env python3
"""Scan shift through every chain of a final netlist, from the chain list."""
import argparse
import json
import random
import re
import sys
from pathlib import Path

from check_inputs import Cannot, read

PERIOD_NS = 20.0
WINDOW = 256
UNKNOWN = set("xXzZ")


# chain list: "chain IN OUT", then a flop a line, "lockup" for a latch and
# "INSTANCE IN_PIN OUT_PIN" for a partition's segment

def chains_of(path):
    chains = []
    for line in read(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            chains.append({"in": words[1], "out": words[2], "flops": 0, "lockups": 0, "segments": []})
        elif not chains:
            raise Cannot(f"{path}: a flop before the first chain line")
        elif words[0] == "lockup":
            chains[-1]["lockups"] += 1
        elif len(words) == 3:
            chains[-1]["segments"].append(words)
        elif len(words) == 1:
            chains[-1]["flops"] += 1
        else:
            raise Cannot(f"{path}: unread line '{line}'")
    if not chains:
        raise Cannot(f"{path} lists no chain")
    return chains


def chain_lengths(path, segment_lists):
    lengths = []
    latches = []
    for chain in chains_of(path):
        length = chain["flops"]
        latches.append(chain["lockups"])
        for instance, in_pin, _ in chain["segments"]:
            if instance not in segment_lists:
                raise Cannot(f"{path}: no chain list given for segment {instance}")
            inner = [c for c in chains_of(segment_lists[instance]) if c["in"] == in_pin]
            if len(inner) != 1:
                raise Cannot(f"{segment_lists[instance]}: no single chain starts at {in_pin}")
            length += inner[0]["flops"]
            latches[-1] += inner[0]["lockups"]
        lengths.append(length)
    return lengths, latches


def ports_of(netlist, top):
    text = read(netlist)
    body = re.search(rf"^module {re.escape(top)}\b.*?;(.*?)^endmodule", text, re.S | re.M)
    if not body:
        raise Cannot(f"{netlist} has no module {top}")
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", body[1], re.M):
        ports.append((direction, width, name))
    if not ports:
        raise Cannot(f"{netlist}: no ports in {top}")
    return ports


# testbench

def write_bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    segments = dict(item.split("=", 1) for item in args.segment)
    lengths, latches = chain_lengths(args.chains, segments)
    if len(lengths) != len(args.scan_in) or len(lengths) != len(args.scan_out):
        raise Cannot(f"{len(lengths)} chains in {args.chains}, but {len(args.scan_in)} scan inputs "
                     f"and {len(args.scan_out)} scan outputs")
    cycles = max(lengths) + WINDOW
    ports = ports_of(args.netlist[0], args.top)
    held = dict(item.split("=", 1) for item in args.hold)

    draw = random.Random(args.seed)
    pattern = ["".join(draw.choice("01") for _ in lengths) for _ in range(cycles)]
    (out / "pattern.mem").write_text("\n".join(pattern) + "\n")

    lines = ["`timescale 1ns/10ps", "module tb_scan;"]
    # held inputs start at their value, since a reset pulse at time 0 would
    # clear the chains and hide how long they are
    for direction, width, name in ports:
        declared = f"{width} {name}" if width else name
        if direction == "output":
            lines.append(f"  wire {declared};")
        else:
            lines.append(f"  reg {declared} = {held.get(name, '0')};")
    lines.append(f"  reg [{len(lengths) - 1}:0] pattern [0:{cycles - 1}];")
    lines.append("  integer cycle;")
    lines.append("")
    connections = ", ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {args.top} dut ({connections});")
    lines.append("")
    # every bit drawn for the chains is held a whole cycle, and outputs are
    # read in the low phase, after any lockup latch at a chain's end is open
    scan_in = ", ".join(reversed(args.scan_in))
    scan_out = ", ".join(reversed(args.scan_out))
    half = PERIOD_NS / 2
    lines += [
        "  initial begin",
        f"    $readmemb(\"{out / 'pattern.mem'}\", pattern);",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {{{scan_in}}} = pattern[cycle];",
        f"      #{half / 2} {args.clock} = 1'b1;",
        f"      #{half} {args.clock} = 1'b0;",
        f"      #{half / 2} $display(\"shift %0d %b\", cycle, {{{scan_out}}});",
        f"      if (cycle == {max(lengths) - 1}) begin",
        f"        $dumpfile(\"{args.vcd}\");",
        "        $dumpvars(2, dut);",
        "      end",
        "    end",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    (out / "tb_scan.sv").write_text("\n".join(lines) + "\n")
    (out / "files.f").write_text("\n".join([*args.netlist, *args.models, str(out / "tb_scan.sv")]) + "\n")
    (out / "chains.json").write_text(json.dumps({"lengths": lengths, "latches": latches, "scan_in": args.scan_in,
                                                 "scan_out": args.scan_out, "cycles": cycles}, indent=1) + "\n")
    print(f"bench: {len(lengths)} chains of {', '.join(map(str, lengths))} flops, {cycles} clocks, "
          f"activity over the last {WINDOW}")


# check

def check(args):
    out = Path(args.out)
    info = json.loads(read(out / "chains.json"))
    pattern = read(out / "pattern.mem").split()
    seen = {}
    done = False
    for line in read(args.log).splitlines():
        words = line.split()
        if words[:1] == ["shift"] and len(words) == 3 and words[1].isdigit():
            seen[int(words[1])] = words[2]
        elif line.strip() == "shift done":
            done = True
    if not done or len(seen) != info["cycles"] or len(pattern) != info["cycles"]:
        raise Cannot(f"{args.log}: {len(seen)} of {info['cycles']} clocks reported, closing line "
                     f"{'seen' if done else 'missing'}")

    count = len(info["lengths"])
    failures = 0
    for index, length in enumerate(info["lengths"]):
        bit = count - 1 - index
        drawn = [pattern[cycle][bit] for cycle in range(info["cycles"])]
        read_out = [seen[cycle][bit] for cycle in range(info["cycles"])]
        first = next((cycle for cycle, value in enumerate(read_out) if value not in UNKNOWN), None)
        compared = range(length - 1, info["cycles"])
        wrong = [cycle for cycle in compared if read_out[cycle] != drawn[cycle - length + 1]]
        name = f"chain {index} ({info['scan_in'][index]} to {info['scan_out'][index]})"
        if first is None or first < length - 1 or wrong:
            failures += 1
            where = f"first miss after clock {wrong[0] + 1}" if wrong else "no miss"
            known = "never known" if first is None else f"known from clock {first + 1}"
            print(f"FAIL {name}: {length} flops, output {known}, {len(wrong)} of {len(compared)} bits wrong, {where}")
        else:
            print(f"PASS {name}: {length} flops and {info['latches'][index]} lockup latches, "
                  f"each bit out after {length} clocks, {len(compared)} bits in order")
    print(f"{count - failures} passed, {failures} failed")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write the testbench and its file list")
    bench.add_argument("--top", required=True)
    bench.add_argument("--netlist", nargs="+", required=True, help="the level's netlist first")
    bench.add_argument("--models", nargs="*", default=[])
    bench.add_argument("--chains", required=True)
    bench.add_argument("--segment", nargs="*", default=[], help="INSTANCE=CHAIN_LIST of a partition")
    bench.add_argument("--scan-in", nargs="+", required=True)
    bench.add_argument("--scan-out", nargs="+", required=True)
    bench.add_argument("--hold", nargs="*", default=[], help="PORT=VALUE held through the shift")
    bench.add_argument("--clock", default="clk_core")
    bench.add_argument("--vcd", required=True)
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("--out", required=True)
    judge = commands.add_parser("check", help="compare the simulator's log with the pattern")
    judge.add_argument("--out", required=True)
    judge.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        if args.command == "bench":
            write_bench(args)
            return 0
        return check(args)
    except (Cannot, OSError, ValueError, KeyError) as error:
        print(f"FAIL scan shift: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
