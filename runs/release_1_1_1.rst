Release 1.1.1
=============

Release 1.1.1 is release 1.1 with the top's new clock tree and its hold repair on extracted wires (``runs/clock_insertion.rst``), and with the overload testbench as an extra bench of the top's mutant and coverage checks (``tb/README.rst``). The RTL, the partition's layout and the pads are those of release 1.1. It was built from commit ``feb48e2`` in a fresh clone with an empty build folder, in one session from 04:54 to 07:24: ``make signoff`` (04:54 to 07:23), ``signoff run --release`` at each level into a folder of its own, both beside the top's whole run, then ``make views``. The partition is signed off. The top is not: its mutant check stands open, as in release 1.1, and every other check and every own check passed.

A first attempt from commit ``c5a20f5`` was stopped during the top's whole run, when a whole run of the top in the working tree on the same layout had failed the ``record`` check: the recorded figures in ``runs/signoff.csv`` were still release 1.1's (chip less pads 38.19 mW, now 37.39 mW, outside the 2% band). The figures were recorded again on that layout (``signoff run --record`` with the checks that give them) and committed, and the release started afresh.

.. code-block:: text

   make signoff
   SIGNOFF PASS aoi_tracker: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF OPEN svendborg_aoi (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
   PASS insertion clk_core/func/slow: 2.411 ns (at most 3.5) over 7610 registers, latest u_core.u_config.max_line_cycles_q[8]$_DFFE_PN0P_/CLK, the partition's up to 2.128
   8 passed, 0 failed        (flat timing)
   12 passed, 0 failed       (clock check)
   PASS timing sheet: 54 signal ports on the pads of the final layout, 8 scan pins, written to doc/timing_sheet.rst

   signoff run signoff/aoi_tracker.toml --release
   SIGNOFF PASS aoi_tracker: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/svendborg_aoi.toml --release
   SIGNOFF FAIL svendborg_aoi (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

   make views
   PASS views aoi_tracker: 12 files in build/views/aoi_tracker, commit feb48e28c6 (tree not clean), 1 s
   PASS views svendborg_aoi: 12 files in build/views/svendborg_aoi, commit feb48e28c6 (tree not clean), 10 s

The lock check had nothing to compare in the clone, which stands apart from the lock's folder. The top's layout in the clone is the one judged in the working tree: its final DEF and netlist have the same checksums, and so have the partition's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Chip top
   * - power on the workload, typical corner
     - 16.02 mW (goal 29.6; 1.0: 39.50)
     - 109.28 mW, 37.39 mW less the pads (goal 57.5; 1.1: 110.08 and 38.19)
   * - setup / hold, sign-off
     - +0.866 / +0.066 ns
     - +0.847 / +0.087 ns
   * - flat timing across both levels, func / shift
     -
     - +0.847 / +0.074 ns, +3.227 / +0.066 ns
   * - clock insertion from the pad, slow corner
     - up to 2.13 ns within the chip
     - 2.411 ns ``clk_core`` (limit 3.5), 1.657 ns ``clk_prof``
   * - mutants caught by the main bench, drawn / control
     - 26 of 30 / 18 of 20
     - 23 of 30 (open) / 16 of 20, and 18 of 20 with the overload testbench
   * - coverage, lines / branches
     - 100% / 100%
     - 99.6% / 99.1% by the main bench
   * - static IR drop in function, worst rail (sign-off)
     - 0.059%
     - 0.359%
   * - static IR drop in scan shift, worst rail (own check)
     - 0.061%
     - 0.288%
   * - DRC, LVS, antennas
     - clean
     - clean (density judged at the top over the whole chip)
   * - cells at synthesis
     - 16,879
     - 17,789
   * - top clock buffers
     -
     - 1,013 (1.1: 1,530)
   * - scan chains
     - 913 to 914 flops, no lockup latch
     - 1,884 to 1,888 flops, 2 to 22 lockup latches
   * - board timing sheet, profile inputs / outputs (setup, hold)
     -
     - +4.21 / +0.58 ns, +1.34 / +5.95 ns

The own checks all passed: scan shift through the four chains of each level, the four-state run after reset, flat timing at both modes and corners, clock insertion and skew at the port registers, IR drop in scan shift, the IR summary of both modes, the pad list against the final DEF (80 of 80) and the board timing sheet against the pad list. The tree was not clean at ``make views`` because the own checks write the board timing sheet, the IR summary and its two maps into ``doc/``; those files were then committed as generated. ``make own-checks-faults`` then ran in the release clone after ``make views`` (1 minute 44 seconds), and each of its 12 planted faults failed its check.

The stricter antenna deck of the machine's notes ran on the top's final GDS from the working tree, whose layout is the release's, in 44 minutes and gave no marker.

CI (``.ci/run`` with an empty HOME, four threads) passed on the release commit in 12 minutes 46 seconds, with the overload testbench in its mutant check.

Open after this release: the top's mutant check (23 of 30 drawn, in ``signoff/pending``, ``tb/README.rst``). No ECO was run on the release layouts beyond the routed hold repair, which is a step of the top's flow.
