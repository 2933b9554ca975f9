Timing of the first routed top
==============================

Sign-off's timing group ran on the first routed layout of ``svendborg_aoi`` (a copy of its final DEF, netlist and partition views), in both modes and at the three corners, with parasitics extracted afresh.

Causes and fixes
----------------

Setup failed by 4.0 ns and hold by 0.99 ns in function mode alone, on 63 and 31 endpoints. All were scan inputs of flops (``SCD``) reached across the two clocks' branches: ``prof_a[3]``, timed on ``clk_prof``, into a lane register on ``clk_core``, and lockup latches of one branch into flops of the other. The kit's scan flops check ``SCD`` under a condition on ``SCE``, which the timer does not apply with ``scan_en`` held low. No flop reads its scan input in function mode, so the function SDC bounds the paths into scan inputs (8 ns, hold cut) once the netlist has them. Shift times them as before, and met at every corner.

Slew failed on ten pins: the six reserved analog pads, whose Liberty gives 200 ns and allows it, and the bond pads of ``status``, which drive the board's 10 pF through the 4 mA pads with 10.6 ns edges. Both exceeded only the SDC's design-wide 2.5 ns, so the SDCs now leave slews to the kit's Liberty limits (2.5074 ns for the cells).

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -4.0013 ns (at least 0), prof_a[3] to u_core.u_lane_a.calibration_q[0]$_DFF_PN0_/SCD;
     63 of 8111 endpoints miss, by 124.4 ns in all
   fail slew/func/slow_1p08V_125C: 10 pins over; worst u_pad_reserved_east_0/pad 200 ns (at most 2.5)
   PASS  slack        48 of 48 items passed, 109 s
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer3497/X 312.9 fF (at most 300)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - setup slack, worst mode and corner
     - -4.554 ns
     - 0.627 ns (``out_data`` at the slow corner)
   * - hold slack
     - -0.988 ns
     - 0.069 ns
   * - slack items
     - 42 of 48
     - 48 of 48
   * - electrical items
     - 11 of 19
     - 17 of 19

Open
----

One repair buffer of the flow, ``rebuffer3497``, drives 312.9 fF against its 300 fF limit in both modes. The layout groups, power and the decks were not run here.
