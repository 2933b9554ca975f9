Own checks on the final layouts
===============================

``make own-checks`` ran on the final layouts of both levels (partition of 10:54, top of 12:04, both from the frozen RTL at ``d7874d7``), with the parasitics that each level's whole sign-off run extracted. Every check passed.

.. code-block:: text

   PASS chain 0 (prof_a[0] to out_data[0]): 1875 flops and 5 lockup latches, each bit out after 1875 clocks, 258 bits in order
   PASS setup/func/slow: worst slack 0.462 ns (at least 0), 0 endpoints miss
   PASS hold/func/fast: worst slack 0.053 ns (at least 0), 0 endpoints miss
   PASS insertion clk_core/func/slow: 2.992 ns (at most 3.5) over 7581 registers
   PASS insertion clk_prof/func/slow: 1.701 ns (at most 3.5) over 882 registers
   PASS ir svendborg_aoi/VDD: 5.37 mV, 0.447% of 1.2 V (at most 2%)
   PASS ir aoi_tracker/VDD: 0.80 mV, 0.066% of 1.2 V (at most 1%)
   PASS timing sheet: 54 signal ports on the pads of the final layout, 8 scan pins

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, partition
     - 4 chains of 904 to 905 flops, each bit after exactly its chain's length
   * - scan shift, top
     - 4 chains of 1,875 to 1,876 flops through 5 to 32 lockup latches
   * - four-state run after reset
     - ``out_valid``, ``clk_out``, ``status`` and ``out_data`` (while valid) known in every cycle
   * - flat timing, func, slow / fast
     - setup +0.462 / +1.175 ns, hold +0.157 / +0.053 ns
   * - flat timing, shift, slow / fast
     - setup +3.403 / +4.790 ns, hold +0.273 / +0.090 ns
   * - clock insertion, slow corner
     - ``clk_core`` 2.992 ns (partition included), ``clk_prof`` 1.701 ns
   * - IR drop in shift, top VDD / VSS
     - 0.447% / 0.403%
   * - IR drop in shift, partition VDD / VSS
     - 0.066% / 0.061%
   * - timing sheet
     - written, pad list matches the layout

The flat timing of the first pass failed in function mode on two scan inputs of the partition's flops, reached from lockup latches on the profile clock's branch, because the function SDC bounded those paths at the partition's pins, which a flat link does not have. The SDC now also bounds them at the flops' scan inputs where the partition is linked flat. Each check was also seen to fail on its planted bad input (``make own-checks-faults``).

Not checked here: dynamic IR drop, test coverage of the scan patterns, and shift timing in simulation (the simulation has no delays; flat timing covers it).
