# Svendborg-AOI

Svendborg-AOI is a 3D copper-profile design-rule checker for laser-triangulation PCB inspection heads. It takes height profiles of up to 2,048 columns a line from the sensor, calibrates and segments them, finds each conductor's edges to 1/16 column, links the conductors of successive lines into tracks, and reports width, height and gap violations and track events to the host as 32-bit records. The chip is built in IHP SG13G2 at 115 MHz, with nine SRAM macros, one hardened partition (`aoi_tracker`: run builder, tracker and their four memories) and an 80-pad ring for an 80-pin QFP. The northeast ninth of the core is kept empty for the next revision's laser driver and photodiode bias.

![Chip top after routing](doc/images/svendborg_aoi.png)

## Status

Release 1.3.2 is the current release. It is release 1.3, which recovered standard-cell area on the outline of release 1.2 (`runs/area_recovery.rst`), with a second pass of spare groups after the placement proper, so that every register is within reach of a group again: release 1.3's release runs had found 30 registers of the top up to 187.7 um from a group, against the 150 um reach. The pass added six groups to the top (80 in all, worst reach 139.3 um) and none to the partition. Release 1.3.3 makes the metal-only fix of release 1.2.1, which widens `status[3]`, on release 1.3.2's routed top, with the same patch and sign-off configuration. Its layout script now holds the wires near the touched nets while it routes, since on this layout the router had moved a neighbouring net to make way (`runs/release_1_3_3.rst`). Releases 1.3 and 1.3.1 (commit `b887df9`) stand as they were made, with the spare miss, and are superseded.

Both releases were made in clean clones on empty build folders (`runs/release_1_3_2.rst`, `runs/release_1_3_3.rst`). The partition gave SIGNOFF PASS with the release bars. The top of release 1.3.2 passed 30 checks and failed the mutant check alone: 24 of 30 drawn mutants caught, 26 needed, with two equivalent mutants whose proofs end undecided at the check's limits on this build machine (`tool:` rows in `signoff/pending`). Every own check passed, the spare check among them. The fix of release 1.3.3 passed 31 checks, its frozen comparison and goals among them (spare OR2 `spare_g42_or2_1_0` taken, exactly four nets routed again, no cell added or moved, the base layers equal outside Metal1 to Metal5), and failed the mutant check alone, with the same figures. Its own checks passed. The stricter antenna deck found no marker in either GDS. So the partition is signed off, and the top and the fix are not: they stand open on the mutant check and on utilization.

The design places at 52.58% over the L-shaped core with every spare group in place (52.51% in release 1.3, 53.28% in release 1.2), which misses the statement of work's 52.0%. The miss stands as an open item of the floorplan check in `signoff/pending`, with its figure and cause, after the attempts that the area record lists.

**Closed in releases 1.3.2 and 1.3.3 (release runs):** at both levels timing in both modes at every corner, flat timing, clock insertion, port budgets and the board timing sheet, IR drop in both modes, DRC, LVS and antennas, coverage, the four-state run, scan shift through every chain, the pad list, the die and its notch, the spare check, both power goals of release 1.1, and the fix's frozen comparison and goals. **Open:** utilization at placement (52.58% against at most 52.0%, pending) and the top's mutant check (pending, `tool:`). CI (`.ci/run`, empty HOME) last ran on `b887df9`, and not on the commits of releases 1.3.2 and 1.3.3.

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

Releases 1.0 to 1.3.1 build from their commits as before; none of them was rebuilt in the sessions of releases 1.3 and 1.3.2. The RTL was frozen at commit `d7874d7` and changed after the freeze for the tracker's read-ahead (`runs/tracker_read_ahead.rst`, design review T1 to T10), for the clock gates of release 1.1 (`runs/clock_gating.rst`, P1 to P8) and for the area of release 1.3 (`runs/area_recovery.rst`, A1 to A9), each after a review of the changed plan. The metal-only fixes change the RTL only in a patch applied to a copy (`eco/`).

