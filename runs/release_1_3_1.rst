Release 1.3.1
=============

Release 1.3.1 is the metal-only fix of release 1.2.1, which widens ``status[3]`` to rise for a run discarded beyond 512 in a line as well as for an overrun, made again on release 1.3's routed top (``runs/eco_status_run_overflow.rst``). It uses the same patch (``eco/status_run_overflow.patch``, which applies to the release 1.3 RTL unchanged), the same layout script and the same sign-off configuration, with its ``[frozen]`` table comparing against release 1.3's routed top.

The release was made in a second clean clone on an empty build folder, beside the clone of release 1.3 and at the same commits (``1593e29``, fast-forwarded to ``1af4880`` and ``b887df9``, as ``runs/release_1_3.rst`` describes). The clone built release 1.3 at both levels, ran the partition's sign-off with the release bars (its first run failed its record check alone and its second passed, as in the release 1.3 clone), and then made the fix and its sign-off. It did not run the top's own sign-off, which the release 1.3 clone ran on the same layout.

.. code-block:: text

   make -k final-aoi_tracker signoff-aoi_tracker final-svendborg_aoi THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release
   signoff run signoff/aoi_tracker.toml -j 6 --release
   SIGNOFF PASS aoi_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make -k eco-src synth-svendborg_aoi_eco final-svendborg_aoi_eco signoff-svendborg_aoi_eco own-checks-eco \
        THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release
   eco: spare spare_g42_or2_1_0 at 1359.1 2077.1 um, 654.5 um of pins' distance
   eco: net _12934_, u_core.u_config.run_overflow_pulse_q, spare_g42_low_4, eco_status_overflow_update to route again
   PASS  frozen       12 of 12 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF FAIL svendborg_aoi-eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults
   PASS base layers: 33 layers equal outside [8, 10, 19, 29, 30, 49, 50, 66, 67]
   FAIL spares svendborg_aoi: 30 of 3647 registers beyond 150 um of a group, worst 187.7 um

The fix took the spare OR2 ``spare_g42_or2_1_0``, the nearest free one of its type to the changed register, and routed four nets again (the flag's update net, ``run_overflow_pulse_q``, the spare's former tie net and the new update net). No cell was added or moved, and the sign-off's frozen comparison with release 1.3's routed top passed, with the base layers, pins, outline and clock tree kept. The project's comparison of the fix's GDS with release 1.3's found every layer outside Metal1 to Metal5 and their vias equal. Its final DEF has the same checksum as the working build's fix (``0b95438d...``). The fix's sign-off failed on its mutant check alone (24 of 30, the same draw and figures as release 1.3's top, pending as a fault of the command), and its own checks passed but for the spare reach, which the fix shares with release 1.3's layout. The stricter antenna deck (``signoff help closing``, IHP section) found no marker in the fix's GDS, the one that ships (31 rules, 44 minutes).

.. list-table:: Release 1.3.1 against release 1.3
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.3.1
   * - top setup / hold, sign-off
     - +0.354 / +0.061 ns
     - +0.354 / +0.061 ns
   * - the changed path, setup slow / fast, hold slow / fast (``make eco-status-path``)
     - 
     - +6.618 / +7.765 ns, +1.063 / +0.375 ns
   * - ``status[3]`` against its 15 ns bound, slow / fast
     - 
     - +4.705 / +10.613 ns
   * - power, chip / less pads
     - 108.91 / 37.01 mW
     - 108.91 / 37.01 mW
   * - IR drop, function / scan shift, sum of levels, worst rail
     - 0.397% / 0.402%
     - 0.397% / 0.402%
   * - signal wire length, top
     - 1,678,820 um, 198,924 vias
     - 1,679,412 um, 198,941 vias
   * - synthesized top cells (sign-off ``size``)
     - 16,869
     - 17,187 (the patched RTL, at the highest synthesis effort)
   * - cells added, moved; nets rerouted
     - 
     - 0, 0; 4
   * - mutants, top drawn / control
     - 24 / 16
     - 24 / 16

The patched RTL synthesizes to 318 more cells than release 1.3's at the highest effort, whose search takes another course on the changed text; the synthesized netlist serves only the fix's equivalence proof, which passed, since the layout is release 1.3's with one spare taken. The changed path's figures come from this clone's fix, with the fix's sign-off parasitics.
