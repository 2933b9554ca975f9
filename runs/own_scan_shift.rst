Scan shift and reset on the final netlists
==========================================

The project's own scan check shifted a random pattern through the four chains of each level's final netlist in the simulator, in four states from X, with the kit's cell models, ``test_mode`` and ``scan_en`` high and the scan clock at 20 ns. A chain's length is counted from the stitcher's chain list, with the partition's segment added at the top. A chain passes when its output stays unknown until its last flop is loaded and then repeats the pattern bit for bit, each bit after exactly as many clocks as the chain has flops. The last 256 clocks are dumped as the activity of the IR analysis in scan shift. The four-state run of the chip held ``rst_n`` low for 119 ns with both clocks running, released it, sent one register read and read the control outputs in the middle of each of 400 core cycles.

The partition was routed again while this ran. The figures are those of the partition's layout written at 09:48 (``final.v`` 9f43814363f5) with the top's of 09:18 (``final.v`` 58f1b3fd5f6b), whose chains enter the new partition's segments. The partition's chains each lost about 14 flops in that build.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Chain
     - Flops
     - Lockup latches
     - Result
   * - ``aoi_tracker``
     - ``scan_in[0..3]`` to ``scan_out[0..3]``
     - 904, 904, 904, 905
     - 0
     - each bit out after its chain's length
   * - ``svendborg_aoi``
     - ``prof_a[0..3]`` to ``out_data[0..3]``
     - 1,875, 1,875, 1,876, 1,876
     - 28, 29, 11, 2
     - each bit out after its chain's length

.. code-block:: text

   PASS chain 0 (prof_a[0] to out_data[0]): 1875 flops and 28 lockup latches, each bit out after 1875 clocks, 258 bits in order
   PASS chain 3 (prof_a[3] to out_data[3]): 1876 flops and 2 lockup latches, each bit out after 1876 clocks, 257 bits in order
   PASS clk_out: known in every cycle
   PASS record: out_valid high in 4 core cycles after the register read (e000 e000 0800 0800)

In the four-state run ``out_valid``, ``clk_out`` and ``status`` were known in every cycle from the second core edge of the reset on, and ``out_data`` was known whenever ``out_valid`` was high. The register read of ``LINE_LENGTH`` came back as the reply record 0xE0000800.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the check printed
   * - partition netlist with the scan input of chain 2's 400th flop tied low
     - ``FAIL chain 2 (scan_in[2] to scan_out[2]): 904 flops, output known from clock 505, 124 of 258 bits wrong``
   * - chip netlist with the reset of the ``clk_out`` divider tied off
     - ``FAIL clk_out: unknown in 400 of 400 cycles, first in cycle 0``

The partition's simulation took 4 s and the top's 9 s, the four-state run 2 s. Capture and test coverage were not checked, since the chains' integrity is all this check covers. The simulation has no delays, so the shift's timing is left to flat timing.
