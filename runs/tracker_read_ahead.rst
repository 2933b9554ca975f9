Tracker read-ahead
==================

The plan's worst tracker line, 512 runs that are all new or ending after a 512-run line (every run of both lines a one-column conductor that shares nothing with the other line), took 1,027 cycles against the statement of work's 1,024, three of them the list reads before the first decision. The tracker now reads the next line's run list and previous list while the current line finishes, with a bypass for a read that meets the write of its own entry, and a line's count starts at its first possible decision (plan, Tracker). The reference model runs the same machine. The plan's change was reviewed before the RTL was written, and the answers stand in the design review's rows T1 to T10.

The case is driven through the chip's pins: ``THR_LOW`` and ``THR_HIGH`` both at 2,000, and per-column calibration offsets that bring run columns to 2,002 and the rest to 1,998, so that each run smooths to exactly the half level. It is the last part of the ``boundary`` run, and every run fails on a line statistics record or ``MAX_LINE_CYCLES`` reply above 1,024.

.. code-block:: text

   before (make bench-budget, tracker at the freeze)
   MAX_LINE_CYCLES: 1027 tracker cycles
   BENCH FAIL budget at 87277000 ps: largest count 1027 tracker cycles, over the budget of 1024
   after (same run)
   MAX_LINE_CYCLES: 512 tracker cycles
   MAX_LINE_CYCLES: 1024 tracker cycles

.. list-table::
   :header-rows: 1

   * - Figure
     - At the freeze
     - With read-ahead
   * - budget pair, second line (cycles)
     - 1,027
     - 1,024
   * - workload's worst line (``FIGURE line_cycles``)
     - 856
     - 853
   * - partition cells at synthesis
     - 18,682
     - 19,852
   * - partition setup / hold, sign-off
     - +0.462 / +0.075 ns
     - +0.707 / +0.061 ns
   * - top setup / hold, sign-off
     - +0.521 / +0.053 ns
     - +0.347 / +0.061 ns
   * - mutants caught by the main bench, top / partition
     - 23 / 27 of 30
     - 26 / 26 of 30

The partition's whole sign-off run on the changed RTL (layout built with the tracker change and the bond-pad fix, bench at commit ``2b42fc1``) passed 26 groups, among them bench, equivalence, rtl, slack, DRC and LVS. It failed the mutant bar at 25 of 30, with two new survivors of the redrawn set (bit 663 of the busy map, and a free-map word's first bit), and the recorded figures, which had moved with the change. The ``boundary`` run then gained lines that reach both survivors (commit ``16ab71c``), which brought both levels to 26 of 30, and the figures were recorded again. The top's slack on the same layouts was judged with ``--only slack,electrical`` before the whole runs.

The change costs 1,170 cells, about 440 for the bypass and 770 for forming the next free map in one cycle. From one line's done cycle to the next the worst pair still takes 1,025 cycles, 1,026 at the bound, since the load cycle is in neither line's count (design review, T1). At the sensor's 1,178-cycle line period no overrun follows.

Not run: the top's whole sign-off on these layouts ahead of the release run, which is its first whole run.
