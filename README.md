# Svendborg-AOI

Svendborg-AOI is a 3D copper-profile design-rule checker for laser-triangulation PCB inspection heads. It takes height profiles of up to 2,048 columns a line from the sensor, calibrates and segments them, finds each conductor's edges to 1/16 column, links the conductors of successive lines into tracks, and reports width, height and gap violations and track events to the host as 32-bit records. The chip is built in IHP SG13G2 at 115 MHz, with nine SRAM macros, one hardened partition (`aoi_tracker`: run builder, tracker and their four memories) and an 80-pad ring for an 80-pin QFP. The northeast ninth of the core is kept empty for the next revision's laser driver and photodiode bias.

![Chip top after routing](doc/images/svendborg_aoi.png)

## Status

Release 1.0 is signed off at both levels. It was built from commit `339f963` (tag `v1.0`) in a clean checkout on an empty build folder: `make signoff` gave SIGNOFF PASS for the partition `aoi_tracker` (29 checks passed) and for the chip top `svendborg_aoi` (31 passed), every own check passed, and `signoff run --release` then gave SIGNOFF PASS at both levels. `signoff/pending` is empty. The run is recorded in `runs/release_1_0.rst`, and the figures below come from it. Later commits change only documents and run records.

The RTL was frozen at commit `d7874d7` and changed once after the freeze, for the tracker's read-ahead (`runs/tracker_read_ahead.rst`), after a review of the changed plan (design review, rows T1 to T10).

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock, setup at the slow corner, flat across both levels | 8.695 ns, 0.26 ns uncertainty, 5% OCV | +0.347 ns | own flat timing |
| Hold at the fast corner, flat | 0.05 ns uncertainty | +0.061 ns | own flat timing |
| Scan shift at 50 MHz, setup / hold, flat | 20.0 ns | +2.420 / +0.071 ns | own flat timing |
| Partition alone, setup / hold | | +0.707 / +0.061 ns | partition sign-off |
| Top alone, setup / hold | | +0.347 / +0.061 ns | top sign-off |
| Profile inputs, setup / hold at the pin | 4.5 ns max, 1.0 ns min | +4.20 / +0.21 ns | timing sheet |
| Output port against `clk_out` at its pin, setup / hold, 10 pF | 7.0 ns max, -1.0 ns min | +0.65 / +6.67 ns | timing sheet |
| Clock insertion from the pad, `clk_core` / `clk_prof`, slow corner | 3.5 ns | 2.64 / 1.32 ns | own clock check |
| Static IR drop in function, top / partition / sum, worst rail | 2% / 1% / 3% | 0.370% / 0.093% / 0.446% | sign-off `ir`, IR summary |
| Static IR drop in scan shift, top / partition / sum, worst rail | 2% / 1% / 3% | 0.444% / 0.070% / 0.514% | own IR check, IR summary |
| Tracker cycles for a 512-run line, worst pair (every run new or ending) | 1,024 | 1,024 | testbench, boundary run |
| Tracker cycles for the worst line of the workload (`bench_line_cycles`) | 1,024 | 853 | testbench, workload run |
| Run latency, completing word to run list | 20 cycles | 14, constant | RTL assertions |
| Die area | 7.45e6 um2 | 7.377e6 um2 (2,716 um square) | sign-off `goals` |
| Utilization over the L-shaped core at placement | 52% | 52.6% (core 1,995.8 um square less a 665.3 um notch) | floorplan check, CI run of the release commit |
| Notch free of cells, macros, grid and routing | empty | empty | floorplan check, CI run of the release commit |
| Standard cells at synthesis, estimate | about 31,000 | 37,309 (19,852 partition, 17,457 top) | synthesis |
| Mutants caught by the main bench, top / partition | 85% of 30 drawn, 70% of 20 control | 26 and 17 / 26 and 19 | sign-off `mutants`, release |
| Coverage, lines and branches | 90% | 99.5% and 98.9% (top), 100% (partition) | sign-off `coverage` |
| DRC with density, LVS, antennas | clean | clean at both levels | sign-off |
| Power on the workload, typical corner | | 148.6 mW (71.9 mW pads, 39.5 mW partition) | sign-off `power` |

## Open items and weaknesses

Nothing stands in `signoff/pending`. These weaknesses remain, and the plan, the design review and the integration notes give them in full.

- **The tracker's line boundary.** The worst 512-run pair takes 1,024 cycles by the line's count, but 1,025 to 1,026 cycles from one line's end to the next, since the load cycle between lines is in neither line's count (design review, T1). At the sensor's 1,178-cycle line period no overrun follows.
- **Size.** The design is about 20% over the statement of work's estimate of 31,000 cells. No function was cut to approach it.
- **Mutants at the bar.** Each level catches 26 of its 30 drawn mutants, one above the bar. The four survivors at each level change no port in function mode or scan shift (`tb/README.rst`).
- **Memory access in scan shift** is checked only by `make bench`, whose memory watch looks inside the design, which the sign-off's bench may not.
- **Function-mode IR drop.** The project's own solution of the top's function-mode drop reads about twice the sign-off's (6.79 against 4.11 mV on VDD). The cause has not been traced. Both lie within the share.
- **No memory test access.** The SRAMs' BIST ports are tied off in this revision.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Yosys, OpenROAD, KLayout, and the team's synthesis, place-and-route, simulation and equivalence tools. `tools/README.rst` lists them with the step that each one runs.

- `make ci` is the test command, and `.ci/run` calls it. It runs the sign-off's design, bench and mutant checks, takes the partition through global placement with its checks and its equivalence proof, runs the sign-off's early checks at both levels, holds both placed layouts to the floorplan and scan targets, and sees the floorplan and pad list checks fail on their planted cases.
- `make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command at each level, the partition first, and then the project's own checks (`scripts/checks.mk`: scan shift through every chain, four-state run after reset, flat timing across both levels in both modes, clock insertion and skew, IR drop in scan shift, the IR summary of both modes, the pad list against the layout, and the board timing sheet).
- `signoff run signoff/LEVEL.toml --release` applies the release bars at a level after `make signoff`.
- `make views` writes the hand-off views of both levels under `build/views/` with a manifest (doc/integration.rst).
- `make bench` runs the testbench in Verilator, and `python3 tests/cases/gen_cases.py` regenerates its cases from the reference model.

## Documents

- `doc/plan.rst`: the specification, with the processing, the tracker's cycle machine, the floorplan, the power grid, the timing budgets and the size.
- `doc/interface.rst`: ports, pad list with package pins, frames, registers, records, scan shift and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them.
- `doc/integration.rst`, `doc/timing_sheet.rst` and `doc/ir_summary.rst`: package, supplies, clocks, scan test, views, board timing and IR results.
- `tb/README.rst`: the testbench, its runs and the mutants that no input reaches.
- `runs/`: the run table (`runs/runs.csv`), a record of each run that decided something, the release record (`runs/release_1_0.rst`) and the recorded sign-off figures (`runs/signoff.csv`).
