Release 1.3.2
=============

Release 1.3.2 is release 1.3 with every register of the top within reach of a spare group again. Release 1.3 failed the project's spare check in its release runs, with 30 registers of the top up to 187.7 um from a group (``runs/release_1_3.rst``). A second pass of spare groups now follows the placement proper at both levels (plan, Spare cells). It added six groups to the top, 80 in all, and none to the partition, whose final DEF is the same as release 1.3's. The RTL, the constraints and the rest of the flow are those of release 1.3. Release 1.3.2 supersedes release 1.3, and release 1.3.3 makes the fix of ``status[3]`` on it (``runs/release_1_3_3.rst``).

The release was made in a clean clone on an empty build folder, with eight threads for the layouts and six or seven for each sign-off run, on the build machine of this session (15 cores of an Intel Xeon at 2.00 GHz, 47 GB). A second clean clone made release 1.3.3 at the same time. The clone was made at commit ``5fd79b8`` and fast-forwarded once, to ``bf961c1``, before the top's sign-off. That step changed only ``runs/signoff.csv``, whose figures of the top and of the fix a working build of the same sources had recorded from whole sign-off runs while the clones were building. The partition's sign-off ran before the step and read the same partition figures as after it, since the partition did not change. The layouts were not touched by the step.

.. code-block:: text

   make -k final-aoi_tracker signoff-aoi_tracker final-svendborg_aoi THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release
   spares: 6 groups added after the placement proper                          (top; partition: 0)
   SIGNOFF PASS aoi_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make -k signoff-svendborg_aoi own-checks THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release
   SIGNOFF FAIL svendborg_aoi (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   PASS setup/func/slow: worst slack 0.577 ns (at least 0), 0 endpoints miss
   PASS hold/func/fast: worst slack 0.061 ns (at least 0), 0 endpoints miss
   PASS insertion clk_core/func/slow: 2.451 ns (at most 3.5) over 7379 registers
   PASS ir function/VSS: top 0.295% (at most 2), partition 0.059% (at most 1), sum 0.354% (at most 3)
   PASS ir scan shift/VSS: top 0.350% (at most 2), partition 0.057% (at most 1), sum 0.407% (at most 3)
   PASS spares aoi_tracker: 3640 registers within 150 um of a group, worst 118.6 um
   PASS spares svendborg_aoi: 3647 registers within 150 um of a group, worst 139.3 um (group 74)
   PASS pad list: 80 pads of doc/interface.rst on the pads of build/svendborg_aoi/final.def

   make views
   PASS views svendborg_aoi: 12 files in build/views/svendborg_aoi, commit bf961c10dc (tree not clean)

The partition gave SIGNOFF PASS with the release bars. The top's sign-off failed on its mutant check alone, 24 of 30 drawn mutants caught against 26, which stands in ``signoff/pending`` as a fault of the command on this build machine (Mutant proofs, below). Its record check passed. Every own check passed, the spare check among them, and the scan shift passed through all eight chains. The tree was not clean for ``make views``, because the own checks write the timing sheet, the IR summary and the IR maps into ``doc/``; those files are committed from this clone. The partition's and the top's final DEF files have the same SHA-256 checksums in both clones and in the working build (partition ``a94be166...``, as release 1.3; top ``cba12c2f...``). The floorplan check on the placed layouts gave 52.58% utilization over the L, open in ``signoff/pending`` against its 52.0% bound, and passed every other item.

.. list-table:: Release 1.3.2 against release 1.3
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.3.2
   * - top setup / hold, sign-off
     - +0.354 / +0.061 ns
     - +0.577 / +0.066 ns
   * - partition setup / hold, sign-off
     - +0.644 / +0.063 ns
     - +0.644 / +0.063 ns (the same layout)
   * - flat setup (slow) / hold (fast), function
     - +0.354 / +0.061 ns
     - +0.577 / +0.061 ns
   * - flat setup / hold, scan shift
     - +3.389 / +0.082 ns
     - +3.662 / +0.079 ns
   * - profile inputs, setup / hold at the pin (timing sheet)
     - +4.18 / +0.49 ns
     - +4.21 / +0.49 ns
   * - output ports ``out_data`` and ``out_valid``, setup / hold at the pin, both modes
     - +0.90 / +1.50 ns
     - +0.76 / +1.46 ns
   * - clock insertion ``clk_core`` / ``clk_prof``, slow
     - 2.58 / 1.75 ns
     - 2.45 / 1.71 ns
   * - power, partition / chip / chip less pads
     - 15.74 / 108.91 / 37.01 mW
     - 15.74 / 108.74 / 36.84 mW
   * - IR drop, function / scan shift, sum of levels, worst rail
     - 0.397% / 0.402%
     - 0.354% / 0.407%
   * - utilization at placement over the L (floorplan check)
     - 52.51%
     - 52.58%
   * - utilization routed, every cell but fill and decap
     - 53.73%
     - 53.73%
   * - synthesized cells, partition / top (sign-off ``size``)
     - 16,213 / 16,869
     - 16,213 / 16,869
   * - spare groups, partition / top; worst reach
     - 27 / 74; 118.6 / 187.7 um (30 top registers beyond 150 um)
     - 27 / 80; 118.6 / 139.3 um
   * - mutants, top drawn / control; partition
     - 24 / 16; 26 / 18
     - 24 / 16; 26 / 18
   * - coverage, top lines / branches
     - 99.6% / 99.1%
     - 99.6% / 99.3%
   * - DRC, LVS, antennas (sign-off)
     - clean
     - clean (extra rules left out at a release of over 10,000 cells)

The top's worst setup path is now the output queue's SRAM read into its capture register (+0.577 ns), where release 1.3's was the record buffer's read pointer into the queue's write data, which this layout gives more room. The output ports lost 0.14 ns of setup and stay above the +0.3 ns that asks for a reason. The six new groups stand at both ends of the channel between the output queue's SRAM and the core's east edge, two north of the partition, one west and one east of it. One of them stands just outside the 60 um margin of the east pad fence, and the output budgets above are measured with it in place.

Mutant proofs
-------------

The mutant proofs' logs of both levels and of the fix are kept with the release build (``build/signoff/*/mutants/proofs``), outside the repository. The processor is an Intel Xeon at 2.00 GHz with 15 cores, and each proof runs under a processor limit of 20 s. In the release run the top's mutants 14 (``!second_beat_q`` in ``head_pop``) and 27 were proved equivalent in 0.03 s and replaced. The logs of mutant 10 (the subtraction's constant in edge extraction) and mutant 30 (the ``bit_in_word`` constant) are empty: both proofs ended at the processor limit before they wrote a line, while two sign-off runs shared the machine. A run of the check alone on release 1.3's sources earlier the same day, on the idle machine, ended both proofs after 7 frames at the proof's limit of 8, in 0.01 s. Neither is decided in any run on this machine, so both count as survivors, and the top reaches 24 of 30. The ``tool:`` rows in ``signoff/pending`` stand with these figures.

Stricter antenna deck
---------------------

The stricter antenna deck (``signoff help closing``, IHP section) found no marker in the top's GDS of this clone, which holds the partition (31 rules, 39 minutes). ``make own-checks-faults`` saw every one of its 16 planted faults and cases fail its check.
