Release 1.3
===========

Release 1.3 is release 1.2 with standard-cell area recovered on the same outline (``runs/area_recovery.rst``): registers that held a constant or equalled another are no longer built, the SRAM wrappers drive the masks and the read ports' unused inputs from the shift hold-off in place of tie cells, synthesis runs at its highest effort, and the partition keeps release 1.2's window channel. The function is unchanged, and the locked testbench passes as it stands.

The release was made in a clean clone on an empty build folder, with eight threads for the layouts and seven for each sign-off run, on the build machine of this session (15 cores of an Intel Xeon at 2.00 GHz, 47 GB). A second clean clone made release 1.3.1 at the same time (``runs/release_1_3_1.rst``). The clone was made at commit ``1593e29`` and fast-forwarded twice while it ran, to ``1af4880`` and ``b887df9``. Both steps changed only ``runs/signoff.csv``, whose figures a working build of the same sources recorded while the clones were building, and the sign-off runs that the record below gives ran after the second step. The partition's first sign-off run in the clone had read the figures of release 1.2 and failed its record check alone (setup slack and synthesized cells), with every other check passing and every figure equal to the recorded ones; it was run again after the first step and passed. The layouts were not touched by either step.

.. code-block:: text

   make -k final-aoi_tracker signoff-aoi_tracker final-svendborg_aoi signoff-svendborg_aoi own-checks \
        THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release
   SIGNOFF FAIL aoi_tracker (not signed off): 29 passed; failed: record      (first run, figures of 1.2)
   signoff run signoff/aoi_tracker.toml -j 6 --release
   SIGNOFF PASS aoi_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make -k signoff-svendborg_aoi own-checks THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release
   SIGNOFF FAIL svendborg_aoi (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   PASS chain 0 (prof_a[0] to out_data[0]): 1821 flops and 26 lockup latches, each bit out after 1821 clocks, 258 bits in order
   PASS setup/func/slow: worst slack 0.354 ns (at least 0), 0 endpoints miss
   PASS hold/func/fast: worst slack 0.061 ns (at least 0), 0 endpoints miss
   PASS insertion clk_core/func/slow: 2.577 ns (at most 3.5) over 7379 registers
   PASS ir function/VSS: top 0.338% (at most 2), partition 0.059% (at most 1), sum 0.397% (at most 3)
   PASS ir scan shift/VSS: top 0.346% (at most 2), partition 0.057% (at most 1), sum 0.402% (at most 3)
   PASS spares aoi_tracker: 3640 registers within 150 um of a group, worst 118.6 um
   FAIL spares svendborg_aoi: 30 of 3647 registers beyond 150 um of a group, worst 187.7 um at u_core.u_rules.g_event[1].end_record_q[15]$_DFF_P_ (group 71)
   PASS pad list: 80 pads of doc/interface.rst on the pads of build/svendborg_aoi/final.def

   make views
   PASS views aoi_tracker / svendborg_aoi: 12 files each in build/views/, commit b887df9013 (tree not clean)

   make own-checks-faults
   16 planted faults and cases, each failing its check as planted, none passing

The top's sign-off failed on its mutant check alone, 24 of 30 drawn mutants caught against 26, which stands in ``signoff/pending`` as a fault of the command on this build machine (the two undecided proofs below). Its record check passed on all 18 figures. Every own check passed but one: the spare check of the top found 30 registers beyond the 150 um reach, the worst at 187.7 um, in the rule checker's line-end records. The same placement rule as release 1.2 gave the top 74 groups in place of 79, since the rough placement of release 1.3's netlist, with 243 registers fewer, left fewer tiles with 400 registers or more, and no group stands near those records. The spare check was not run on the working layouts before the release, so the miss was first seen here. It is a miss of release 1.3 and of release 1.3.1, which share the layout. A first try after the release runs, on a working build, lowered the least share of free rows that a tile needs for a group from 5% to 2% in the top: it gave 75 groups and still left 27 registers beyond reach (worst 181.0 um, in the rule checker's violation record), so the cause is the registers' drift between the rough placement and the placement proper, which release 1.2's record of the spare cells met too, and not the tiles' free rows. Correcting it needs a rule that follows the placement proper, a new layout and new release runs, which this session had no time left for. The tree was not clean for ``make views``, because the own checks write the timing sheet, the IR summary and the IR maps into ``doc/``; those files are committed from this clone. ``make own-checks-faults`` saw every one of its 16 planted faults and cases fail its check.

