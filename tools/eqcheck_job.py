"""Write an eqcheck job that proves a netlist against the reference of the RTL."""
import argparse


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constants", default="")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    def quoted(items):
        return "[%s]" % ", ".join("'%s'" % item for item in items)

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: %s" % quoted(args.lib),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock_gates: as_enables",
        "clock: %s" % quoted(args.clock),
        "hints: %s" % quoted(args.hints),
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    constants = args.constants.strip().strip("{}").strip()
    if constants:
        lines.append("constants: {%s}" % constants)
    # glitches and crossings between clocks are left to other checks
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
