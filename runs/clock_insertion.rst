Top clock tree and routed hold, after release 1.1
=================================================

Release 1.1's own clock check read 3.516 ns from the ``clk_core`` pad to ten gated registers of the rule checker at the slow corner, against 3.5 ns (``runs/release_1_1.rst``). The top was laid out again from its clock tree on, with the same placement, and the partition kept its release 1.1 layout and views. The insertion is now 2.411 ns.

Cause
-----

A flat session on the release layouts (slow corner, function constraints) showed where the time went. From the pad on the north edge, the trunk to the partition's clock pin, about 2.1 mm to the south-west, was a chain of 24 inverters, most of them ``inv_16`` and ``inv_8`` with a fanout of one, which reached the partition's pin at 1.73 ns. The partition's own tree adds 1.08 to 1.31 ns by its view, so its registers sat at 3.04 to 3.21 ns, and the top's tree balanced its own registers to them at 2.98 to 3.52 ns. The rule checker's gated branches came last.

The chain came from the fixed distance between buffers, ``CTS_BUF_DISTANCE = 100``, which the tree builder took as 151 um and which put a repeater every 90 to 150 um along the trunk. The tree builder chooses that distance itself when none is given.

Trials
------

The tree alone was built on the release's placed top in scratch sessions of the router (not kept in the repository), at the slow corner with the partition's slow view, and timed with the function constraints on placement estimates. The distance was left to the tree builder in each trial.

.. list-table::
   :header-rows: 1

   * - Skew bound
     - Partition clock pin (ns)
     - Last top register (ns)
   * - none
     - 1.11
     - 2.58
   * - 0.15 ns
     - 0.90
     - 2.78 (configuration registers in the north fence)
   * - 0.2 ns
     - 0.75
     - 2.49
   * - 0.3 ns
     - 0.91
     - 2.57

The top now builds its tree with ``-sink_clustering_size 8 -max_skew 0.2`` (``CTS_ARGS`` in the top's configuration), which keeps the library's fanout limit of eight at the leaves. The tree has 1,013 clock buffers and 18 levels, against 1,530 and 42 in release 1.1.

Routed hold
-----------

The first layout with the new tree (``signoff run --only power,slack,electrical`` into a folder of its own) passed setup by 0.440 ns but missed hold at the fast corner by 0.010 ns on three endpoints in function mode and seven in shift, the worst from ``u_core.u_rules.test_column_q[5]`` to ``violation_record_q[10]``. The wire from the leaf buffer to the clock pin of the rule checker's violation gate read 0.136 ns of delay, with a slew of 0.259 ns at the pin, in sign-off's extraction. The router's own extraction of the same layout put the whole clock path 0.2 ns earlier and the path's hold at +0.25 ns.

The difference lies in the vias. The platform's wire values, which the flow loads in every step, set Via1 to Via4 to 2 ohm, TopVia1 to 0.4 ohm and TopVia2 to 0.22 ohm, a tenth of the technology LEF's 20, 4 and 2.2 ohm, and they replace the values in the database, so the router's estimates and its extraction took every via at a tenth of its resistance. Sign-off's extraction takes the LEF's values. A repair on extracted wires after detailed routing, with the platform's values still in place, found hold at +0.097 ns, undid its round and left the layout as it was, and sign-off read -0.010 ns again.

The top's routing now sets every cut layer back to the LEF's resistance (``flow/common/via_resistance.tcl``) before global routing and before a hold repair on extracted wires after detailed routing, which keeps 0.05 ns in hand (``ROUTED_HOLD_MARGIN``). That repair read hold at +0.025 ns, inserted 338 hold buffers, and kept its round at +0.102 ns.

Results
-------

Sign-off figures come from ``signoff run --only power,slack,electrical`` on the layout of commit 36929c9, and the flat figures from the project's flat sessions on that run's extraction (``make flat-timing clock-tree`` with the top's parasitics taken from it). Release 1.1's come from its release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - New tree
   * - ``clk_core`` insertion from the pad, slow corner (ns)
     - 3.516
     - 2.411
   * - partition registers from the pad, slow corner (ns)
     - up to 3.207
     - up to 2.128
   * - ``clk_core`` insertion, fast corner (ns)
     - not recorded
     - 1.089
   * - ``clk_prof`` insertion, slow corner (ns)
     - 1.910
     - 1.657
   * - top setup / hold, sign-off (ns)
     - +0.885 / +0.079
     - +0.847 / +0.087
   * - flat function setup / hold (ns)
     - +0.818 / +0.074
     - +0.847 / +0.074
   * - flat shift setup / hold (ns)
     - +2.948 / +0.066
     - +3.227 / +0.066
   * - chip power on the workload, typical corner (mW)
     - 110.08
     - 109.28
   * - top clock buffers
     - 1,530
     - 1,013

::

   PASS  slack        45 of 45 items passed, 54 s
   PASS  power        4 of 4 items passed, 121 s
   figures: power_mw=109.28 period_ns=8.695 setup_slack_ns=0.84731 hold_slack_ns=0.086919
   PASS insertion clk_core/func/slow: 2.411 ns (at most 3.5) over 7610 registers, latest u_core.u_config.max_line_cycles_q[8]$_DFFE_PN0P_/CLK, the partition's up to 2.128

Not done
--------

The partition was not laid out again. Its flow takes the vias at a tenth of their resistance too, and its sign-off passed with setup +0.866 ns and hold +0.066 ns, so its layout and views stand as released. Its post-tree repair keeps 0.3 ns of setup margin because its flow had read 0.47 ns better setup than sign-off on one gated layout (``runs/clock_gating.rst``); whether the via resistance explains that gap was not traced.
