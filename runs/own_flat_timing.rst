Flat timing and clocks of the chip
==================================

The project's own flat timing linked the top's final netlist with the partition's for ``u_core.u_tracker`` in OpenSTA, read each level's extracted parasitics (the partition's with ``-path``) and the sign-off SDCs of both modes, with the clocks propagated, one mode and corner a session. The partition's parasitics came from its whole sign-off run on its layout of 09:48. The top had no whole run, so its parasitics were extracted by the sign-off command alone (``--only parasitics``) into ``build/own_checks/signoff_top`` and given as ``TOP_PARASITICS``. The top's layout of 09:18 was routed against the partition's earlier views, so the wires at the boundary end on the previous pin positions.

Results
-------

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - func
     - slow
     - -0.941
     - -1.769
     - -0.159
     - -0.223
   * - func
     - fast
     - -0.632
     - -1.223
     - -0.017
     - -0.017
   * - shift
     - slow
     - 3.629
     - 0
     - 0.309
     - 0
   * - shift
     - fast
     - 4.883
     - 0
     - 0.101
     - 0

Shift meets setup and hold at both corners. Function mode misses on two endpoints only, the scan inputs of the partition's first flops in two chains, reached from lockup latches on the profile clock's branch:

.. code-block:: text

   FAIL setup/func/slow: worst slack -0.941 ns (at least 0), 2 endpoints miss
        across the boundary: -0.941 ns, scan_lockup_40/Q to u_core.u_tracker/u_track.run_right[2]$_DFF_PN0_/SCD
        across the boundary: -0.828 ns, scan_lockup_26/Q to u_core.u_tracker/u_track.run_sum[16]$_DFF_PN0_/SCD
   FAIL hold/func/fast: worst slack -0.017 ns (at least 0), 1 endpoints miss
   Warning 1551: constraints/svendborg_aoi_func.sdc line 103, 'u_core.u_tracker/scan_in[3]' is not a valid endpoint.

The function SDC bounds the paths into the partition's scan inputs to 8 ns with hold cut, by ``-to`` on the partition's pins. That serves the top's own sign-off, where the partition is a timing view, but in a flat netlist those pins are hierarchical and no endpoint, and the bound on scan inputs reaches only the top's own flops (``*/SCD``). So the crossing from ``clk_prof`` to ``clk_core`` is timed in one cycle. No flop reads its scan input in function mode, so this is no fault of the silicon, but flat timing stays failed until the constraint also holds in the flat netlist (for example a bound through the partition's scan pins, or on its flops' ``SCD`` pins).

The worst paths across the boundary that do not enter a scan input have 0.388 ns of setup slack (reset synchronizer to the partition's reset pins, slow) and 0.119 ns of hold (``u_edge.edge_height1`` into ``u_run_builder.slot_height1``, fast).

Clocks
------

Insertion is the latest arrival of the rising edge at a register, from the pad. The skew at the port registers is the spread of clock arrivals at the registers on the ports' paths, with the ``clk_out`` divider among those of the output port, and is held to the 1.43 ns that the plan leaves for the difference between the output port's clock and data paths.

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion slow (ns)
     - Insertion fast (ns)
     - Port registers
     - Skew slow (ns)
     - Skew fast (ns)
   * - ``clk_core``
     - 2.799 (partition 2.641)
     - 1.225
     - 
     - 
     - 
   * - ``clk_prof``
     - 1.346
     - 0.570
     - 26
     - 0.016
     - 0.009
   * - ``clk_out``
     - 7.605 at the pin
     - 3.342 at the pin
     - 18
     - 0.024
     - 0.002
   * - ``clk_scan`` (shift, ``clk_core`` pad)
     - 2.799
     - 1.225
     - 44
     - 0.215
     - 0.048

Every insertion is within the plan's 3.5 ns and every skew within 1.43 ns.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Bad input
     - What the check printed
   * - shift SDC with the scan clock at 4 ns
     - ``FAIL setup/shift/slow: worst slack -12.168 ns (at least 0), 10438 endpoints miss``
   * - a session report cut after 2,000 lines
     - ``FAIL flat timing: build/own_checks/faults/func_cut.rpt is cut short``
   * - insertion limit of 1.0 ns
     - ``FAIL insertion clk_core/func/slow: 2.799 ns (at most 1)``
   * - skew limit of 0.001 ns
     - ``FAIL skew clk_out/func/slow: 0.024 ns (at most 0.001)``

Notes
-----

The flow's netlists leave out the antenna diodes that their DEFs hold, so 1,315 entries of the extracted parasitics find no pin, and the diodes' pin capacitance is missing from flat timing. The check allows only such names and fails on any other that the netlists lack; a partition netlist read with the previous layout's parasitics gave 305,057 of them. Each session took about 45 s on one thread, the four 3.5 minutes in a row, and all of ``own-checks`` 7 minutes. The board timing sheet is written from the same sessions.
