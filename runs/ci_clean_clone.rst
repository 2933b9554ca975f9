CI in a clean clone
===================

``.ci/run`` was run in a fresh clone of main with an empty HOME, as CI runs it, to see that every stage of ``make ci`` is reached from nothing and to time it.

The first run skipped the partition's early check without a word: a target that is declared phony takes no pattern rule, so ``early-aoi_tracker`` had nothing to do. The early and floorplan targets are no longer phony. The top's synthesis then stopped on its content stamp, which hashes the partition's slow view before any rule has built it. CI now builds the partition through its views ahead of the top's synthesis. The install step had also reinstalled ``python3`` and removed a package of the image, so it now installs only ``make`` and ``gawk``.

In the second run every stage ran, in 5 min 55 s on 8 threads. Only the bench failed, in six of its eleven runs, on RTL that was still being written. In the third, on the finished RTL, the bench passed and the mutants ran (3 min 15 s of the 6 min 58 s). They caught 22 of 30 in the whole design against the 85% bar, and 21 on a repeat, since a mutant still undecided after about a minute counts as a survivor. That miss stood in the pending list, so CI reported it as open. In a fourth run, with the scan-shift bench counted beside the main one, they caught 26 of 30 and passed, and the pending row went; every stage of CI then passed, in 6 min 39 s.

.. code-block:: text

   PASS scan: 4 chains of 918, 919, 918, 919 flops                      (partition)
   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...
   PASS utilization: 52.4% over the L (0.805 mm2 of cells, 1.071 mm2 of SRAM, 3.581 mm2), target 52 +- 3%
   PASS scan: 4 chains of 1914, 1915, 1914, 1915 flops                  (top)
   fail all: 73.333 % (at least 85), 22 of 30 caught (2 others proved equivalent)   (third run)

.. list-table::
   :header-rows: 1

   * - Stage
     - First run
     - Second run
     - Third run
   * - bench
     - design files missing
     - 9 of 15 items
     - 15 of 15 items
   * - mutants
     - not run
     - not run
     - 73% of 30, open
   * - partition placement, floorplan check, equivalence
     - pass
     - pass
     - pass
   * - early runs, partition and top
     - partition skipped, top not reached
     - both PARTIAL with every check passing
     - the same
   * - top placement and floorplan check
     - not reached
     - 9 of 9 items
     - 9 of 9 items, 52.1% over the L
   * - time
     - 2 min 5 s, stopped early
     - 5 min 55 s
     - 6 min 58 s
