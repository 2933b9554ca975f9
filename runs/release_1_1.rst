Release 1.1
===========

Release 1.1 is release 1.0 with clock gating (``runs/clock_gating.rst``). It was built from commit ``b9aedad`` in a fresh clone with an empty build folder, in one session from 23:40 to 02:10, when the top's release run ended: ``make signoff`` (127 minutes), ``signoff run --release`` at each level into a folder of its own, the partition's after its level had passed in ``make signoff`` and the top's beside the top's own checks, then ``make views`` and ``make own-checks-faults``. The partition is signed off. The top is not: its mutant check stands open, and the project's clock check found the insertion 16 ps over its target.

A first attempt from commit ``769016f`` was stopped when the partition's antenna check failed on a track-state address net (ratio 256 against 200). The clean build had placed the partition differently from the incremental build that the earlier runs judged: the flow's repair margins stood in the clock-tree group of the configuration, so the incremental build had placed the partition without the 0.3 ns setup margin that the floorplan's repair also reads. The margins now stand in the floorplan group, the partition puts a diode beside each SRAM signal input, and both levels were built afresh and judged again before this run.

.. code-block:: text

   first attempt, 769016f, make signoff at the partition
   FAIL  antenna      0 of 1 items passed, 82 s
           fail nets: 1 nets break an antenna rule: net1930 on Metal4 at u_state0.u_macro/A_ADDR[3] (ratio 256.30, at most 200.00)
   the same check on the rebuilt partition (b234aea, 256 diodes at the SRAM inputs)
   PASS  antenna      1 of 1 items passed, 46 s

.. code-block:: text

   make signoff
   SIGNOFF PASS aoi_tracker: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN svendborg_aoi (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
   FAIL insertion clk_core/func/slow: 3.516 ns (at most 3.5) over 7610 registers, latest u_core.u_rules.run_count_q[3]$_DFF_P_/CLK, the partition's up to 3.207
   FAIL insertion clk_scan/shift/slow: 3.516 ns (at most 3.5) ...
   10 passed, 2 failed        (clock check; every other own check passed)
   exit 2

   signoff run signoff/aoi_tracker.toml --release
   SIGNOFF PASS aoi_tracker: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/svendborg_aoi.toml --release
   SIGNOFF FAIL svendborg_aoi (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

   make views
   PASS views aoi_tracker: 12 files in build/views/aoi_tracker, commit b9aedadfc1 (tree not clean), 2 s
   PASS views svendborg_aoi: 12 files in build/views/svendborg_aoi, commit b9aedadfc1 (tree not clean), 14 s

The lock check had nothing to compare in the clone, which stands apart from the lock's folder; the lock passed in the working tree before the release commit. The tree was not clean at ``make views`` because the own checks write the board timing sheet, the IR summary and its two maps into ``doc/``; those files and the layout pictures were then committed as generated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Chip top
   * - power on the workload, typical corner
     - 16.02 mW (goal 29.6; 1.0: 39.50)
     - 110.08 mW, 38.19 mW less the pads (goal 57.5; 1.0: 148.58 and 76.67)
   * - setup / hold, sign-off
     - +0.866 / +0.066 ns
     - +0.885 / +0.079 ns
   * - setup / hold in scan shift, sign-off
     - +12.171 / +0.066 ns
     - +2.948 / +0.089 ns
   * - flat timing across both levels, func / shift
     - 
     - +0.818 / +0.074 ns, +2.948 / +0.066 ns
   * - clock insertion from the pad, slow corner
     - up to 3.21 ns within the chip
     - 3.516 ns ``clk_core`` (limit 3.5, miss), 1.910 ns ``clk_prof``
   * - mutants caught by the main bench, drawn / control
     - 26 of 30 / 18 of 20
     - 23 of 30 (open) / 16 of 20
   * - coverage, lines / branches
     - 100% / 100%
     - 99.6% / 99.1%
   * - static IR drop in function, worst rail (sign-off)
     - 0.059%
     - 0.405%
   * - static IR drop in scan shift, worst rail (own check)
     - 0.061% (24.9 mW on the grid)
     - 0.315% (51.4 mW on the grid)
   * - DRC, LVS, antennas
     - clean
     - clean (density judged at the top over the whole chip)
   * - cells at synthesis
     - 16,879
     - 17,789
   * - clock gates / flops behind them
     - 72 / 3,050
     - 121 / 3,478
   * - scan chains
     - 913 to 914 flops, no lockup latch
     - 1,884 to 1,888 flops, 2 to 22 lockup latches
   * - board timing sheet, profile inputs / outputs (setup, hold)
     - 
     - +4.04 / +0.61 ns, +1.04 / +6.03 ns

The own checks passed but for the insertion: scan shift through the four chains of each level, the four-state run after reset, flat timing at both modes and corners, skew at the port registers, IR drop in scan shift (now solved without Liberty, ``runs/own_ir_function.rst``), the IR summary of both modes, the pad list against the final DEF (80 of 80) and the board timing sheet against the pad list. ``make own-checks-faults`` then saw every own check fail on its planted fault, the new load-share fault included. The own IR check's count of annotated pins in the partition read 76,766 of 76,761 signal pins; the excess was not traced.

The stricter antenna deck of the machine's notes (a run-time copy of the kit's deck in which a gate counts only diodes, not a driver that a higher metal joins) ran on the top's final GDS, which holds the partition, in 52 minutes and gave no marker over its 31 rules. Release 1.0 had not run it.

CI (``.ci/run`` with an empty HOME, four threads) passed on the release commit in 13 minutes.

Open after this release: the top's mutant check (23 of 30 drawn, in ``signoff/pending``, ``tb/README.rst``) and the clock insertion (a row of the project's own in ``signoff/pending``, added after this run), 16 ps over at the slow corner. No ECO was run on the release layouts.
