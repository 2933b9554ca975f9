# Svendborg-AOI

Svendborg-AOI is a 3D copper-profile design-rule checker for laser-triangulation PCB inspection heads. It takes height profiles of up to 2,048 columns a line from the sensor, calibrates and segments them, finds each conductor's edges to 1/16 column, links the conductors of successive lines into tracks, and reports width, height and gap violations and track events to the host as 32-bit records. The chip is built in IHP SG13G2 at 115 MHz, with nine SRAM macros, one hardened partition (`aoi_tracker`: run builder, tracker and their four memories) and an 80-pad ring for an 80-pin QFP. The northeast ninth of the core is kept empty for the next revision's laser driver and photodiode bias.

![Chip top after routing](doc/images/svendborg_aoi.png)

## Status

Release 1.2 adds groups of spare cells to both levels for metal-only fixes (27 groups in the partition, 79 in the top, `runs/spare_cells.rst`), and routes the partition with the technology LEF's via resistance, as the top already was. It changes no function and passes the locked testbench as it stands. Its release run was made from commit `3995fab` (tag `v1.2`) in a clean clone on an empty build folder, with the release bars applied in `make signoff` (`runs/release_1_2.rst`): the partition gave SIGNOFF PASS (30 passed), the top passed 30 checks and failed the mutant check alone, every own check passed, `make views` passed and every planted fault of `make own-checks-faults` was caught. The top's mutant check gave 23 of 30 drawn mutants caught, 26 needed, and stands in `signoff/pending` as a fault of the command on this build machine: three survivors are equivalent mutants that an earlier build machine proved equivalent in about 2 s each, and whose proofs end undecided at the check's processor and frame limits here (`tb/README.rst`, Mutant figures). No own check stands in for those proofs; the earlier machine's proofs are recorded in `runs/mutant_proofs.rst`. Release 1.2 is therefore signed off at the partition and not at the top.

Release 1.2.1, a metal-only fix on release 1.2's routed top that widens `status[3]`, follows it (`runs/eco_status_run_overflow.rst`): one spare OR2 taken and four nets routed again, no cell added or moved, the base layers equal to release 1.2's on every layer outside Metal1 to Metal5 and their vias. Its release run was made from commit `a059f7a` (tag `v1.2.1`) in a clean clone, where `make signoff` rebuilt release 1.2 (the same final DEF files and GDS layers as the release 1.2 clone) and then made the fix (`runs/release_1_2_1.rst`). The fix's sign-off configuration passed 31 checks, its frozen comparison and goals among them, and failed the mutant check alone (23 of 30, pending like the top's). Every own check on the fix's layout passed, the IR summary after a fault of its script was corrected in the next commit (it looked for the fix's DEF under the release's name). Release 1.2.1 is therefore signed off neither at the top nor as a fix, for the mutant check alone; its partition is release 1.2's, signed off.

Release 1.1.1 is release 1.1 with a new clock tree in the chip top and the top's hold repaired on extracted wires, built from commit `feb48e2` (tag `v1.1.1`) in a clean checkout on an empty build folder (`runs/release_1_1_1.rst`). There `make signoff` gave SIGNOFF PASS (29 checks passed) for the partition `aoi_tracker` and SIGNOFF OPEN (29 passed, the mutant check open) for the chip top `svendborg_aoi`, every own check passed, and `signoff run --release` passed the partition and failed the top on its mutant check alone. The 1.1.1 figures below come from that run. On the build machine of an earlier session on 22 December the same sources gave the top's mutant check 26 of 30, with SIGNOFF PASS at both levels in `make signoff` and `signoff run --release` in a working checkout (`runs/mutant_proofs.rst`).

**Closed in release 1.1.1:** both power goals of release 1.1 (partition 16.0 mW against at most 29.6, chip less pads 37.4 mW against at most 57.5), and at both levels timing in both modes at every corner, clock insertion (2.41 ns from the `clk_core` pad at the slow corner), port budgets and the board timing sheet, IR drop in both modes, DRC, LVS and antennas, coverage, the four-state run, scan shift through every chain, the pad list, the die and its notch; the top's mutant check passed only on the build machine of the earlier 22 December session. **Closed in releases 1.2 and 1.2.1 (release runs):** the same at both levels, with the spare groups in place and, in 1.2.1, the fix's frozen comparison, except the top's mutant check, which is open on this build machine (pending). The table gives releases 1.2.1, 1.2 and 1.1.1; releases 1.1 and 1.0 are in their release records.

