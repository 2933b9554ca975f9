Clock gating, release 1.1
=========================

Release 1.0 had no clock gate. Its sign-off power report on the workload (typical corner, 8.695 ns) gave the partition 39.50 mW and the chip 148.58 mW, 76.67 mW of it apart from the pads, and 55.8 mW of that was sequential and clock-network power. The goals of release 1.1 are a quarter less at both levels: at most 29.6 mW for ``aoi_tracker`` and at most 57.5 mW for the chip less its pads. The plan's section Power and clock gating gives the load shares that decided the gates, the gate rules and the tables of gates, and the design review's rows P1 to P8 the review of that change.

What changed
------------

- RTL: 72 gates in the partition and 121 in the top after synthesis, each through ``aoi_clk_gate`` around the library's scan clock gate, open in reset and in scan shift. Every bench run passed in Verilator and in four states before layout, and a cycle-by-cycle comparison of the signals between the top's units against the 1.0 RTL found them equal wherever valid.
- Memory selects: the tracker's track-state and run-list reads are selected only when a read is issued. In 1.0 the track-state read ports were selected in 33.5% of the workload's cycles and 18.6% read a word that nothing took (``make load-share``).
- Synthesis may use the scan clock gate that the RTL instantiates; the equivalence job takes library clock gates as their registers' enables. The equivalence tool proved the partition's final netlist equal to its RTL in 13 s (``make equiv-netlist-aoi_tracker``).
- Scan stitching counts a branch behind a gate as its gate's clock.
- Repair margins: 0.3 ns of setup in the partition, and 40% of capacitance in the top after global routing.

Decisions along the way
-----------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Seen
     - Cause and fix
   * - partition, first gated layout
     - power 19.21 mW (39.50 in 1.0); 1,534 clock buffers (621 in 1.0); the own scan check found 1,805 lockup latches in the partition's chains
     - The stitch took every gated clock net for a clock of its own and put a lockup latch at each change; the latches are clock sinks, which the tree then buffered. The stitch now follows a net back through clock gates to its clock, so latches stand only between clocks: none in the partition, 756 clock buffers.
   * - partition, memory selects on the issue conditions
     - power 17.12 mW (track-state macros 4.55 to 3.03 mW); sign-off setup -0.117 ns at the slow corner on ``free_number``, where the flow's own report gave +0.35 ns; one ``nand2_1`` drove 126 fF at 1.18 ns slew
     - The flow's final estimate read 0.47 ns better than sign-off's extraction on this layout (0.24 ns on 1.0's). Post-tree repair keeps 0.3 ns of setup margin: sign-off setup +0.155, later +0.937 ns with the stitch fix.
   * - partition, stitch fix
     - power 15.87 mW; setup +0.937 ns, hold +0.060 ns; whole sign-off run: every check passed but ``record``, whose figures had moved
     - kept
   * - top, first gated layout
     - chip top 93.32 mW without the partition; ``electrical`` failed on one repair buffer at 315.4 fF against 300 fF
     - capacitance margin of 10% after global routing
   * - top, 10% margin
     - ``electrical`` failed on one repair buffer at 337.1 fF (slow) and 301.4 fF (typical)
     - margin 25%
   * - top, 25% margin
     - ``electrical`` failed on four register outputs, worst 337.3 fF; the global-route estimate of the two worst nets was 239 and 193 fF against sign-off's 337 and 309 fF at the slow corner
     - The slow corner's extraction reads long nets 1.4 to 1.6 times the global-route estimate, so repair holds nets to 60% of the limit (margin 40%).
   * - top, 40% margin
     - ``electrical`` failed on one register output, 320.1 fF; the flow's global-route estimate of that net was 138 fF by the platform's wire RC and 202 fF by the extraction rules
     - The repairs after global routing were estimating with the platform's wire RC. They now use the extraction rules (the routing step's first hook); the flow repaired 74 capacitance violations there, and sign-off's electrical check passed.

Power before and after
----------------------

Sign-off ``power`` on the workload at the typical corner. Release 1.0 is its release run (commit 339f963); 1.1 the runs on the gated layouts at commit 48706f0, the partition's whole run and the top's run of size, placement, routing, power, slack, electrical, constraints, bench and goals. The top counts the partition with its own run's total.