| Target | Limit | 1.3.3 (release run, `2358f8e`) | 1.3.2 (release run, `bf961c1`) | 1.3 (release run, `b887df9`) | 1.2.1 (release run, `a059f7a`) | From |
|---|---|---|---|---|---|---|
| Power on the workload, partition, typical corner | 29.6 mW (goal of 1.1) | 15.7 mW (the partition of 1.3.2) | 15.7 mW | 15.7 mW | 15.8 mW | partition sign-off `power` |
| Power on the workload, chip less its pads | 57.5 mW (goal of 1.1) | 36.8 mW | 36.8 mW | 37.0 mW | 36.6 mW | top sign-off `power`, `goals` |
| Power on the workload, whole chip |  | 108.7 mW (71.9 mW pads) | 108.7 mW (71.9 mW pads) | 108.9 mW (71.9 mW pads) | 108.5 mW (71.9 mW pads) | top sign-off `power` |
| Core clock, setup at the slow corner, flat across both levels | 8.695 ns, 0.26 ns uncertainty, 5% OCV | +0.577 ns | +0.577 ns | +0.354 ns | +0.468 ns | own flat timing |
| Hold at the fast corner, flat | 0.05 ns uncertainty | +0.061 ns | +0.061 ns | +0.061 ns | +0.058 ns | own flat timing |
| Scan shift at 50 MHz, setup / hold, flat | 20.0 ns | as 1.3.2 | +3.662 / +0.079 ns | +3.389 / +0.082 ns | +3.230 / +0.077 ns | own flat timing |
| Partition alone, setup / hold |  | as 1.3.2 | +0.644 / +0.063 ns | +0.644 / +0.063 ns | +0.931 / +0.061 ns | partition sign-off |
| Top alone, setup / hold |  | +0.577 / +0.066 ns | +0.577 / +0.066 ns | +0.354 / +0.061 ns | +0.646 / +0.058 ns | top sign-off |
| Profile inputs, setup / hold at the pin | 4.5 ns max, 1.0 ns min | as 1.3.2 | +4.21 / +0.49 ns | +4.18 / +0.49 ns | +3.99 / +0.46 ns | timing sheet |
| Output ports against `clk_out` at their pins, setup / hold, 10 pF | 7.0 ns max, -1.0 ns min | +0.76 / +1.46 ns | +0.76 / +1.46 ns | +0.90 / +1.50 ns | +0.68 / +6.67 ns | timing sheet |
| Clock insertion from the pad, `clk_core` / `clk_prof`, slow corner | 3.5 ns | as 1.3.2 | 2.45 / 1.71 ns | 2.58 / 1.75 ns | 2.29 / 1.48 ns | own clock check |
| Static IR drop in function, top / partition / sum, worst rail | 2% / 1% / 3% | as 1.3.2 | 0.295% / 0.059% / 0.354% | 0.338% / 0.059% / 0.397% | 0.285% / 0.060% / 0.345% | sign-off `ir`, IR summary |
| Static IR drop in scan shift, top / partition / sum, worst rail | 2% / 1% / 3% | as 1.3.2 | 0.350% / 0.057% / 0.407% | 0.346% / 0.057% / 0.402% | 0.233% / 0.056% / 0.288% | own IR check, IR summary |
| Tracker cycles for a 512-run line, worst pair (every run new or ending) | 1,024 | as 1.3.2 | 1,024 | 1,024 | 1,024 | testbench, boundary run (sign-off `bench`, 16 of 16) |
| Tracker cycles for the worst line of the workload (`bench_line_cycles`) | 1,024 | as 1.3.2 | 853 | 853 | 853 | testbench, workload run |
| Run latency, completing word to run list | 20 cycles | as 1.3.2 | 14, constant | 14, constant | 14, constant | RTL assertions in every bench run |
| Die area | 7.45e6 um2 | as 1.3.2 | 7.377e6 um2 (2,716 um square) | 7.377e6 um2 (2,716 um square) | 7.377e6 um2 | sign-off `goals` |
| Utilization over the L-shaped core at placement, spares and SRAMs counted | 52.0% at most | 52.58% (as 1.3.2) | 52.58% (open, pending) | 52.51% (open, pending) | 53.28% | floorplan check |
| Utilization over the L when routed, every cell but fill and decap |  | as 1.3.2 | 53.73% | 53.73% | 54.23% | area tables (`runs/area_recovery.rst`) |
| Notch free of cells, macros, grid and routing | empty | as 1.3.2 | empty | empty | empty | floorplan check |
| Standard cells at synthesis, estimate | about 31,000 | 33,400 (17,187 top from the patched RTL) | 33,082 (16,213 partition, 16,869 top) | 33,082 (16,213 partition, 16,869 top) | 34,639 | sign-off `size` |
| Mutants caught by the main bench, top / partition | 26 of 30 drawn, 14 of 20 control | 24 and 16 (pending) | 24 and 16 / 26 and 18 (top below the bar on this machine, pending) | 24 and 16 / 26 and 18 (pending) | 23 and 16 / 26 and 18 | sign-off `mutants` |
| Coverage, lines and branches | 90% | 99.6% and 99.1% (top, patched RTL), 100% (partition) | 99.6% and 99.3% (top), 100% (partition) | 99.6% and 99.1% (top), 100% (partition) | as 1.3 | sign-off `coverage` |
| DRC, LVS, antennas | clean | as 1.3.2 | clean at both levels (extra rules left out at a release) | clean at both levels (extra rules left out at a release) | clean | sign-off |
| Antennas by the stricter deck (diodes only, as a driver joined only above does not count) | ratio 200 | no marker in the fix's GDS (31 rules, 38 minutes) | no marker in the top's GDS (31 rules, 39 minutes) | no marker in the top's GDS (31 rules, 50 minutes) | no marker | own run |
| Spare groups, partition / top | within 150 um of every register | as 1.3.2, one OR2 of the top taken | 27 / 80 groups, worst reach 118.6 / 139.3 um | 27 / 74 groups, worst reach 118.6 / **187.7 um, 30 top registers beyond** | 27 / 79, worst 117.0 / 142.8 um | own spare check |
| Metal-only fix: cells added / moved, nets rerouted | 0 / 0 | 0 / 0, 4 nets |  |  | 0 / 0, 4 nets | fix sign-off `frozen`, `goals` |

