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

Sign-off of the chosen layout
-----------------------------

The layout at 0.7 was built again on the flow constraints of commit 67eac10, which leave slew limits to the kit's Liberty, and once more when the tracker's window went to three entries (commit d7874d7). A whole sign-off run judged each. The flow needed no change for the new RTL: the channel follows its cell area.

.. code-block:: text

   figures: bench_line_cycles=856 synth_cells=18682 die_area_um2=1.3483e+06 cell_area_um2=4.069e+05
     power_mw=38.682 period_ns=8.695 setup_slack_ns=0.46194 hold_slack_ns=0.075258
   SIGNOFF FAIL aoi_tracker (not signed off): 27 passed; failed: mutants, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Window of four (4902be6)
     - Window of three (d7874d7)
   * - die (um)
     - 1550.9 x 880.7
     - 1550.9 x 869.4
   * - standard cells, cell area (um2)
     - 23,929, 422,924
     - 22,798, 406,903
   * - setup slack, slow corner (ns)
     - +0.771
     - +0.462
   * - hold slack, fast corner (ns)
     - +0.053
     - +0.075
   * - mean clock arrival, slow corner (ns)
     - 0.89
     - 0.88
   * - static drop
     - 0.12% (1.4 mV)
     - 0.11% (1.3 mV)
   * - router violations, DRC and LVS
     - 0, pass, pass
     - 0, pass, pass

With the window of three the worst path runs from ``u_track.free_number[6]`` through the free map's priority search to ``u_track.free_number[2]``, 22 cells deep.

Not checked
-----------

Density above 0.7 was not tried. The mutants check fails on the bench (24 of 30 caught), and the record check waits for a row of the partition in the sign-off record. The deck's density rules were not run at this level.
