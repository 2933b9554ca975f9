# Svendborg-AOI

Svendborg-AOI is a 3D copper-profile design-rule checker for laser-triangulation PCB inspection heads. It takes height profiles of up to 2,048 columns a line from the sensor, calibrates and segments them, finds each conductor's edges to 1/16 column, links the conductors of successive lines into tracks, and reports width, height and gap violations and track events to the host as 32-bit records. The chip is built in IHP SG13G2 at 115 MHz, with nine SRAM macros, one hardened partition (`aoi_tracker`: run builder, tracker and their four memories) and an 80-pad ring for an 80-pin QFP. The northeast ninth of the core is kept empty for the next revision's laser driver and photodiode bias.

![Chip top after routing](doc/images/svendborg_aoi.png)

## Status

Release 1.4.1 is the current release. It is a new layout of the chip top from release 1.4's RTL and partition, which mends two causes of broken layout rules of the kit (TV2.a, TV2.b and TM2.bR) in the top's GDS that the sign-off did not show, and adds the own check that stands in for the sign-off on those rules (`runs/svendborg_aoi_top_metal.rst`, `runs/release_1_4_1.rst`):

- TopVia2 arrays of the power grid stood over the six VDD I/O cells' own TopVia2 at a slightly different pitch, so that the cuts overlapped (TV2.a, TV2.b). The grid no longer places vias there; the cells join their metals themselves.
- The core ring's TopMetal2 sides stood 2 um apart along the core's sides, against the kit's recommended 5 um beside lines wider than 5 um (TM2.bR). The ring now has 14 um sides 5 um apart.
- The sign-off reads no via cut inside a pad cell, and the kit's TM2.bR finds no marker at all. An own check, `make top-metal-rules`, holds the whole GDS to these three rules and stands in for the sign-off there; it fails on release 1.4's GDS and on its planted fault, and passes on release 1.4.1's.

Release 1.4 mended four defects found at the ports of release 1.3.3, with the `status[3]` change of the metal-only fix of release 1.3.3 made part of the RTL (`runs/release_1_4.rst`):

- The frame parser reads the crossing FIFO in every cycle, so frames of a few words back to back at the sensor's full rate no longer overflow it and lose later frames.
- A soft reset clears `out_valid` and `out_data` on the next falling edge of `clk_out`, never at a rising edge, where the host samples them.
- The bank select, address and data registers of a calibration write have no reset, so a chip reset at any phase loses at most the word in flight.
- Every function-mode assertion is held off in scan shift.

The Interface manual and the plan were made exact in the places where a reader had to guess, and the changed plan was reviewed again (design review W1 to W14). Release 1.4.1 was made in a clean clone of commit `5fb411a` on an empty build folder, beside one single-threaded KLayout deck and, for its first six minutes, a rebuild of the working top at eight threads. Both levels gave SIGNOFF PASS with the release bars, the top's mutant check among them (26 of 30), and every own check passed, the top-metal rules among them. The partition's layout is release 1.4's (same final DEF). The kit's main deck, with its top-metal tables on the whole GDS, and its main and maximal decks on windows cut around three supply I/O cells and the ring's south side, found no marker in the new top; the stricter antenna deck found none either. The floorplan check's utilization stays open: the design places at 52.52% over the L-shaped core with every spare group in place, against the statement of work's 52.0%, which stands in `signoff/pending` with its figure and cause after the attempts that the area record lists. The top's mutant check also keeps a `tool:` row there, since beside other runs on the same machine the check left one equivalent mutant undecided and caught 25 of 30 (CI beside release 1.4's run, and a working run of release 1.4.1's top beside two KLayout decks). CI (`.ci/run`, empty HOME) passed in clean clones on commit `1a58650`, alone on the machine, on `5035042`, with four threads beside a KLayout deck on ten, and on `8befd48`, alone, after the grid script's unused pad-strap guard was taken out (same final DEF), each time with the top's mutant check at 26 of 30.

**Closed in release 1.4.1 (release run):** sign-off at both levels, with timing in both modes at every corner, DRC, LVS and antennas, coverage and mutants; the top-metal rules that the sign-off leaves unseen (own check); flat timing, clock insertion, port budgets and the board timing sheet, IR drop in both modes, the four-state run, scan shift through every chain, the pad list, the die and its notch, the spare check, and both power goals of release 1.1. **Open:** utilization at placement (52.52% against at most 52.0%, pending), and the top's mutant count under load (pending, `tool:`).

The releases and the commits that build them (the tags are not part of a clone):

