Partition sign-off on the frozen RTL
====================================

The partition was rebuilt from the committed RTL with the tracker window of three (layout of 10:54, commit 7a45e3b and later for the flow) and the sign-off command was run on it whole, with ``--record``.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  lvs          11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1562 s
   figures: bench_line_cycles=856 synth_cells=18682 die_area_um2=1.3483e+06 core_area_um2=6.0525e+05 cell_area_um2=4.069e+05 power_mw=38.682 period_ns=8.695 setup_slack_ns=0.46194 hold_slack_ns=0.075258
   SIGNOFF PASS aoi_tracker: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The partition's own mutant draw caught 27 of 30 once the cases for a closing track wider than 512 columns, the free-number search in the last map word and a run over three tracks numbered right to left were added (24 before). The record check had nothing to compare on this first recorded run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run on the 10:40 layout (window of three, before the mutant cases)
     - This run
   * - verdict
     - FAIL (mutants 24 of 30, no record)
     - PASS
   * - setup / hold slack
     - 0.462 / 0.075 ns
     - 0.462 / 0.075 ns
   * - DRC, LVS
     - not reached / pass
     - pass / pass

The density rules are not part of the partition's limits; its metal density is made up by the chip's fill.