The partition's and the top's final DEF files have the same SHA-256 checksums in both clones and in the working build (partition ``a94be166...``, top ``9f64b2e0...``). The stricter antenna deck (``signoff help closing``, IHP section) found no marker in the top's GDS, which holds the partition (31 rules, 50 minutes, on the GDS of the release 1.3.1 clone, whose DEF files are the same). The floorplan check on the placed layouts gave 52.51% utilization over the L, open in ``signoff/pending`` against its 52.0% bound, and passed every other item.

.. list-table:: Release 1.3 against release 1.2
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - top setup / hold, sign-off
     - +0.646 / +0.058 ns
     - +0.354 / +0.061 ns
   * - partition setup / hold, sign-off
     - +0.931 / +0.061 ns
     - +0.644 / +0.063 ns
   * - flat setup (slow) / hold (fast), function
     - +0.468 / +0.058 ns
     - +0.354 / +0.061 ns
   * - flat setup / hold, scan shift
     - +3.232 / +0.077 ns
     - +3.389 / +0.082 ns
   * - profile inputs, setup / hold at the pin (timing sheet)
     - +3.99 / +0.46 ns
     - +4.18 / +0.49 ns
   * - output ports ``out_data`` and ``out_valid``, setup / hold at the pin
     - +0.68 / +6.67 ns (release 1.2 record)
     - +0.90 / +1.50 ns
   * - clock insertion ``clk_core`` / ``clk_prof``, slow
     - 2.29 / 1.48 ns
     - 2.58 / 1.75 ns
   * - power, partition / chip / chip less pads
     - 15.78 / 108.48 / 36.58 mW
     - 15.74 / 108.91 / 37.01 mW
   * - IR drop, function / scan shift, sum of levels, worst rail
     - 0.345% / 0.288%
     - 0.397% / 0.402%
   * - utilization at placement over the L (floorplan check)
     - 53.28%
     - 52.51%
   * - cell area at placement / routed, partition + top
     - 815,522 / 849,290 um2
     - 788,277 / 831,478 um2
   * - utilization routed, every cell but fill and decap
     - 54.23%
     - 53.73%
   * - synthesized cells, partition / top (sign-off ``size``)
     - 16,879 / 17,756
     - 16,213 / 16,869
   * - spare groups, partition / top; worst reach
     - 27 / 79; 117.0 / 142.8 um
     - 27 / 74; 118.6 / 187.7 um (30 top registers beyond 150 um)
   * - mutants, top drawn / control; partition
     - 23 / 16; 26 / 18
     - 24 / 16; 26 / 18
   * - coverage, top lines / branches
     - 99.6% / 99.1%
     - 99.6% / 99.1%
   * - DRC, LVS, antennas (sign-off)
     - clean
     - clean (extra rules left out at a release of over 10,000 cells)

Flat setup fell by 0.11 ns and the top's own setup by 0.29 ns, to the path from the rule checker's record buffer read pointer to the output queue's write data, which the RTL change touches (the records' constant bits are now put back where a record enters the buffer). Both stay above the +0.2 ns that asks for a reason, and the output ports stay above +0.3 ns. The partition's setup margin fell by 0.29 ns on the reset's recovery path from ``rst_core_n``, through the reset's buffer tree, which the layouts place differently from run to run (``runs/area_recovery.rst``). Area was the aim, and these margins bought nothing that the area table shows: they are the spread of the layouts, not a trade.

Mutant proofs
-------------

The mutant proofs' logs of both levels and of the fix are kept with the release build (``build/signoff/*/mutants/proofs``), outside the repository. The processor is an Intel Xeon at 2.00 GHz with 15 cores. Each proof runs under a processor limit of 20 s. In the top's draw, mutant 14 (``!second_beat_q`` in ``head_pop``) and mutant 27 were proved equivalent in 0.04 and 0.05 s and replaced, and control mutant 108 likewise. Mutant 10 (the subtraction's constant in edge extraction) ended at the 20 s limit with no output, and mutant 30 (the ``bit_in_word`` constant) ended after 7 frames at the proof's limit of 8 frames, in 0.01 s. Neither is decided, so both count as survivors, and the top reaches 24 of 30. The ``tool:`` rows in ``signoff/pending`` stand with these figures.
