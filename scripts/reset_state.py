#!/usr/bin/env python3
"""Four-state run of the final chip netlist: no control output unknown once reset has acted."""
import argparse
import json
import sys
from pathlib import Path

from check_inputs import Cannot, read

CORE_NS = 8.695
PROFILE_NS = 10.0
RESET_CYCLES = 10
RUN_CYCLES = 400
UNKNOWN = set("xXzZ")

# one register read of LINE_LENGTH: a configuration header with opcode 1
READ_HEADER = 0b01_01_00000000


# testbench

def write_bench(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for netlist in args.netlist:
        read(netlist)
    reset_ns = RESET_CYCLES * PROFILE_NS + 1.3
    text = f"""`timescale 1ns/1ps
module tb_reset;
  reg clk_core = 1'b0;
  reg clk_prof = 1'b0;
  reg rst_n = 1'b0;
  reg host_ready = 1'b1;
  reg test_mode = 1'b0;
  reg scan_en = 1'b0;
  reg prof_sol = 1'b0;
  reg prof_valid = 1'b0;
  reg [11:0] prof_a = 12'd0;
  reg [11:0] prof_b = 12'd0;
  wire clk_out;
  wire out_valid;
  wire [15:0] out_data;
  wire [3:0] status;
  integer cycle;

  svendborg_aoi dut (.clk_core(clk_core), .clk_prof(clk_prof), .rst_n(rst_n), .host_ready(host_ready),
    .test_mode(test_mode), .scan_en(scan_en), .prof_sol(prof_sol), .prof_valid(prof_valid),
    .prof_a(prof_a), .prof_b(prof_b), .clk_out(clk_out), .out_valid(out_valid), .out_data(out_data),
    .status(status));

  always #{CORE_NS / 2} clk_core = ~clk_core;
  always #{PROFILE_NS / 2} clk_prof = ~clk_prof;

  // the reset has acted once two core edges have passed with rst_n low
  initial begin
    @(posedge clk_core);
    @(posedge clk_core);
    $display("reset acted at %0t", $time);
    #{reset_ns} rst_n = 1'b1;
    $display("reset released at %0t", $time);
    repeat (20) @(posedge clk_prof);
    #3 prof_valid = 1'b1;
    prof_sol = 1'b1;
    prof_a = 12'd{READ_HEADER};
    @(posedge clk_prof);
    #3 prof_valid = 1'b0;
    prof_sol = 1'b0;
    prof_a = 12'd0;
  end

  // outputs are read in the middle of every core cycle
  initial begin
    @(posedge clk_core);
    @(posedge clk_core);
    for (cycle = 0; cycle < {RUN_CYCLES}; cycle = cycle + 1) begin
      @(negedge clk_core);
      $display("state %0d %b %b %b %b", cycle, out_valid, clk_out, status, out_data);
    end
    $display("reset run done");
    $finish;
  end
endmodule
"""
    (out / "tb_reset.sv").write_text(text)
    (out / "files.f").write_text("\n".join([*args.netlist, *args.models, str(out / "tb_reset.sv")]) + "\n")
    print(f"bench: rst_n low {reset_ns + 2 * CORE_NS:.1f} ns, one register read, {RUN_CYCLES} core cycles read")


# check

def check(args):
    rows = []
    done = False
    for line in read(args.log).splitlines():
        words = line.split()
        if words[:1] == ["state"] and len(words) == 6:
            rows.append(words[1:])
        elif line.strip() == "reset run done":
            done = True
    if not done or len(rows) != RUN_CYCLES:
        raise Cannot(f"{args.log}: {len(rows)} of {RUN_CYCLES} cycles reported, closing line "
                     f"{'seen' if done else 'missing'}")

    misses = {}
    beats = []
    for cycle, out_valid, clk_out, status, out_data in rows:
        for name, value in (("out_valid", out_valid), ("clk_out", clk_out), ("status", status)):
            if UNKNOWN & set(value):
                misses.setdefault(name, []).append(int(cycle))
        if out_valid == "1":
            if UNKNOWN & set(out_data):
                misses.setdefault("out_data", []).append(int(cycle))
            else:
                beats.append(f"{int(out_data, 2):04x}")

    failures = 0
    for name in ("out_valid", "clk_out", "status", "out_data"):
        if name in misses:
            failures += 1
            print(f"FAIL {name}: unknown in {len(misses[name])} of {RUN_CYCLES} cycles, first in cycle {misses[name][0]}")
        else:
            print(f"PASS {name}: known in every cycle{' with out_valid high' if name == 'out_data' else ''}")
    if len(beats) < 2:
        failures += 1
        print(f"FAIL record: out_valid high in {len(beats)} core cycles, so the register read gave no record")
    else:
        print(f"PASS record: out_valid high in {len(beats)} core cycles after the register read ({' '.join(beats)})")
    print(f"{5 - failures} passed, {failures} failed")
    Path(args.log).with_suffix(".json").write_text(json.dumps({"beats": beats, "misses": misses}) + "\n")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench", help="write the testbench and its file list")
    bench.add_argument("--netlist", nargs="+", required=True)
    bench.add_argument("--models", nargs="*", default=[])
    bench.add_argument("--out", required=True)
    judge = commands.add_parser("check", help="read the simulator's log")
    judge.add_argument("--log", required=True)
    args = parser.parse_args()
    try:
        if args.command == "bench":
            write_bench(args)
            return 0
        return check(args)
    except (Cannot, OSError, ValueError) as error:
        print(f"FAIL reset run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