.. list-table:: mW
   :header-rows: 1

   * - Group
     - ``aoi_tracker`` 1.0
     - ``aoi_tracker`` 1.1
     - top's own share 1.0
     - top's own share 1.1
   * - sequential
     - 16.96
     - 4.55
     - 19.71
     - 7.58
   * - clock network
     - 11.87
     - 2.57
     - 7.23
     - 4.08
   * - memory macros
     - 9.74
     - 7.90
     - 7.49
     - 7.12
   * - combinational
     - 0.94
     - 0.85
     - 2.74
     - 2.65
   * - pads
     - 
     - 
     - 71.92
     - 71.90
   * - total
     - 39.50
     - 15.87 (goal 29.6)
     - 148.58 chip, 76.67 less the pads
     - 109.19 chip, 37.29 less the pads (goal 57.5)

The partition draws 60% less and the chip less its pads 51% less. The partition's track-state macros fell from 4.55 to 3.03 mW with the selects on the issue conditions. Each gate and the registers behind it are listed in ``runs/clock_gates.rst`` (``make gate-list``): 72 gates in the partition with 3,050 of its 3,655 flops, 121 in the top with 3,478 of its 3,926.

Timing and clock figures that moved
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - partition setup / hold, sign-off
     - +0.707 / +0.061 ns
     - +0.937 / +0.060 ns
   * - top setup / hold, sign-off
     - +0.347 / +0.061 ns
     - +1.004 / +0.081 ns
   * - partition clock buffers (tree)
     - 621
     - 756 (below and above 72 gates)
   * - partition tree at the slow corner (flow's report)
     - 
     - 1.20 to 1.37 ns, 174 ps skew
   * - worst gate-enable slack, partition, slow corner
     - 
     - +1.47 ns (``u_run_builder.u_write_gate``)
   * - partition macro select slack, slow corner
     - 
     - 1.40 to 1.85 ns (run lists 1.40 and 1.62, track state 1.74 and 1.85)
   * - cells at synthesis, sign-off's count, partition / top
     - 19,852 / 17,457
     - 16,879 / 17,791
   * - scan chains at the top
     - 4 x 1,885 flops, 41 lockup latches
     - 1,886 to 1,887 flops, 35 lockup latches (partition: none)

The macro select and gate-enable slacks were read in an OpenSTA session on the partition's final layout and sign-off's slow-corner extraction of it; the rest come from the sign-off runs and the flow's logs. The flat timing, clock insertion and IR figures of 1.1 are the release run's (``runs/release_1_1.rst``).

Clock insertion after the release
---------------------------------

The release run's clock check read 3.516 ns from the ``clk_core`` pad to ten registers of the rule checker at the slow corner, against 3.5 ns (1.0: 2.64 ns). A flat session on the release layouts shows the path to ``u_core.u_rules.run_count_q[3]``: the pad, 27 cells of the top's tree, most of them fanout-one inverters that pad the branch, to the rule checker's run gate at 1.97 ns; the gate itself, 0.17 ns; and nine levels below the gate to the register. The top's tree is balanced to the partition's registers, which sit up to 3.21 ns behind the pad, and the branches behind the top's gates end up to 0.31 ns after them.

One experiment followed: the top's tree with a skew bound of 0.15 ns (``-max_skew``, as the partition's), from the clock tree on. The tree builder's own report gave a latency of 1.82 to 3.80 ns against 1.69 to 3.55 ns without the bound, and 1,590 clock buffers against 1,530, so the run was stopped after the tree and the setting was not kept. The insertion stays open. Shortening the partition's own tree, which every top register is balanced to, or taking the gated branches of the rule checker off the padded path, are the next things to try; either needs a new layout and a new sign-off run of both levels.

The cause turned out to be the top's trunk, not the gated branches: a fixed distance between buffers made the path from the pad to the partition's clock pin a chain of 24 inverters. With the distance left to the tree builder and a skew bound of 0.2 ns the insertion is 2.411 ns, with the partition unchanged (``runs/clock_insertion.rst``).
