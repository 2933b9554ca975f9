Partition outline and scan ends
===============================

The first placements of ``aoi_tracker`` on its committed RTL decided two things: the height of the window channel, and where the scan chains end.

Window channel
--------------

With the plan's window channel of 270 um the die was 1550.9 by 756.0 um, and the first global placement stopped before any cell was placed. The synthesized partition has 336,400 um2 of standard cells, and the scan twins add 14.5 um2 to each of its 3,850 flops. The rows of the channel, 20 um halos taken off, hold 391,250 um2, so the cells alone needed more than every row.

.. code-block:: text

   [INFO GPL-0018] Movable instances area:     396858.286 um^2
   [INFO GPL-0019] Utilization:                   101.433 %
   [ERROR GPL-0301] Utilization 101.433 % exceeds 100% in region top-level.

The floorplan script now derives the channel from the netlist: the cell area, with every flop at the size of its scan twin, over the row width at ``WINDOW_UTILIZATION`` (0.6), plus a halo at each side. The width still follows the macro masters alone. The partition grows to about 0.95 mm in height, which the top reads from the placed DEF.

Scan ends
---------

The stitch first ended each chain in a lockup latch, so that the segment left the partition's clock tree on the falling edge. The constraints give ``scan_out`` the function mode's output budget of 5.5 ns, and a falling-edge launch cannot meet it.

.. code-block:: text

   Startpoint: scan_lockup_1 (negative level-sensitive latch clocked by clk_core)
   Endpoint: scan_out[1] (output port clocked by clk_core)
                                 -1.92   slack (VIOLATED)

Chains now end on their last flop, and the stitch puts the latch behind a segment at the level that takes the partition as one, where it is clocked from the partition's clock pin. The top's floorplan check accepts a latch on either side of the segment.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Rows (um2)
     - Placement
     - Setup WNS at placement (ns)
   * - window of 270 um
     - 1550.9 x 756.0
     - 391,250
     - stops, GPL-0301
     - 
   * - window from the cell area, latch at each chain's end
     - 1550.9 x 960.1
     - 699,600
     - cells at 57% of the rows
     - -1.92 (``scan_out``)
   * - chains end on flops
     - 1550.9 x 960.1
     - 699,600
     - cells at 57% of the rows
     - +0.77

The RTL changed during the day, and with 376,100 um2 of cells the same rule gives a window of 455 um and a die of 1550.9 by 941.2 um.

Not checked
-----------

The flow SDC leaves ``scan_en`` and ``test_mode`` without a clock, and its 15 ns bound does not time them in the router, so their buffer trees come from the fanout limit alone. Both sign-off modes hold them by case analysis, and there ``check_setup`` is clean.
