Early constraint runs on trial netlists
=======================================

The mode constraints of both levels were held to the specification's limits by ``signoff run --early`` on trial netlists, before any layout of the top existed. The partition was synthesized from its committed RTL and the top from the RTL in the work tree, with ``aoi_tracker`` as a black box. Crossings and structure were judged on a database linked from the top's netlist, with stand-in timing views of the partition written by OpenSTA from its netlist.

Causes and fixes
----------------

The reserved analog pads have no timing arcs, so sign-off reads their slow and fast views as equal to the typical one and asks for the 10% derate of a typical-only view. Both top modes now derate ``sg13g2_IOPadAnalog`` by 10%, which changes no path.

The locked port limits cover function mode only, and ``status`` has no load in them. The top's configuration now gives the tester's budgets in shift (inputs 1.0 to 8.0 ns, outputs -1.0 to 8.0 ns against the scan clock at its pin) and 10 pF on ``status``. The partition needed a driver for ``clk_core`` as well, so one ``*`` entry gives every port ``sg13g2_buf_2`` and 20 fF.

With ideal clocks, ``clk_out`` loses the divider and the 30 mA pad (about 4.65 ns at the slow corner) that its data also pass, and synthesis saw every output pin 3.6 ns short. The flow SDC now gives ``clk_out`` that latency until the tree is built. Propagated clocks then replace it, and the mode SDCs never set it.

Synthesis builds the reset bypass of ``aoi_reset_sync`` as a hazard-free mux, whose consensus term ANDs ``rst_n`` with the synchronizer's last stage. In function mode ``rst_n`` then reaches 1,760 registers past the synchronizers, and the crossings check fails the reset scheme. With ``sg13g2_mux2_1`` instantiated for the bypass, as ``aoi_clk_mux`` does for the clock, the reset scheme passes. The RTL change is open.

.. code-block:: text

   fail reset/rst_n: rst_n reaches u_core.u_tracker.rst_core_n, which is no flip-flop, rst_n to
     u_core.u_clkrst.divider_q: stage 1 of 2 (u_core.u_clkrst.divider_q) must feed one flip-flop of its own
     clock and nothing else ... and 1758 more
   fail derate/func: u_pad_reserved_east_0, u_pad_reserved_east_1, u_pad_reserved_east_2 and 3 more:
     derated 5%, with a typical view only (at least 10% each way)
   Note: [FLOW-040] 17672 cells, 3874 of them registers, area 1849464.1; the clock of 17.39 ns is missed by
     4.15 ns, at clk_out

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``aoi_tracker`` early
     - sdc: driver of ``clk_core`` missing in both modes
     - PARTIAL, all four checks pass
   * - ``svendborg_aoi`` early
     - sdc: 7 items fail (derate, shift budgets, loads)
     - PARTIAL, all four checks pass
   * - top synthesis, flow SDC
     - WNS -3.63 ns at ``out_data``
     - WNS -0.91 ns in the lanes' multipliers, before repair
   * - top crossings, function mode
     - reset scheme fails at 1,760 registers
     - passes with a kit mux in the bypass (trial copy of the RTL)

Not checked
-----------

Slack, parasitics and clock trees wait for routed layouts. The early run of the top had no Liberty for the partition, so paths into and out of it were not judged. In shift, the stand-in view of the partition keeps ``scan_out`` tied, which shows as an unlisted crossing into ``out_data[3:0]``. The stitched partition's views will time ``scan_out`` on ``clk_core``.
