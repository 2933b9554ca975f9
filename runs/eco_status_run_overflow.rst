Metal-only fix: status[3] for run overflows (release 1.2.1)
===========================================================

Release 1.2.1 raises ``status[3]`` for every line that loses data in the tracker: a line discarded by an overrun, as before, or a run discarded beyond 512 in a line (``RUN_OVERFLOW``). It is made on release 1.2's routed top in the metal layers alone. The partition is not touched.

Change
------

The RTL change is one term in the sticky flag's update in the configuration unit, whose register is clocked without a gate::

    status_q[3] <= status_q[3] | overrun_q | run_overflow_pulse_q;

It stands with the model's status bit, a new case and the Interface manual's status row in ``eco/status_run_overflow.patch``, which make applies to a copy of the sources (``make eco-src``). The frozen RTL and scripts are not changed, and make rebuilds release 1.2 from them.

The layout step ``eco/status_run_overflow.tcl`` reads release 1.2's routed top (``6_final.odb``) and finds by query the flag's register (the driver of ``u_core.u_config.status_q[3]``), its update net and the pulse register (the driver of ``u_core.u_config.run_overflow_pulse_q``). It takes the free spare ``sg13g2_or2_1`` whose summed distance to the three pins is least, disconnects its inputs from their tie net, connects the update net to A, the pulse to B and its output through a new net to the register's D, destroys the wires of the four touched nets and routes them again incrementally (global route between ``-start_incremental`` and ``-end_incremental``, then detailed routing on Metal2 to Metal5 with Metal1 pin access). The flow's final report and GDS steps then run as a variant of their own (``FLOW_VARIANT=eco``), and the seal ring and fill steps follow as for the release.

.. code-block:: text

   eco: flag u_core.u_config.status_q\[3\]$_DFF_PN0_, update net _12251_ from _25939_
   eco: spare spare_g48_or2_1_0 at 1368.7 2251.0 um, 778.4 um of pins' distance
   eco: net _12251_ to route again
   eco: net u_core.u_config.run_overflow_pulse_q to route again
   eco: net spare_g48_low_4 to route again
   eco: net eco_status_overflow_update to route again

The global router found one antenna violation on the new wires and repaired it with one jumper (a hop to a higher layer) on one net, adding no cell. Detailed routing ended with no violation, and the router's antenna check then found none.

Frozen comparison
-----------------

The fix's sign-off configuration ``signoff/svendborg_aoi_eco.toml`` takes the top's limits and checks, and compares the fix with release 1.2's routed top. It keeps the ports, the clock tree, the placement, the base layers (the same cells in the same places, fillers included), the pins, their order and the outline, and holds Cont, TopVia1, TopMetal1, TopVia2 and TopMetal2 to their wires. A first run listed Metal1 to Metal5 and their vias as the frozen layers, by a misreading of the table's ``layers`` key, and failed on the fix's own wires; the listed layers are the ones that must not change.

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 60 s
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4

The goals are ``cells_added`` and ``cells_moved`` at most 0, and ``nets_rerouted`` at most 4. The project's own comparison of the GDS files (``scripts/gds_base_layers.py``, ``make base-layers-eco``) found the fix's GDS equal to release 1.2's on all 33 layers outside Metal1 to Metal5 and Via1 to Via4, cell by cell, once the cells left empty by clearing those layers (the vias) were taken out (19 s). It failed on Metal1 when no layer was allowed to change (``make fault-base-layers-eco``).

Changed path
------------

From the sign-off's extraction of the fix, with the function constraints (``make eco-status-path``):

.. list-table::
   :header-rows: 1

   * - Path
     - Slow corner
     - Fast corner
   * - ``run_overflow_pulse_q`` through the spare to ``status_q[3]``, setup
     - +6.657 ns
     - +7.784 ns
   * - through the spare, hold
     - +1.112 ns
     - +0.389 ns
   * - ``status_q[3]`` to the ``status[3]`` pin, against its 15 ns bound
     - +3.699 ns
     - +10.304 ns

The pulse register now drives 146 fF at a slew of 0.92 ns at the slow corner, since the spare stands about 400 um from it; the sign-off's slew and capacitance checks pass.

Sign-off of the fix
-------------------

In the release run of 1.2.1 (``runs/release_1_2_1.rst``) the fix's configuration gave SIGNOFF FAIL with 31 checks passed and the mutant check failed (23 of 30, as the top of release 1.2, pending as a fault of the command on this build machine). Every own check on the fix's layout passed, the IR summary after its script was corrected to read the fix's DEF under the fix's name.

.. list-table:: Before and after the fix (sign-off and own checks)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.2.1
   * - setup / hold, top alone, sign-off
     - +0.646227 / +0.057943 ns
     - +0.646236 / +0.057943 ns
   * - flat setup (slow) / hold (fast), function
     - +0.468 / +0.058 ns
     - +0.468 / +0.058 ns
   * - power, chip / less pads
     - 108.48 / 36.58 mW
     - 108.48 / 36.58 mW
   * - signal wire length, vias
     - 1,659,040 um, 203,636
     - 1,659,805 um, 203,650
   * - synthesized top cells
     - 17,756
     - 17,760

The fix adds 765 um of wire and 14 vias. The rest of the layout, clock tree included, is release 1.2's, so setup and hold elsewhere are unchanged to the picosecond.
