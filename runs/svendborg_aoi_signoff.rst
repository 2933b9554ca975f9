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

In the final run every group but the mutants passed, among them lock, design, size, structure, bench, placement, crossings, equivalence, antenna, grid, parasitics, electrical, slack, coverage, corners, exceptions, constraints, clocks, sdc, macros, gate-level simulation, power, routing, IR drop, rtl and LVS. The DRC group, which at this level includes the density rules, was still running after 50 minutes when this record was written, so its result and the run's verdict are not given here. The flow's own run of the kit's density deck on this GDS passed (Activ 36.7%, GatPoly 15.8%, Metal1 to Metal5 at 44 to 53%), and the partition's DRC passed in its own run.
