IR drop in function mode, own solution
======================================

On the layout of release 1.0 (commit ``339f963``), the project's own solution of the top's static drop in function mode (``make ir-maps``, with the sign-off's workload power of each instance) gave 6.79 mV on ``VDD`` and 9.36 mV on ``VSS``. The sign-off's ``ir`` check gave 4.11 and 4.44 mV on the same layout. The scan shift figure comes from the project's solution alone, so the cause had to be found before that figure could be relied on. Every run here read the final DEFs, the sign-off's outputs and the shift simulations of the release build, and wrote into a folder of its own.

Inputs compared
---------------

The sign-off's generated ``ir`` scripts and logs were read for the inputs that it used, and the own solution was rerun with the current of every resistor written out (``-enable_em``).

.. list-table::
   :header-rows: 1

   * - Input
     - Own solution
     - Sign-off ``ir``
   * - Layout
     - final DEF of the top
     - its export of the same DEF
   * - Layer and via resistances
     - from the technology LEF
     - set to the same values (Metal1 0.135, Metal2 to Metal5 0.103, TopMetal1 0.021, TopMetal2 0.0145 ohm per square)
   * - Sources
     - the supply pins of the DEF, six bond pads a rail on TopMetal2
     - the same six boxes a rail
   * - Instance powers set
     - the workload table, pads at zero, the partition at 39.50 mW, 76.7 mW in all
     - 76.7 mW in all, the partition at 39.50 mW
   * - Resistors, ``VDD`` / ``VSS``
     - 406,315 / 422,329
     - 406,315 / 422,329
   * - Largest current in one resistor, ``VDD``
     - 39.7 mA
     - 18.3 mA

The grid, the sources and the powers set were the same, and both logs print a total power of 76.7 mW, yet the currents were about twice the sign-off's everywhere. The ``VDD`` grid of the own run was then written as a SPICE netlist (``write_pg_spice``). Its sinks add up to 168.1 mA, which is 201.7 mW at 1.2 V. Every sink is the power that STA gives the instance plus the power set for it. For example, ``_13997_`` has 0.862 uW in the workload table and 0.022 uW from STA, and it sinks 0.884 uW.

.. code-block:: text

   * Sink for _13997_/VDD
   I90 ITermNode_Metal1_644747_1977278 0 DC 7.363e-07

The extra 125.1 mW is STA's own estimate with no clocks and no activity, of which 70.8 mW lies in the pads and 54.2 mW in the cells and memories. The pads' zero took nothing out, since it was added to their STA power.

Experiments
-----------

Each run solved both rails of the top with the own script. Only the input named was changed. The power is that drawn from each rail, from the currents at the bond pads.

.. list-table::
   :header-rows: 1

   * - Run
     - Liberty
     - Powers set
     - Power drawn (mW)
     - ``VDD`` (mV)
     - ``VSS`` (mV)
   * - Release script
     - read
     - workload table, pads at zero, partition 39.50 mW
     - 201.7
     - 6.79
     - 9.36
   * - Pads and partition set once
     - read
     - as above, with the pads never set
     - 201.7
     - 6.79
     - 9.36
   * - STA alone
     - read
     - partition 39.50 mW only
     - 164.6
     - 5.63
     - 5.56
   * - Pads on the core grid
     - not read
     - workload table with the pads' own power, partition 39.50 mW
     - 148.6
     - 5.54
     - 5.02
   * - No Liberty
     - not read
     - as in the release script
     - 76.7
     - 4.11
     - 4.44
   * - Sign-off ``ir``
     - not read
     - 
     - 76.7
     - 4.11
     - 4.44

Without the Liberty the own solution gives exactly the sign-off's drops, and its voltage files of both rails are identical to the sign-off's.

Cause
-----

In the OpenROAD build used here, ``analyze_power_grid`` takes each instance's power from STA whenever a Liberty is loaded, and adds the power given with ``set_pdnsim_inst_power`` to it. Its report line of total power sums only the powers set, so the log did not show it. The function-mode solution read the typical Liberty although it needs none, so every instance drew STA's default estimate on top of its workload power, and the pads loaded the core grid.

The scan shift check solved the grid in its STA session with the shift activity, which it needs. Its pads' zero was lost in the same way, so the 41.2 mW of the pads, which the log gives as left out, loaded the top's core grid. The solve drew 76.4 mA (91.6 mW) against the 50.5 mW meant. STA gives the partition's timing model no power, so its 25.9 mW was counted once. The partition's own check has no pads and no block, so its figure was right.

Fix
---

The grid is now solved in an OpenROAD session that reads no Liberty, from a table of instance powers (``scripts/ir_map.tcl``), with the pads at zero and each hardened block at its own run's total. In function mode the table is the sign-off's workload table. In scan shift, ``scripts/ir_shift.tcl`` keeps the STA session with the shift activity and writes each instance's power into the check's folder instead of solving. ``scripts/checks.mk`` runs the two sessions in turn into one log, so the shift check's limits and the IR summary read it as before, and the shift map is drawn from the same solve. The summary's note on the maps no longer says that the difference is untraced.

.. list-table::
   :header-rows: 1

   * - Solution
     - Power drawn (mW), before / after
     - ``VDD`` before
     - ``VDD`` after
     - ``VSS`` before
     - ``VSS`` after
   * - Function mode, top
     - 201.7 / 76.7
     - 6.79 mV
     - 4.11 mV, 0.343%
     - 9.36 mV
     - 4.44 mV, 0.370%
   * - Scan shift, top
     - 91.6 / 50.5
     - 5.33 mV
     - 2.76 mV, 0.230%
     - 4.81 mV
     - 2.81 mV, 0.234%
   * - Scan shift, partition
     - 25.9 / 25.9
     - 0.84 mV
     - 0.84 mV, 0.070%
     - 0.62 mV
     - 0.62 mV, 0.051%

.. code-block:: text

   PASS activity svendborg_aoi: 79614 of 79883 signal pins from the shift simulation, 50.5 mW on the grid
   PASS ir svendborg_aoi/VDD: 2.76 mV, 0.230% of 1.2 V (at most 2%)
   PASS ir svendborg_aoi/VSS: 2.81 mV, 0.234% of 1.2 V (at most 2%)
   PASS ir scan shift/VDD: top 0.230% (at most 2), partition 0.070% (at most 1), sum 0.300% (at most 3)
   PASS ir scan shift/VSS: top 0.234% (at most 2), partition 0.051% (at most 1), sum 0.286% (at most 3)

The partition's voltage files are identical to those of the release run. In scan shift the worst ``VDD`` node of the top is now the partition's block (1395, 862 um), as in function mode, and no longer the pad ``u_pad_out_data_12``, whose own current had been on the grid. The sum of both levels in scan shift falls from 0.514% to 0.300% of the rail.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the check printed
   * - Limit of 0.01% on the partition
     - ``FAIL ir aoi_tracker/VDD: 0.84 mV, 0.070% of 1.2 V (at most 0.01%)``
   * - No activity file (the power session stops at ``read_vcd`` and no grid is solved)
     - ``FAIL ir aoi_tracker: build/own_checks/faults/ir/ir.log is cut short or unread``
   * - Shares of 0.01% in the IR summary
     - ``FAIL ir function/VDD: top 0.343% (at most 0.01), partition 0.093% (at most 0.01), sum 0.436% (at most 3)``
   * - The partition's power table on the top's layout, run by hand
     - ``ir: 11714 of 111418 instances with the table's power, 44527 in the table`` and ``ir: the power table is of another layout``

A function-mode solve takes about 3 minutes, and both levels' shift checks together about 3.5 minutes. The way ``analyze_power_grid`` combines the two powers was found by measurement on this OpenROAD build, not from its sources. The fix does not depend on it, since no Liberty is loaded where the grid is solved. The partition's current enters the top's grid at the single node of its block's supply pins, in the sign-off's solution and in the own one alike, and that was not changed. The overview (Status, Open items and weaknesses), the integration notes (Known weaknesses), the IR results and their maps still carry the release run's figures and were not regenerated. Current density and dynamic drop were not checked.