Release 1.1 (tag `v1.1`, `runs/release_1_1.rst`) missed the clock insertion by 16 ps: a fixed distance between clock buffers had made the trunk from the `clk_core` pad a chain of 24 inverters. The tree builder now chooses that distance under a skew bound of 0.2 ns, and the top's routing takes vias at the technology LEF's resistance, which the platform's wire values had cut to a tenth, and repairs hold on extracted wires (`runs/clock_insertion.rst`). Releases 1.0, 1.1 and 1.1.1 stay buildable from their tags; none of them was rebuilt in the session of releases 1.2 and 1.2.1.

The RTL was frozen at commit `d7874d7` and changed twice after the freeze: for the tracker's read-ahead (`runs/tracker_read_ahead.rst`, design review T1 to T10) and for the clock gates of release 1.1 (`runs/clock_gating.rst`, plan section Power and clock gating, design review P1 to P8), each after a review of the changed plan. The metal-only fix of release 1.2.1 changes the RTL only in a patch applied to a copy (`eco/`), so the frozen RTL still builds release 1.2; its plan sections (Spare cells, Metal-only fixes) were reviewed the same way (design review E1 to E13).

| Target | Limit | 1.2.1 (release run, `a059f7a`) | 1.2 (release run, `3995fab`) | 1.1.1 (release run, `feb48e2`) | From |
|---|---|---|---|---|---|
| Power on the workload, partition, typical corner | 29.6 mW (goal of 1.1) | 15.8 mW | 15.8 mW | 16.0 mW | partition sign-off `power` |
| Power on the workload, chip less its pads | 57.5 mW (goal of 1.1) | 36.6 mW | 36.6 mW | 37.4 mW | top sign-off `power`, `goals` |
| Power on the workload, whole chip |  | 108.5 mW (71.9 mW pads) | 108.5 mW (71.9 mW pads) | 109.3 mW (71.9 mW pads) | top sign-off `power` |
| Core clock, setup at the slow corner, flat across both levels | 8.695 ns, 0.26 ns uncertainty, 5% OCV | +0.468 ns | +0.468 ns | +0.847 ns | own flat timing |
| Hold at the fast corner, flat | 0.05 ns uncertainty | +0.058 ns | +0.058 ns | +0.074 ns | own flat timing |
| Scan shift at 50 MHz, setup / hold, flat | 20.0 ns | +3.230 / +0.077 ns | +3.232 / +0.077 ns | +3.227 / +0.066 ns | own flat timing |
| Partition alone, setup / hold |  | +0.931 / +0.061 ns (the partition of 1.2) | +0.931 / +0.061 ns | +0.866 / +0.066 ns | partition sign-off |
| Top alone, setup / hold |  | +0.646 / +0.058 ns | +0.646 / +0.058 ns | +0.847 / +0.087 ns | top sign-off |
| Profile inputs, setup / hold at the pin | 4.5 ns max, 1.0 ns min | +3.99 / +0.46 ns | +3.99 / +0.46 ns | +4.21 / +0.58 ns | timing sheet |
| Output port against `clk_out` at its pin, setup / hold, 10 pF | 7.0 ns max, -1.0 ns min | +0.68 / +6.67 ns | +0.68 / +6.67 ns | +1.34 / +5.95 ns | timing sheet |
| Clock insertion from the pad, `clk_core` / `clk_prof`, slow corner | 3.5 ns | 2.29 / 1.48 ns | 2.29 / 1.48 ns | 2.41 / 1.66 ns | own clock check |
| Static IR drop in function, top / partition / sum, worst rail | 2% / 1% / 3% | 0.285% / 0.060% / 0.345% | 0.285% / 0.060% / 0.345% | 0.359% / 0.059% / 0.415% | sign-off `ir`, IR summary |
| Static IR drop in scan shift, top / partition / sum, worst rail | 2% / 1% / 3% | 0.233% / 0.056% / 0.288% | 0.233% / 0.056% / 0.288% | 0.288% / 0.061% / 0.344% | own IR check, IR summary |
| Tracker cycles for a 512-run line, worst pair (every run new or ending) | 1,024 | 1,024 | 1,024 | 1,024 | testbench, boundary run |
| Tracker cycles for the worst line of the workload (`bench_line_cycles`) | 1,024 | 853 | 853 | 853 | testbench, workload run |
| Run latency, completing word to run list | 20 cycles | 14, constant | 14, constant | 14, constant | RTL assertions |
| Die area | 7.45e6 um2 | 7.377e6 um2 (2,716 um square) | 7.377e6 um2 (2,716 um square) | 7.377e6 um2 (2,716 um square) | sign-off `goals` |
| Utilization over the L-shaped core at placement | 52% | 53.3% (as 1.2) | 53.3% (spares included) | 52.1% (the placement of 1.1) | floorplan check, CI run |
| Notch free of cells, macros, grid and routing | empty | empty | empty | empty | floorplan check, CI run |
| Standard cells at synthesis, estimate | about 31,000 | 34,639 (17,760 top from the patched RTL) | 34,635 (16,879 partition, 17,756 top), spares not counted | 34,668 (16,879 partition, 17,789 top) | sign-off `size` |
| Clock gates |  | as in 1.1 | as in 1.1 | as in 1.1 | `runs/clock_gates.rst` |
| Mutants caught by the main bench, top / partition | 26 of 30 drawn, 14 of 20 control | 23 and 16 / 26 and 18 (top below the bar on this machine, pending) | 23 and 16 / 26 and 18 (top below the bar on this machine, pending) | 23 and 16 / 26 and 18 (top control 18 with the overload testbench); 26 and 16 / 26 and 18 on the build machine of 22 December | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.6% and 99.1% (top), 100% (partition) | 99.6% and 99.1% (top), 100% (partition) | 99.6% and 99.1% (top), 100% (partition) | sign-off `coverage` |
| DRC, LVS, antennas | clean | clean at both levels (extra rules left out at a release) | clean at both levels (the kit's extra rules left out at a release of over 10,000 cells) | clean at both levels, density judged as in 1.1 | sign-off |
| Antennas by the stricter deck (diodes only, as a driver joined only above does not count) | ratio 200 | no marker in the fix's GDS (31 rules, 37 minutes) | no marker in the top's GDS (31 rules, 42 minutes) | no marker in the top's GDS (44 minutes, layout of the release) | own run, `runs/release_1_1.rst` |
| Spare groups, partition / top | within 150 um of every register | as 1.2, one OR2 of the top taken | 27 / 79 groups, 10,435 / 30,531 um2, worst reach 117.0 / 142.8 um | none | own spare check |
| Metal-only fix: cells added / moved, nets rerouted | 0 / 0 | 0 / 0, 4 nets | | | fix sign-off `frozen`, `goals` |

## Metal-only fixes

A fix after tape-out is made on the routed top of the frozen release, which make rebuilds from the release's own sources. Its RTL, model, case and Interface manual changes form a patch in `eco/` that make applies to a copy (`make eco-src`, `make eco-bench`), and the patched RTL is synthesized for the equivalence proof (`make synth-svendborg_aoi_eco`). The layout step is a script on the release's database (`eco/status_run_overflow.tcl` for release 1.2.1): it finds the changed register and the spare by query, rewires the spare, destroys the wires of the touched nets alone and routes them again incrementally on Metal1 to Metal5; the flow's final report, GDS, seal ring and fill steps then run as a variant of their own (`make final-svendborg_aoi_eco`). The fix has its own sign-off configuration, `signoff/svendborg_aoi_eco.toml`, with the top's limits and checks and a `[frozen]` comparison with the release's routed top (no cell added or moved, the base layers, pins, outline and clock tree kept, at most the four touched nets rerouted), and the project's own checks run on its layout (`make own-checks-eco`), with a comparison of the fix's GDS against the release's on every layer outside Metal1 to Metal5 and their vias (`make base-layers-eco`). `make signoff` builds and signs off the release and then the fix.

## Open items and weaknesses

`signoff/pending` holds two rows, the mutant checks of the top and of the fix (a fault of the command on this build machine, see Status); the project's own checks stand in the Makefile as before. These weaknesses remain, and the plan, the design review and the integration notes give them in full.

- **Mutants at the bar.** The top's count depends on proofs that finish within the sign-off's processor limit: 26 of 30 on the build machine of an earlier session, 23 on the machines of release 1.1.1 and of releases 1.2 and 1.2.1. Survivors that a legal input reaches are caught only outside the sign-off's bench: the partition's `free_q` of map word 13 stuck at 1 by the free_word run of `make bench`, since the sign-off's bench holds twelve runs and an extra bench of the partition does not build the chip's pads.
- **Spare flip-flops and the spare clock gate** can be taken by a fix only under a configuration that does not keep the clock tree, since a new sink changes it (design review, E4); no such fix has been made.
- **Spare reach** is measured in a straight line between centres (at most 150 um, worst 142.8 um in the top); a fix's wires run along the axes, up to 1.4 times that, and the groups hold no antenna diode, so a long new wire relies on the router's layer hops (design review, E1 and E5).
- **Smaller margins with the spares.** The flat setup slack fell from +0.847 to +0.468 ns and the output port's from +1.34 to +0.68 ns, and the router's own timing read the `out_data[3:0]` paths below zero before sign-off; all stay inside their budgets at sign-off.
- **The routed repair** of the top runs without its design repair step, which stopped with an internal error of the router in its later rounds on the layouts with spares; the pads' pins under the board's load, which that step cannot mend, were the only limits it was called for (`runs/spare_cells.rst`).
- **The tracker's line boundary.** The worst 512-run pair takes 1,024 cycles by the line's count, but 1,025 to 1,026 cycles from one line's end to the next, since the load cycle between lines is in neither line's count (design review, T1). At the sensor's 1,178-cycle line period no overrun follows.
- **Size.** The design is about 12% over the statement of work's estimate of 31,000 cells (20% in 1.0; the gates took the load muxes off their registers). No function was cut to approach it.
- **Clock-gate enables that are too narrow** are in the RTL and the netlist alike, so the equivalence proof cannot see them; the bench sees them only where a lost load changes a record. The wide enables of the tracker have RTL assertions (design review P7).
- **Test pins.** `test_mode`, `scan_en` and, in test mode, `rst_n` must change with the clocks stopped; no mode times a change of a gate's test enable (design review P3).
- **Memory access in scan shift** is checked only by `make bench`, whose memory watch looks inside the design, which the sign-off's bench may not.
- **No memory test access.** The SRAMs' BIST ports are tied off in this revision.

The own IR solution's error of 1.0 is closed: it solved the grid in a session with the Liberty loaded, where the timer's own power estimate was added to every instance's set power. It now solves without Liberty and equals the sign-off's function-mode figures exactly on the 1.0 layout (`runs/own_ir_function.rst`), and the shift figures above are from the corrected solution.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Yosys, OpenROAD, KLayout, and the team's synthesis, place-and-route, simulation and equivalence tools. `tools/README.rst` lists them with the step that each one runs.

- `make ci` is the test command, and `.ci/run` calls it. It runs the sign-off's design, bench and mutant checks, takes the partition through global placement with its checks and its equivalence proof, runs the sign-off's early checks at both levels, holds both placed layouts to the floorplan and scan targets, and sees the floorplan and pad list checks fail on their planted cases.
- `make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command at each level, the partition first, and then the project's own checks (`scripts/checks.mk`: scan shift through every chain, four-state run after reset, flat timing across both levels in both modes, clock insertion and skew, IR drop in scan shift, the IR summary of both modes, the pad list against the layout, and the board timing sheet). `make own-checks-faults` sees each own check fail on its planted fault.
- `signoff run signoff/LEVEL.toml --release` applies the release bars at a level after `make signoff`, and `make signoff SIGNOFF_FLAGS=--release` applies them in the same pass, which is how releases 1.2 and 1.2.1 were run. After the release's own checks, `make signoff` builds the metal-only fix of release 1.2.1 and runs its sign-off (`signoff/svendborg_aoi_eco.toml`) and every own check on its layout.
- `make views` writes the hand-off views of both levels under `build/views/` with a manifest (doc/integration.rst).
- `make bench` runs the testbench in Verilator, `make overload` runs the overload testbench, and `python3 tests/cases/gen_cases.py` regenerates the main testbench's cases from the reference model.
- `make load-share` measures each register's and memory port's activity in the workload run, and `make gate-list` lists every clock gate with its registers.

## Documents

- `doc/plan.rst`: the specification, with the processing, the tracker's cycle machine, power and clock gating, the floorplan, the power grid, the timing budgets and the size.
- `doc/interface.rst`: ports, pad list with package pins, frames, registers, records, scan shift and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them.
- `doc/integration.rst`, `doc/timing_sheet.rst` and `doc/ir_summary.rst`: package, supplies, clocks, scan test, views, board timing and IR results.
- `tb/README.rst`: the testbenches, their runs and the mutants that no input reaches.
- `runs/`: the spare cells (`runs/spare_cells.rst`), the metal-only fix (`runs/eco_status_run_overflow.rst`), the run table (`runs/runs.csv`), a record of each run that decided something, the release records (`runs/release_1_0.rst`, `runs/release_1_1.rst`, `runs/release_1_1_1.rst`, `runs/release_1_2.rst`, `runs/release_1_2_1.rst`) and the recorded sign-off figures (`runs/signoff.csv`).
