Sign-off checks on the routed partition and the stitched top
=============================================================

The partition was taken through the flow to its views in a build of its own, and sign-off ran its timing, layout and logic groups on the result. The top was then checked for crossings and structure on a trial placement with stitched chains, linked from its DEF with the partition's views of that placement.

Partition
---------

Timing, layout, equivalence, structure and crossings pass. Setup slack is 0.87 ns and hold slack 0.055 ns at their worst corners. The sdc check failed on the scan ports in function mode, where the SDC budgets them and the configuration gave no limit. The scan ports' entries now cover both modes. The rtl check failed because the RTL had moved on since that synthesis, and power and ir could not build the chip's testbench, whose RTL was being edited.

.. code-block:: text

   fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no [[timing.port]] gives input_ns
     (the SDC has [0.1, 3] ns against the mean clock arrival at slow_1p08V_125C)
   PASS  slack        42 of 42 items passed, 350 s
   figures: ... cell_area_um2=4.3341e+05 ... setup_slack_ns=0.86591 hold_slack_ns=0.055395

Stitched top
------------

Structure failed on the 54 lockup latches, which are now allowed by name at both levels. Crossings found three lockup latches on the profile clock's branch feeding the partition's scan inputs, which its views time on ``clk_core``. In function mode ``scan_en`` keeps those inputs from every register inside, so the paths are bounded (8 ns, hold cut) and the crossing is listed as such.

The crossings still open are not the constraints'. The reset bypass is the one of the early runs. The stitch also put lockup latches right after synchronizer first stages (``u_wr_to_rd.stage1_q[5]``, ``u_rd_to_wr.stage1_q[0]`` and ``[4]``, ``u_prof_reset_sync.stage1_q``), so each of them feeds two storage elements, which the synchroniser scheme forbids.

.. code-block:: text

   fail unlisted/func: 3 crossings with no [[crossing]] entry: scan_lockup_15 (clk_prof) to
     u_core.u_tracker.scan_in[1] (clk_core), ...
   fail synchroniser/u_core.u_input.u_fifo.wr_gray_q: ... stage 1 of 2 (u_core.u_input.u_fifo.u_wr_to_rd.stage1_q[5])
     must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_44, ...

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - partition sdc
     - 18 of 20 items
     - scan port entries for both modes
   * - top structure
     - fails on 54 latches
     - 7 of 7 items
   * - top crossings
     - 5 of 9 items
     - 7 of 10 items; reset bypass and stitch order open

The trial top also passed the floorplan check but for one macro channel: the output queue's memory stood 37.8 um from the partition, under the 40 um that macros keep. Slack of the top was not judged, since it has no routed layout yet.
