# Svendborg-AOI

Svendborg-AOI is a 3D copper-profile design-rule checker for laser-triangulation PCB inspection heads. It takes height profiles of up to 2,048 columns a line from the sensor, calibrates and segments them, finds each conductor's edges to 1/16 column, links the conductors of successive lines into tracks, and reports width, height and gap violations and track events to the host as 32-bit records. The chip is built in IHP SG13G2 at 115 MHz, with nine SRAM macros, one hardened partition (`aoi_tracker`: run builder, tracker and their four memories) and an 80-pad ring for an 80-pin QFP. The northeast ninth of the core is kept empty for the next revision's laser driver and photodiode bias.

![Chip top after routing](doc/images/svendborg_aoi.png)

## Status

Figures from the runs named in the table. The design is **not signed off**: see Open items.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at the slow corner | 8.695 ns | see runs/ | |
| Hold at the fast corner | 0 ns | | |
| Tracker cycles for a 512-run line (`bench_line_cycles`) | 1,024 | 856 | bench, workload |
| Run latency, word to run list | 20 cycles | 14 (constant) | edge and run builder assertions |
| Utilization over the L-shaped core | 52% | 52.1% | floorplan check |
| Clock insertion, `clk_core` / `clk_prof` | 3.5 ns | | |
| Static IR drop, top / partition, func and shift | 2% / 1% | | |
| Standard cells, estimate | about 31,000 | 37,220 before scan | first synthesis |
| Mutants caught | 85% | 83 to 87% | |
| Coverage, lines / branches | 90% | 99.5% / 98.2% | |

## Open items

Each stands in `signoff/pending` with its figure.

## Building and testing

The project needs the machine's `signoff` command (the sign-off; only its SIGNOFF PASS signs the design off), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Yosys, KLayout and the team's synthesis, place-and-route, simulation and equivalence tools, which `tools/README.rst` lists with the step that each one runs.

- `make ci` is the test command. It runs the sign-off's design, bench and mutant checks, takes the partition through global placement with its checks and its equivalence proof, runs the sign-off's early checks at both levels, and holds both placed layouts to the floorplan and scan targets. `.ci/run` calls it.
- `make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command at each level, the partition first, and the project's own checks (`scripts/checks.mk`).
- `make bench` runs the testbench in Verilator, and `python3 tests/cases/gen_cases.py` regenerates its cases from the reference model.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, wrappers for SRAMs, clock cells and synchronizers in `rtl/lib/` |
| `tb/`, `model/`, `tests/cases/` | testbench, reference model, generated test cases |
| `constraints/` | SDC per level and mode |
| `flow/` | floorplan, pads, macro placement, power grid, scan, clock and repair scripts per level |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `scripts/` | the project's own checks |
| `doc/` | plan, interface manual, design review, integration notes, timing sheet |
| `runs/` | run table and records |
