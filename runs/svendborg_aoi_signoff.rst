Chip top sign-off on the final layout
=====================================

The top was rebuilt from the frozen RTL with the partition's views of 10:54 and then with the signal ports ended on the bond pads' Metal5 (layout of 12:04), and the sign-off command was run on it whole, with ``--record``, after the partition's own whole run had passed.

A first whole run, on the layout of 11:07, was stopped in its decks because the layout was rebuilt under it. Its finished groups showed three pending rows with nothing under them (the reset bypass, now a kit mux cell, the FIFO pointer synchronizers, whose first stages are now stitched straight to their second stages, and a capacitance miss that the rebuilt repair cleared), one stale crossing entry, and the 54 pad nets on TopMetal2. The rows and the entry were removed, and the ports were moved to Metal5.

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 46 s
   PASS  slack        45 of 45 items passed, 203 s
   PASS  routing      5 of 5 items passed, 564 s
   OPEN  mutants      1 of 2 items passed, 793 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   PASS  ir           2 of 2 items passed, 794 s
   PASS  rtl          7 of 7 items passed, 2118 s
           note: not a full proof: 84 of 12945 compare points rest on 20000 random cycles
   PASS  lvs          26 of 26 items passed, 2876 s

.. list-table::
   :header-rows: 1

   * - Item
     - Run on the 11:07 layout (stopped)
     - Final run
   * - crossings
     - FAIL (stale rows and entry)
     - PASS
   * - electrical
     - FAIL (stale row)
     - PASS
   * - routing
     - OPEN (pad nets on TopMetal2)
     - PASS
   * - mutants
     - OPEN, 25 of 30
     - OPEN, 25 of 30

In the final run 28 groups passed, among them lock, design, size, structure, bench, placement, crossings, equivalence, antenna, grid, parasitics, electrical, slack, coverage, corners, exceptions, constraints, clocks, sdc, macros, gate-level simulation, power, routing, IR drop, rtl, LVS, levels and goals. The verdict was SIGNOFF FAIL, on the DRC group after 89 minutes, with the mutants open.

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 5327 s
           fail rule/Pad.gR: 1680 of 'Min. recommended TopMetal1 (within dfpad) enclosure of TopVia2 = 1.40' at (2645.39, 2324.40) ...
           fail rule/Pad.kR: 13068 of 'TopVia2 under Pad not allowed ...' at (2361.64, 2609.04) ...
           note: not counted: 950 markers inside black boxes, where a bond pad meets its I/O cell
   figures: bench_line_cycles=856 synth_cells=17453 cell_area_um2=4.133e+05 power_mw=148.3 period_ns=8.695 setup_slack_ns=0.52105 hold_slack_ns=0.053361
   SIGNOFF FAIL svendborg_aoi (not signed off): 28 passed; failed: drc; open: mutants

Both rules mark TopVia2 in the top's own geometry inside or under the pad openings, all along the pad ring. Which of the ring's connections to the pads places them was not traced before the session ended, so no fix was tried; the two rules stand in the pending list with their counts. The density rules passed.
