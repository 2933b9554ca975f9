IR drop in scan shift
=====================

The project's own IR check read each level's final DEF in OpenROAD with the typical corner's Liberty, the level's extracted parasitics and the activity of its scan shift simulation (the last 256 clocks at 20 ns, every cell pin of the level). The static drop of ``VDD`` and ``VSS`` was then solved with the level's own supply pins as sources: the six ``vdd`` and six ``vss`` bond pads at the top, and the partition's pins on TopMetal1. The pads' own power comes from the I/O supply and was left out (41 mW at the top), and the partition's block at the top drew the 25.9 mW of its own shift run. The limits are the plan's shares of each rail, 2% for the top and 1% for the partition. The layouts are those of the scan shift record, the top's of 09:18 and the partition's of 09:48.

.. list-table::
   :header-rows: 1

   * - Level
     - Power on the grid (mW)
     - VDD drop
     - VSS drop
     - Limit
   * - ``aoi_tracker``
     - 25.9
     - 0.80 mV, 0.066%
     - 0.73 mV, 0.061%
     - 1%
   * - ``svendborg_aoi``
     - 50.6
     - 5.37 mV, 0.447%
     - 4.72 mV, 0.393%
     - 2%

.. code-block:: text

   PASS activity svendborg_aoi: 78830 of 79089 signal pins from the shift simulation, 50.6 mW on the grid
   PASS ir svendborg_aoi/VDD: 5.37 mV, 0.447% of 1.2 V (at most 2%)
   PASS ir svendborg_aoi/VSS: 4.72 mV, 0.393% of 1.2 V (at most 2%)

The top flow's own estimate for shift, which sets every net to an activity of 0.5 and feeds each rail at the three pads of the L away from the notch, had given 0.54% and 0.51% at 127 mW on the same top layout. The simulated activity gives less power, since the SRAMs are held off and only the chains and the logic behind them switch, and the drop falls further with all six pads of each rail as sources. The IR drop of both levels together is about 0.5% of each rail in shift, against the 3% of the plan.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the check printed
   * - limit of 0.01%
     - ``FAIL ir aoi_tracker/VDD: 0.80 mV, 0.066% of 1.2 V (at most 0.01%)``
   * - no activity file
     - ``FAIL ir aoi_tracker: build/own_checks/faults/ir/ir.log is cut short or unread``

Both levels took 3 minutes with their shift simulations. The drop in function mode is the sign-off command's, and current density, dynamic drop and glitch power, which a simulation without delays does not show, were not checked.
