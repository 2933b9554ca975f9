Chip top placement: guides, timing-driven placement and the chain end
=====================================================================

The top was placed from the RTL of the work tree, synthesized with the flow SDC, first against a provisional partition view (1.55 x 0.75 mm, pins at the mouths of its window channel, 2.0 ns clock to output) and then against the partition's own LEF and timing views (1550.88 x 960.12 um). Timing is the flow SDC's, with ideal clocks, at the slow corner, as the flow reports it after global and detailed placement.

Causes and fixes
----------------

The first placement left the configuration's drop and line counters 2.27 ns short. Their increments start in the rule checker, in the east, and the counters stood under the north pads, so the path ran through two wires of about 0.1 pF with 1.0 to 1.8 ns slews. Timing-driven global placement buffered and pulled these paths together, and the configuration keeps its guide under the north pads.

The four scan outputs were 3.3 to 3.9 ns short against ``clk_out``. The stitch ends each chain on a lockup latch, which opens at the falling edge of ``clk_core``, so the pad was launched half a cycle after the function's registers. At the top a chain ends on a pad and leaves no clock tree, so the top's scan step takes that latch out and the last flop drives the output mux. The paths then have the slack of the function's output registers.

With the partition's own views, a guide for the record path (rule checker, output queue, output port) split the rule checker between the channel east of the partition and the strip under the notch. Its unguided gates went to the channel under the partition, and one path crossed the core three times (WNS -5.41 ns after detailed placement). Without that guide the timing-driven placer keeps the record path east of the partition and under the output queue.

.. code-block:: text

   u_core.u_config.drop_track_q[6]$_DFF_PN0_/D   -2.27  (nand4_1 into 0.098 pF, slew 1.77 ns)
   scan_lockup_7 (negative level-sensitive latch) to out_data[0]   -3.905
   u_core.u_rules.entry_q[2][26]$_DFFE_PP_/D     -5.41  (inv_1 into 0.412 pF, slew 2.38 ns)

.. list-table::
   :header-rows: 1

   * - Run
     - Partition view
     - Placement
     - WNS global placement (ns)
     - WNS detailed placement (ns)
   * - first
     - provisional
     - configuration guide
     - 
     - -3.91 (-2.27 in function)
   * - timing-driven
     - provisional
     - configuration and record-path guides, timing-driven
     - -3.26 (scan outputs only)
     - -3.26
   * - chain end
     - provisional
     - as above, last latch of each chain removed
     - 0.00
     - 0.00
   * - partition views
     - own, 960 um tall
     - as above
     - -12.30
     - -5.41
   * - record path free
     - own, 960 um tall
     - configuration guide only, timing-driven
     - 0.00
     - 0.00

Not checked here: the floorplan check's scan item, which reads the bond pad on each port as that port's pad and so finds no chain input, and timing of the finished RTL, whose configuration, rule checker and output units were not yet committed.
