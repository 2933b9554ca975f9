Release 1.0
===========

Release 1.0 was built from commit ``339f963`` in a fresh clone with an empty build folder, in one session from 16:57 to 19:13: ``make signoff`` (132.5 minutes), ``signoff run --release`` at each level beside the whole runs, each into a folder of its own, and ``make views``. Every step passed.

.. code-block:: text

   make signoff
   SIGNOFF PASS aoi_tracker: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS svendborg_aoi: 31 passed; not applicable: frozen, rebuilt, faults
   3 passed, 0 failed        (own IR check in scan shift, last of the own checks)
   exit 0

   signoff run signoff/aoi_tracker.toml --release
   SIGNOFF PASS aoi_tracker: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   signoff run signoff/svendborg_aoi.toml --release
   SIGNOFF PASS svendborg_aoi: 31 passed; not applicable: frozen, rebuilt, faults

   make views
   PASS views aoi_tracker: 12 files in build/views/aoi_tracker, commit 339f9636a4 (tree not clean)
   PASS views svendborg_aoi: 12 files in build/views/svendborg_aoi, commit 339f9636a4 (tree not clean)

The tree was not clean at ``make views`` because the own checks of ``make signoff`` write the board timing sheet, the IR summary and its two maps into ``doc/``. Those four files were then committed as generated. The layouts are the same as those of the earlier runs on the read-ahead RTL: the final DEF of each level had the same checksum in the trial build and in this one, at eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Chip top
   * - setup / hold, sign-off
     - +0.707 / +0.061 ns
     - +0.347 / +0.061 ns
   * - setup / hold in scan shift, sign-off
     - +12.012 / +0.129 ns
     - +2.420 / +0.098 ns
   * - flat timing across both levels, func / shift
     - 
     - +0.347 / +0.061 ns, +2.420 / +0.071 ns
   * - mutants caught by the main bench, drawn / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 17 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 99.5% / 98.9%
   * - static IR drop in function, worst rail
     - 0.093%
     - 0.370%
   * - static IR drop in scan shift, worst rail (own check)
     - 0.070%
     - 0.444%
   * - DRC markers
     - 0
     - 0 (950 inside the kit's pads, not counted)
   * - LVS
     - clean
     - clean
   * - cells at synthesis
     - 19,852
     - 17,457
   * - power on the workload, typical corner
     - 39.5 mW
     - 148.6 mW
   * - clock insertion from the pad, slow corner
     - 
     - 2.64 ns ``clk_core``, 1.32 ns ``clk_prof``

The release runs skip the kit's extra DRC rules at this size, which the whole runs of ``make signoff`` ran. The own checks passed: scan shift through the four chains of each level (913 to 914 flops in the partition, 1,885 at the top with 2 to 21 lockup latches), the four-state run after reset, flat timing at both modes and corners, clock insertion and skew, IR drop in scan shift, the IR summary of both modes, the pad list against the final DEF (80 of 80) and the board timing sheet against the pad list.

A first attempt from commit ``6e7cc31`` was stopped after the partition had passed, because the top's crossing check found three scan chains that enter the partition from a profile-domain lockup latch, which the layout with the read-ahead stitched for the first time and no entry listed. The entry was added and checked on the same layout with ``--only crossings`` before the run above was started.

CI (``.ci/run`` with an empty HOME, four threads) passed on the release commit in 10 minutes.

Not run: the planted faults of the own checks (``make own-checks-faults``) on the release layouts, and the stricter antenna deck of the machine's notes.