| Release | Commit | Record |
|---|---|---|
| 1.0 | `339f963` | `runs/release_1_0.rst` |
| 1.1 | `b9aedad` | `runs/release_1_1.rst` |
| 1.1.1 | `feb48e2` | `runs/release_1_1_1.rst` |
| 1.2 | `3995fab` | `runs/release_1_2.rst` |
| 1.2.1 | `a059f7a` | `runs/release_1_2_1.rst` |
| 1.3 and 1.3.1 (superseded) | `b887df9` | `runs/release_1_3.rst`, `runs/release_1_3_1.rst` |
| 1.3.2 | `bf961c1` | `runs/release_1_3_2.rst` |
| 1.3.3 | `2358f8e` | `runs/release_1_3_3.rst` |
| 1.4 | `e50cc83` | `runs/release_1_4.rst` |
| 1.4.1 | `5fb411a` | `runs/release_1_4_1.rst` |

Releases 1.0 to 1.4 build from their commits as before and were not rebuilt for release 1.4.1. The RTL was frozen at commit `d7874d7` and changed after the freeze for the tracker's read-ahead (`runs/tracker_read_ahead.rst`, design review T1 to T10), for the clock gates of release 1.1 (`runs/clock_gating.rst`, P1 to P8), for the area of release 1.3 (`runs/area_recovery.rst`, A1 to A9) and for the mends of release 1.4 (W1 to W14), each after a review of the changed plan.

| Target | Limit | 1.4.1 (release run, `5fb411a`) | 1.4 (release run, `e50cc83`) | From |
|---|---|---|---|---|
| Power on the workload, partition, typical corner | 29.6 mW (goal of 1.1) | 15.7 mW | 15.7 mW | partition sign-off `power` |
| Power on the workload, chip less its pads | 57.5 mW (goal of 1.1) | 36.3 mW | 36.4 mW | top sign-off `power`, `goals` |
| Power on the workload, whole chip |  | 108.2 mW (71.9 mW pads) | 108.3 mW (71.9 mW pads) | top sign-off `power` |
| Core clock, setup at the slow corner, flat across both levels | 8.695 ns, 0.26 ns uncertainty, 5% OCV | +0.460 ns (`out_data[0]` to its pad; inside the chip +1.52 ns) | +0.157 ns | own flat timing |
| Hold at the fast corner, flat | 0.05 ns uncertainty | +0.061 ns | +0.060 ns | own flat timing |
| Scan shift at 50 MHz, setup / hold, flat | 20.0 ns | +3.655 / +0.062 ns | +3.324 / +0.070 ns | own flat timing |
| Partition alone, setup / hold |  | +0.644 / +0.063 ns | +0.644 / +0.063 ns | partition sign-off |
| Top alone, setup / hold |  | +0.460 / +0.062 ns | +0.357 / +0.060 ns | top sign-off |
| Profile inputs, setup / hold at the pin | 4.5 ns max, 1.0 ns min | +4.12 / +0.55 ns | +4.16 / +0.50 ns | timing sheet |
| Output ports against `clk_out` at their pins, setup / hold, 10 pF | 7.0 ns max, -1.0 ns min | +0.46 / +1.43 ns | +0.72 / +1.50 ns | timing sheet |
| Clock insertion from the pad, `clk_core` / `clk_prof`, slow corner | 3.5 ns | 2.27 / 1.65 ns | 2.42 / 1.57 ns | own clock check |
| Static IR drop in function, top / partition / sum, worst rail | 2% / 1% / 3% | 0.330% / 0.059% / 0.389% | 0.369% / 0.059% / 0.429% | sign-off `ir`, IR summary |
| Static IR drop in scan shift, top / partition / sum, worst rail | 2% / 1% / 3% | 0.296% / 0.057% / 0.353% | 0.392% / 0.057% / 0.448% | own IR check, IR summary |
| Tracker cycles for a 512-run line, worst pair (every run new or ending) | 1,024 | 1,024 | 1,024 | testbench, boundary run (sign-off `bench`) |
| Tracker cycles for the worst line of the workload (`bench_line_cycles`) | 1,024 | 853 | 853 | testbench, workload run |
| Run latency, completing word to run list | 20 cycles | 14, constant | 14, constant | RTL assertions in every bench run |
| Die area | 7.45e6 um2 | 7.377e6 um2 (2,716 um square) | 7.377e6 um2 | sign-off `goals` |
| Utilization over the L-shaped core at placement, spares and SRAMs counted | 52.0% at most | 52.52% (open, pending) | 52.55% (open, pending) | floorplan check (working builds, final DEF equal to the release run's) |
| Utilization over the L when routed, every cell but fill and decap |  | 53.65% | 53.65% | area tables (`runs/area_tables/`; working builds, as above) |
| Notch free of cells, macros, grid and routing | empty | empty | empty | floorplan check (working builds, as above) |
| Standard cells at synthesis, estimate | about 31,000 | 33,285 (16,213 partition, 17,072 top) | 33,285 | sign-off `size` |
| Mutants caught by the main bench, top / partition | 26 of 30 drawn, 14 of 20 control | 26 and 16 / 26 and 18 | 26 and 16 / 26 and 18 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.6% and 99.1% (top), 100% (partition) | 99.6% and 99.3% (top), 100% (partition) | sign-off `coverage` |
| DRC, LVS, antennas | clean | clean at both levels (extra rules left out at a release) | clean at both levels | sign-off |
| TopVia2 (TV2.a, TV2.b) and TopMetal2 beside wide lines (TM2.bR), whole GDS, pad cells included | the kit's rules | 0 / 0 / 0 | 1,176 / 3,000 / 3 (read after the release) | own top-metal check |
| Antennas by the stricter deck (diodes only, as a driver joined only above does not count) | ratio 200 | no marker in the top's GDS (31 rules, 29 minutes, working build) | no marker in the top's GDS (31 rules, 27 minutes) | own run |
| Spare groups, partition / top | within 150 um of every register | 27 / 81 groups, worst reach 118.6 / 135.6 um | 27 / 80 groups, worst reach 118.6 / 135.9 um | own spare check |

## Metal-only fixes

A fix after tape-out is made on the routed top of the frozen release, as a script on the release's database with its own sign-off configuration and a `[frozen]` comparison (plan, Metal-only fixes). The fix that widens `status[3]` was made that way as releases 1.2.1, 1.3.1 and 1.3.3 (`runs/eco_status_run_overflow.rst`). Its patch, layout script, make rules and sign-off configuration stay in `eco/`, outside the build and CI; they run at commits `a059f7a`, `b887df9` and `2358f8e` (`eco/README.rst`). From release 1.4 the change is part of the RTL and the layout.

## Open items and weaknesses

`signoff/pending` holds two rows: the floorplan check's utilization (`floorplan:svendborg_aoi:utilization`, the project's own row) and the top's mutant check (a fault of the command under load, see Mutants at the bar). The project's own checks stand in the Makefile as before. These weaknesses remain, and the plan, the design review and the integration notes give them in full.

