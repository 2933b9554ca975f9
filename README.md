# Svendborg-AOI

Svendborg-AOI is a 3D copper-profile design-rule checker for laser-triangulation PCB inspection heads. It takes height profiles of up to 2,048 columns a line from the sensor, calibrates and segments them, finds each conductor's edges to 1/16 column, links the conductors of successive lines into tracks, and reports width, height and gap violations and track events to the host as 32-bit records. The chip is built in IHP SG13G2 at 115 MHz, with nine SRAM macros, one hardened partition (`aoi_tracker`: run builder, tracker and their four memories) and an 80-pad ring for an 80-pin QFP. The northeast ninth of the core is kept empty for the next revision's laser driver and photodiode bias.

![Chip top after routing](doc/images/svendborg_aoi.png)

## Status

The partition is signed off (SIGNOFF PASS). The chip top is **not signed off**: its whole sign-off run gave SIGNOFF FAIL with 28 groups passed, DRC failed on two pad-via rules and the mutants open, both now listed in `signoff/pending` (`runs/svendborg_aoi_signoff.rst`). RTL is frozen at commit `d7874d7` (the tracker window of three); later commits change only tests, constraints, flow scripts and documents.

The figures below come from the final layouts built from the frozen RTL (partition at commit `7a45e3b`, top at `a4ffe4f`, after `f2f8625` ended the signal ports on the bond pads' Metal5) and from these runs: the partition's whole sign-off run (`runs/aoi_tracker_signoff.rst`), the top's whole sign-off run (`runs/svendborg_aoi_signoff.rst`), the project's own checks on those layouts (`make own-checks`, `runs/final_checks.rst`) and the testbench (`runs/tracker_window.rst`).

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock, setup at the slow corner, flat across both levels | 8.695 ns, 0.26 ns uncertainty, 5% OCV | +0.462 ns | own flat timing |
| Hold at the fast corner, flat | 0.05 ns uncertainty | +0.053 ns | own flat timing |
| Scan shift at 50 MHz, setup / hold | 20.0 ns | +3.403 / +0.090 ns | own flat timing |
| Partition alone, setup / hold | | +0.462 / +0.075 ns | partition sign-off |
| Profile inputs, setup / hold at the pin | 4.5 ns max, 1.0 ns min | +3.98 / +0.51 ns | timing sheet |
| Output port against `clk_out` at its pin, setup / hold, 10 pF | 7.0 ns max, -1.0 ns min | +1.10 / +6.59 ns | timing sheet |
| Clock insertion from the pad, `clk_core` / `clk_prof` | 3.5 ns | 2.99 / 1.70 ns | own clock check |
| Static IR drop in scan shift, top / partition | 2% / 1% | 0.45% / 0.07% | own IR check |
| Static IR drop in function, top / partition | 2% / 1% | 0.48% / 0.11% | sign-off `ir` |
| Tracker cycles for the worst line of the workload (`bench_line_cycles`) | 1,024 | 856 | testbench, workload run |
| Run latency, completing word to run list | 20 cycles | 14, constant | RTL assertions |
| Utilization over the L-shaped core | 52% | 52.2% (core 1,995.8 um square less a 665.3 um notch) | floorplan check |
| Notch free of cells, macros, grid and routing | empty | empty | floorplan check |
| Standard cells at synthesis, estimate | about 31,000 | 36,167 (18,682 partition, 17,485 top), 45,338 after routing | synthesis, final layouts |
| Mutants caught, top / partition | 85% | 83% / 90% | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.5% and 98.7% (top), 100% (partition) | sign-off `coverage` |
| DRC and LVS, partition | no violation | 0, LVS clean | partition sign-off |
| LVS, top | clean | clean | top sign-off |
| DRC with density, top | no violation | 14,748 markers of two pad-via rules (Pad.gR, Pad.kR), density passes | top sign-off |
| Top alone, setup / hold | | +0.521 / +0.053 ns | top sign-off |

## Open items

The first two stand in `signoff/pending` with their figures, and the top is not signed off until they close. The others are weaknesses of the design, stated here and in the plan.

- **Top DRC: two pad-via rules.** The final run found 1,680 markers of Pad.gR (TopMetal1 enclosure of TopVia2 in a pad opening) and 13,068 of Pad.kR (TopVia2 under a pad opening), all in the top's own geometry in the pad ring. Their source among the ring's pad connections is not yet traced, and it is the next work. Every other DRC item passed, the density rules among them.
- **Top mutants: 25 of 30 caught (83%, 85% needed).** The five survivors (the output port's second-beat guard, a FIFO synchronizer's first-stage reset, the partition's SRAM hold-off in scan shift, a window pool flag and bit 0 of the free-number search) change no port in function mode or scan shift. Each is explained in `tb/README.rst`. The design and the draw stay as they are.
- **Tracker cycles beyond the goal in one case.** Two lines of 512 single-column runs two columns apart that share no conductor would take 1,027 cycles, 3 over the 1,024-cycle goal. Rectangular conductors of any height cannot produce such lines after smoothing; the worst case found with them is 856 (plan, Tracker section).
- **Size.** The design is about 17% over the statement of work's estimate of 31,000 cells. The tracker window was set to three to come nearest to it while keeping the cycle budget (`runs/tracker_window.rst`).

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Yosys, OpenROAD, KLayout, and the team's synthesis, place-and-route, simulation and equivalence tools, which `tools/README.rst` lists with the step that each one runs.

- `make ci` is the test command, and `.ci/run` calls it. It runs the sign-off's design, bench and mutant checks, takes the partition through global placement with its checks and its equivalence proof, runs the sign-off's early checks at both levels, and holds both placed layouts to the floorplan and scan targets.
- `make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command at each level, the partition first, and then the project's own checks (`scripts/checks.mk`: scan shift through every chain, four-state run after reset, flat timing across both levels, clock insertion and skew, IR drop in scan shift, and the board timing sheet).
- `make bench` runs the testbench in Verilator, and `python3 tests/cases/gen_cases.py` regenerates its cases from the reference model.

## Documents

- `doc/plan.rst`: the specification, with the processing, the tracker's cycle machine, the floorplan, the power grid, the timing budgets and the size.
- `doc/interface.rst`: ports, pad list, frames, registers, records and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them.
- `doc/integration.rst` and `doc/timing_sheet.rst`: views, package, board timing.
- `runs/`: the run table (`runs/runs.csv`), a record of each run that decided something, and the recorded sign-off figures (`runs/signoff.csv`).