## Metal-only fixes

A fix after tape-out is made on the routed top of the frozen release, which make rebuilds from the release's own sources. Its RTL, model, case and Interface manual changes form a patch in `eco/` that make applies to a copy (`make eco-src`, `make eco-bench`), and the patched RTL is synthesized for the equivalence proof (`make synth-svendborg_aoi_eco`). The layout step is a script on the release's database (`eco/status_run_overflow.tcl`, for releases 1.2.1, 1.3.1 and 1.3.3): it finds the changed register and the spare by query, rewires the spare, destroys the wires of the touched nets alone, holds every other wire within 30 um of them as special wiring and routes them again incrementally on Metal1 to Metal5; the flow's final report, GDS, seal ring and fill steps then run as a variant of their own (`make final-svendborg_aoi_eco`). The fix has its own sign-off configuration, `signoff/svendborg_aoi_eco.toml`, with the top's limits and checks and a `[frozen]` comparison with the release's routed top (no cell added or moved, the base layers, pins, outline and clock tree kept, at most the four touched nets rerouted), and the project's own checks run on its layout (`make own-checks-eco`), with a comparison of the fix's GDS against the release's on every layer outside Metal1 to Metal5 and their vias (`make base-layers-eco`). `make signoff` builds and signs off the release and then the fix.

## Open items and weaknesses

`signoff/pending` holds three rows: the mutant checks of the top and of the fix (a fault of the command on this build machine, see Status) and the floorplan check's utilization (`floorplan:svendborg_aoi:utilization`, the project's own row). The project's own checks stand in the Makefile as before. These weaknesses remain, and the plan, the design review and the integration notes give them in full.

- **Utilization.** Release 1.3.2 places at 52.58% over the L against at most 52.0% (release 1.3: 52.51%; the six spare groups of the second pass add 2,318 um2). The outline and the spare groups are kept, synthesis already maps the logic for area, and most of the remaining buffers serve the library's fanout limit of eight; the attempts and the causes are in `runs/area_recovery.rst`.
- **Spare reach at the stop's edge.** The second pass of spare groups leaves registers that no free row brings nearer at the distance they have, up to 145 um before legalisation; in the channel between the output queue's SRAM and the east edge of release 1.3.2 they stand at up to 139.3 um on the final layout, 10.7 um inside the 150 um reach (design review G1, G2). Releases 1.3 and 1.3.1 keep their miss of 30 registers beyond reach.
- **Mutants at the bar.** The top's count depends on proofs that finish within the sign-off's processor limit: 26 of 30 on the build machine of an earlier session, 23 on the machines of release 1.1.1 and of releases 1.2 and 1.2.1, and 24 in releases 1.3 and 1.3.2 on the same machine as 1.2. Survivors that a legal input reaches are caught only outside the sign-off's bench: the partition's `free_q` of map word 13 stuck at 1 by the free_word run of `make bench`, since the sign-off's bench holds twelve runs and an extra bench of the partition does not build the chip's pads.
- **Spare flip-flops and the spare clock gate** can be taken by a fix only under a configuration that does not keep the clock tree, since a new sink changes it (design review, E4); no such fix has been made.
- **Spare reach** is measured in a straight line between centres (at most 150 um); a fix's wires run along the axes, up to 1.4 times that, and the groups hold no antenna diode, so a long new wire relies on the router's layer hops (design review, E1 and E5).
- **Smaller margins.** The flat setup slack fell from +0.847 ns (1.1.1) to +0.468 ns with the spares (1.2), to +0.354 ns in release 1.3 and back to +0.577 ns in release 1.3.2, on the output queue's SRAM read; the partition's own setup fell from +0.931 to +0.644 ns on its reset's recovery path, and the output ports' setup is +0.76 ns. The router's own timing read the `out_data[3:0]` paths at or below zero before sign-off; all stay inside their budgets at sign-off.
- **The routed repair** of the top runs without its design repair step, which stopped with an internal error of the router in its later rounds on the layouts with spares; the pads' pins under the board's load, which that step cannot mend, were the only limits it was called for (`runs/spare_cells.rst`).
- **The tracker's line boundary.** The worst 512-run pair takes 1,024 cycles by the line's count, but 1,025 to 1,026 cycles from one line's end to the next, since the load cycle between lines is in neither line's count (design review, T1). At the sensor's 1,178-cycle line period no overrun follows.
- **Size.** The design is about 7% over the statement of work's estimate of 31,000 cells (33,082 at synthesis in releases 1.3 and 1.3.2; 20% over in 1.0 and 12% in 1.2). No function was cut to approach it.
- **Clock-gate enables that are too narrow** are in the RTL and the netlist alike, so the equivalence proof cannot see them; the bench sees them only where a lost load changes a record. The wide enables of the tracker have RTL assertions (design review P7).
- **Test pins.** `test_mode`, `scan_en` and, in test mode, `rst_n` must change with the clocks stopped; no mode times a change of a gate's test enable (design review P3).
- **Memory access in scan shift** is checked only by `make bench`, whose memory watch looks inside the design, which the sign-off's bench may not.
- **No memory test access.** The SRAMs' BIST ports are tied off in this revision.

