Partition's timing, layout and logic groups on the CI build
===========================================================

Sign-off ran its timing, layout and logic groups on the partition that the clean CI run had taken to its views, with the finished RTL.

Nineteen checks passed, timing among them in both modes at every corner, and power and IR drop from the chip's testbench now that it builds. Structure failed only on the configuration: the stitch now adds a lockup latch only where a chain changes clock net, the partition's chains stay on one, and the ``[[allow]]`` entry for lockup latches matched nothing. The entry is gone, and structure passes.

.. code-block:: text

   fail listed: 1 [[allow]] names that match no finding: latch scan_lockup_*
   figures: ... cell_area_um2=4.2292e+05 ... power_mw=40.224 period_ns=8.695 setup_slack_ns=0.77062 hold_slack_ns=0.052945

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier routed partition
     - CI build
   * - setup slack
     - 0.866 ns
     - 0.771 ns
   * - hold slack
     - 0.055 ns
     - 0.053 ns
   * - cell area
     - 433,410 um2
     - 422,920 um2
   * - checks passing of those run
     - 16 (sdc, rtl, power and ir failing)
     - 20 after the structure fix

Design, bench, coverage, mutants, gatesim, the decks, levels and the record were not run here.