- **Utilization.** Release 1.4.1 places at 52.52% over the L against at most 52.0% (release 1.4: 52.55%). The outline and the spare groups are kept, synthesis already maps the logic for area, and most of the remaining buffers serve the library's fanout limit of eight; the attempts and the causes are in `runs/area_recovery.rst`.
- **Smaller margins.** The worst flat setup slack is +0.460 ns, on `out_data[0]`'s path from its register to its pad against `clk_out`, where the other output ports have 1.0 ns or more (release 1.4: +0.72 ns at the ports). Inside the chip the worst path is the core reset from its synchronizer to the enables of the partition's map-word clock gates, at +1.52 ns (release 1.4: +0.157 ns). The top alone reads the same port at +0.460 ns. No repair was tried, since every path meets its bar.
- **Top metals beyond the sign-off.** The sign-off reads no via cut inside a pad cell, and the kit's TM2.bR finds no marker in any layout (`runs/svendborg_aoi_top_metal.rst`). `make top-metal-rules` stands in for TV2.a, TV2.b and TM2.bR on the whole GDS; other rules on cuts inside pad cells are left to the kit's deck run by hand, which found none in release 1.4.1's top with its top-metal tables on the whole GDS and on windows around three supply I/O cells. Two whole-chip runs of the kit's maximal deck, on one thread and then on ten, had logged no rule after two hours each and were stopped; only its window runs count.
- **Mutants at the bar.** The top caught 26 of 30 drawn mutants in the whole sign-off runs of releases 1.4 and 1.4.1, where every proof of an equivalent mutant finished. In CI beside release 1.4's run the proof of mutant 10 ended at its frame limit and the count fell to 25; a working run of release 1.4.1's top beside two KLayout decks also ended that proof at its frame limit (25 of 30), as it fell to 23 or 24 on earlier build machines (`runs/mutant_proofs.rst`). Survivors that a legal input reaches are caught only outside the sign-off's bench: the partition's `free_q` of map word 13 stuck at 1 by the free_word run of `make bench`, since the sign-off's bench holds twelve runs.
- **Short lines and soft resets.** Lines of a few words back to back at the full rate are taken and counted, but the tracker discards many of them as overruns (design review W4). The host must space soft reset commands by at least 256 `clk_prof` cycles (Interface manual, Clocks and resets), and the FIFO can lose words without a flag to a faster series. The overload bench holds both (`tb/README.rst`).
- **Spare reach** is measured in a straight line between centres (at most 150 um); a fix's wires run along the axes, up to 1.4 times that, and the groups hold no antenna diode, so a long new wire relies on the router's layer hops (design review, E1 and E5). Spare flip-flops and the spare clock gate can be taken by a fix only under a configuration that does not keep the clock tree (design review, E4).
- **The routed repair** of the top runs without its design repair step, which stopped with an internal error of the router in its later rounds on the layouts with spares; the pads' pins under the board's load, which that step cannot mend, were the only limits it was called for (`runs/spare_cells.rst`).
- **The tracker's line boundary.** The worst 512-run pair takes 1,024 cycles by the line's count, but 1,025 to 1,026 cycles from one line's end to the next, since the load cycle between lines is in neither line's count (design review, T1). At the sensor's 1,178-cycle line period no overrun follows.
- **Size.** The design is about 7% over the statement of work's estimate of 31,000 cells (33,285 at synthesis). No function was cut to approach it.
- **Clock-gate enables that are too narrow** are in the RTL and the netlist alike, so the equivalence proof cannot see them; the bench sees them only where a lost load changes a record. The wide enables of the tracker have RTL assertions (design review P7).
- **Test pins.** `test_mode`, `scan_en` and, in test mode, `rst_n` must change with the clocks stopped; no mode times a change of a gate's test enable (design review P3). The function-mode assertions are held off only in shift, not in capture, which only netlist simulations reach (design review W13).
- **Memory access in scan shift** is checked only by `make bench`, whose memory watch looks inside the design, which the sign-off's bench may not.
- **No memory test access.** The SRAMs' BIST ports are tied off in this revision.