The own IR solution's error of 1.0 is closed: it solved the grid in a session with the Liberty loaded, where the timer's own power estimate was added to every instance's set power. It now solves without Liberty and equals the sign-off's function-mode figures exactly on the 1.0 layout (`runs/own_ir_function.rst`), and the shift figures above are from the corrected solution.

## Building and testing

The project needs the machine's `signoff` command, which is its sign-off (only SIGNOFF PASS signs a level off), OpenROAD-flow-scripts at `$FLOW_HOME`, the IHP SG13G2 kit at `$PDK_ROOT`, Verilator, Yosys, OpenROAD, KLayout, and the team's synthesis, place-and-route, simulation and equivalence tools. `tools/README.rst` lists them with the step that each one runs.

- `make ci` is the test command, and `.ci/run` calls it. It runs the sign-off's design, bench and mutant checks, takes the partition through global placement with its checks and its equivalence proof, runs the sign-off's early checks at both levels, holds both placed layouts to the floorplan and scan targets, and sees the floorplan and pad list checks fail on their planted cases.
- `make signoff` rebuilds both levels from a clean checkout to GDS, runs the sign-off command at each level, the partition first, and then the project's own checks (`scripts/checks.mk`: scan shift through every chain, four-state run after reset, flat timing across both levels in both modes, clock insertion and skew, IR drop in scan shift, the IR summary of both modes, the pad list against the layout, and the board timing sheet). `make own-checks-faults` sees each own check fail on its planted fault.
- `signoff run signoff/LEVEL.toml --release` applies the release bars at a level after `make signoff`, and `make signoff SIGNOFF_FLAGS=--release` applies them in the same pass. After the release's own checks, `make signoff` builds the metal-only fix (release 1.3.3 on release 1.3.2) and runs its sign-off (`signoff/svendborg_aoi_eco.toml`) and every own check on its layout. Releases 1.3.2 and 1.3.3 ran these steps as `make -k` targets in two clones (`runs/release_1_3_2.rst`).
- `make area-table` writes the standard-cell area of each level by class and by stage (`scripts/area_table.py`).
- `make views` writes the hand-off views of both levels under `build/views/` with a manifest (doc/integration.rst).
- `make bench` runs the testbench in Verilator, `make overload` runs the overload testbench, and `python3 tests/cases/gen_cases.py` regenerates the main testbench's cases from the reference model.
- `make load-share` measures each register's and memory port's activity in the workload run, and `make gate-list` lists every clock gate with its registers.

## Documents

- `doc/plan.rst`: the specification, with the processing, the tracker's cycle machine, power and clock gating, the floorplan, the power grid, the timing budgets and the size.
- `doc/interface.rst`: ports, pad list with package pins, frames, registers, records, scan shift and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings with their fixes and the runs that cover them.
- `doc/integration.rst`, `doc/timing_sheet.rst` and `doc/ir_summary.rst`: package, supplies, clocks, scan test, views, board timing and IR results.
- `tb/README.rst`: the testbenches, their runs and the mutants that no input reaches.
- `runs/`: the spare cells (`runs/spare_cells.rst`), the metal-only fix (`runs/eco_status_run_overflow.rst`), the run table (`runs/runs.csv`), a record of each run that decided something, the area recovery (`runs/area_recovery.rst`, with the area tables in `runs/area_tables/`), the release records (`runs/release_1_0.rst` to `runs/release_1_3_3.rst`) and the recorded sign-off figures (`runs/signoff.csv`).
