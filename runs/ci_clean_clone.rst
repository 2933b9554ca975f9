CI in a clean clone
===================

``.ci/run`` was run in a fresh clone of main with an empty HOME, as CI runs it, to see that every stage of ``make ci`` is reached from nothing and to time it.

The first run skipped the partition's early check without a word: a target that is declared phony takes no pattern rule, so ``early-aoi_tracker`` had nothing to do. The early and floorplan targets are no longer phony. The top's synthesis then stopped on its content stamp, which hashes the partition's slow view before any rule has built it. CI now builds the partition through its views ahead of the top's synthesis. The install step had also reinstalled ``python3`` and removed a package of the image, so it now installs only ``make`` and ``gawk``.

In the second run every stage ran, in 5 min 55 s on 8 threads. Only the bench failed, in six of its eleven runs, on RTL that was still being written.

.. code-block:: text

   PASS scan: 4 chains of 918, 919, 918, 919 flops                      (partition)
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...
   PASS utilization: 52.4% over the L (0.805 mm2 of cells, 1.071 mm2 of SRAM, 3.581 mm2), target 52 +- 3%
   PASS scan: 4 chains of 1914, 1915, 1914, 1915 flops                  (top)

.. list-table::
   :header-rows: 1

   * - Stage
     - First run
     - Second run
   * - bench
     - design files missing
     - 9 of 15 items
   * - partition placement, floorplan check, equivalence
     - pass
     - pass
   * - early runs, partition and top
     - partition skipped, top not reached
     - both PARTIAL with every check passing
   * - top placement and floorplan check
     - not reached
     - 9 of 9 items
   * - time
     - 2 min 5 s, stopped early
     - 5 min 55 s

Mutants were not run, since they need every run of the bench to pass first.