The own IR solution's error of 1.0 is closed: it solved the grid in a session with the Liberty loaded, where the timer's own power estimate was added to every instance's set power. It now solves without Liberty and equals the sign-off's function-mode figures exactly on the 1.0 layout (`runs/own_ir_function.rst`).

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Yosys, OpenROAD, KLayout, and the team's synthesis, place-and-route, simulation and equivalence tools. `tools/README.rst` lists them with the step that each one runs.

- `make ci` is the test command, and `.ci/run` calls it. It holds the calibration banks' pins to the reset rule on the RTL (`make bank-reset-check`, `scripts/bank_reset_check.py`), runs the sign-off's design, bench and mutant checks, takes the partition through global placement with its checks and its equivalence proof, runs the sign-off's early checks at both levels, holds both placed layouts to the floorplan and scan targets, and sees the floorplan and pad list checks fail on their planted cases.
- `make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command at each level, the partition first, and then the project's own checks (`scripts/checks.mk`: scan shift through every chain, four-state run after reset, flat timing across both levels in both modes, clock insertion and skew, IR drop in scan shift, the IR summary of both modes, the pad list against the layout, the board timing sheet, and the top-metal rules TV2.a, TV2.b and TM2.bR on the whole GDS, which the sign-off leaves unseen). `make own-checks-faults` sees each own check fail on its planted fault.
- `signoff run signoff/LEVEL.toml --release` applies the release bars at a level after `make signoff`, and `make signoff SIGNOFF_FLAGS=--release` applies them in the same pass. Release 1.4 ran these steps as `make -k` targets in a clean clone (`runs/release_1_4.rst`).
- `make area-table` writes the standard-cell area of each level by class and by stage (`scripts/area_table.py`).
- `make views` writes the hand-off views of both levels under `build/views/` with a manifest (doc/integration.rst).
- `make bench` runs the testbench in Verilator (14 runs), `make overload` runs the overload testbench (7 runs: reply flood, FIFO overflow, short lines, short writes, the output port through soft resets, frames in scan shift and the soft reset spacing), and `python3 tests/cases/gen_cases.py` regenerates the main testbench's cases from the reference model.
- `make load-share` measures each register's and memory port's activity in the workload run, and `make gate-list` lists every clock gate with its registers.

## Documents

- `doc/plan.rst`: the specification, with the processing, the tracker's cycle machine, power and clock gating, the floorplan, the power grid, the timing budgets and the size.
- `doc/interface.rst`: ports, pad list with package pins, frames, registers, records, scan shift and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them.
- `doc/integration.rst`, `doc/timing_sheet.rst` and `doc/ir_summary.rst`: package, supplies, clocks, scan test, views, board timing and IR results.
- `tb/README.rst`: the testbenches, their runs and the mutants that no input reaches.
- `runs/`: the spare cells (`runs/spare_cells.rst`), the metal-only fix (`runs/eco_status_run_overflow.rst`), the run table (`runs/runs.csv`), a record of each run that decided something, the area recovery (`runs/area_recovery.rst`, with the area tables in `runs/area_tables/`), the release records (`runs/release_1_0.rst` to `runs/release_1_4_1.rst`) and the recorded sign-off figures (`runs/signoff.csv`).
