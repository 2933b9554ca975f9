Partition clock tree
====================

The router's tree builder spends skew on timing unless a bound is given. On the partition's first routed layouts it clocked the SRAMs early and the deepest flops late, so that the registers' arrivals spread over 0.7 ns and the mean arrival at the slow corner reached 1.27 ns. The top has to absorb the partition's own insertion in its 3.5 ns from the ``clk_core`` pad, and the plan leaves about 1.0 ns of it to the partition.

.. code-block:: text

   [INFO CTS-0901]  Latency 552.3 - 1247.3 ps, skew 695.0 ps, largest slew at a register 84.9 ps, wire 63859 um

With ``CTS_ARGS = -max_skew 0.15`` the builder balances the tree. The mean arrival falls to 0.99 ns and the skew between registers on a path to 39 ps. The flops lose the early SRAM clock that helped the paths out of the memories, which costs 0.57 ns of setup slack, and repair adds 17,000 um2 of cells. Both layouts close setup and hold at every corner, so the bound stands for the latency that the top sees.

.. code-block:: text

   [INFO CTS-0901]  Latency 810.6 - 925.7 ps, skew 115.1 ps, largest slew at a register 81.4 ps, wire 64586 um

Both rows come from the same netlist and placement. Slack and clock figures are the sign-off's (``--only slack,clocks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree unbounded
     - ``-max_skew 0.15``
   * - tree latency at placement (ns)
     - 0.55 to 1.25
     - 0.81 to 0.93
   * - clock buffers in the routed layout
     - 621
     - 527
   * - mean clock arrival, slow corner (ns)
     - 1.27
     - 0.99
   * - clock skew on paths (ns)
     - 0.089
     - 0.039
   * - setup slack, function mode (ns)
     - +1.205
     - +0.637
   * - hold slack (ns)
     - +0.059
     - +0.071
   * - standard cells
     - 24,065
     - 24,354
   * - cell area (um2)
     - 409,330
     - 426,143

A repeat of the bounded run from the same placement gave the same tree and the same slacks.

Not checked
-----------

The views' clock latency against the top's own tree waits for the top's layout. The effect of the bound on the partition's hold at the top is not known yet.
