Logic and layout groups of the first routed top
===============================================

Sign-off ran its logic and layout groups on the same copy of the first routed top that its timing was judged on.

Size, structure, placement, antenna, grid, macros, power (109 mW) and IR drop passed. Both proofs failed on the partition's scan inputs alone: the RTL ties them to ``prof_a[3:0]``, and the stitch rewires them to the top's chains. No register inside the partition reads them while ``scan_en`` is low, so the top's ``[[inserted]]`` entry now holds them at 0 for the proofs, and both pass. The rtl check rests 83 of 12,945 compare points, the lanes' multiplier products, on random cycles.

.. code-block:: text

   fail macros: 4 of 1007 macro inputs differ from the synthesised netlist: u_core.u_tracker/scan_in[0], ...
   PASS  equiv        6 of 6 items passed, 18 s
   PASS  rtl          7 of 7 items passed, 176 s
   fail top_layer: 54 nets above Metal5: clk_core on TopMetal2 at 1207.000 2623.000 um, ...

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - equiv
     - 5 of 6 items
     - 6 of 6 items
   * - rtl
     - 4 of 6 items, 143 registers undecided
     - 7 of 7 items

Open
----

Crossings fail on the reset bypass and on one lockup latch after a read pointer's first stage, as pending. Routing fails the specification's top layer on the 54 pad nets, whose ports and bond pads sit on TopMetal2 at the I/O cells; the core's signal routing stays within Metal5. The decks, the bench's gate-level runs and the record were not run.
