Chip top sign-off on the final layout
=====================================

The top was rebuilt from the frozen RTL with the partition's views of 10:54 and then with the signal ports ended on the bond pads' Metal5 (layout of 12:04), and the sign-off command was run on it whole, with ``--record``, after the partition's own whole run had passed.

A first whole run, on the layout of 11:07, was stopped in its decks because the layout was rebuilt under it. Its finished groups showed three pending rows with nothing under them (the reset bypass, now a kit mux cell, the FIFO pointer synchronizers, whose first stages are now stitched straight to their second stages, and a capacitance miss that the rebuilt repair cleared), one stale crossing entry, and the 54 pad nets on TopMetal2. The rows and the entry were removed, and the ports were moved to Metal5.

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  slack        45 of 45 items passed
   PASS  routing      5 of 5 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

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
