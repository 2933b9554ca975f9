Partition density
=================

The window channel is sized from the cell area at ``WINDOW_UTILIZATION``, and every mm2 of the partition is taken from the chip's L-shaped core. The first layouts used 0.6, which left 57% of the rows filled after routing, slack of 0.6 ns and more, and no overflow. Both densities below were run from the same RTL (commit 4902be6) and the same settings otherwise, to GDS.

At 0.7 the channel is 393 um instead of 452 um and the die 57 um lower. Placement loses 0.18 ns and the routed layout 0.24 ns of setup slack at sign-off, which still leaves 7% of the period. Global routing ends without overflow, its tightest gcells at 94% of what detailed routing can fill, and the router ends without a violation. Hold and the clock figures barely move, and repair adds fewer cells on the shorter wires. The partition now uses 0.7.

.. code-block:: text

   outline: 373592 um2 of cells, window channel 393.4 um
   outline: die 0 0 1550.880 880.740, core 20.160 22.680 1530.720 858.060
   [INFO GRT-9011] Tightest area (417.6, 388.8) (446.4, 417.6) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - 0.6
     - 0.7
   * - die (um)
     - 1550.9 x 937.4
     - 1550.9 x 880.7
   * - rows filled after routing
     - 57.0%
     - 63.2%
   * - setup WNS at placement, flow constraints (ns)
     - +0.79
     - +0.61
   * - setup slack, sign-off (ns)
     - +0.861
     - +0.626
   * - hold slack, sign-off (ns)
     - +0.062
     - +0.080
   * - mean clock arrival, slow corner (ns)
     - 0.97
     - 0.84
   * - standard cells, routed
     - 24,126
     - 23,810
   * - cell area, routed (um2)
     - 424,889
     - 417,076
   * - global route overflow, router violations
     - 0, 0
     - 0, 0

Not checked
-----------

Density above 0.7 was not tried. The drop on the grid waits for the workload, whose bench does not build on the RTL of the day.
