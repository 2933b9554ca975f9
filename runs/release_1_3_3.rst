Release 1.3.3
=============

Release 1.3.3 is the metal-only fix of release 1.2.1, which widens ``status[3]`` to rise for a run discarded beyond 512 in a line as well as for an overrun, made on release 1.3.2's routed top (``runs/eco_status_run_overflow.rst``). It uses the same patch and the same sign-off configuration as releases 1.2.1 and 1.3.1, with its ``[frozen]`` table comparing against release 1.3.2's routed top. The layout script changed in one respect. On this layout the router made way for the new wires by moving a Metal2 segment of ``u_core.u_config.limit_head_q[53]`` to Metal3 with two vias, so a first run of the fix's sign-off on a working build failed its goals with five rerouted nets against four. The script now holds every other wire within 30 um of the touched nets as special wiring while it routes them, and gives the wires back afterwards (2,288 nets held). The route then closed with no violation, and exactly the four touched nets differ from release 1.3.2's DEF.

The release was made in a second clean clone on an empty build folder, beside the clone of release 1.3.2. The clone was made at commit ``5fd79b8``, built release 1.3.2 at both levels and ran the partition's sign-off with the release bars, which passed. It was then fast-forwarded to ``2358f8e``, which brought the recorded figures and the changed fix script and touched neither level's layout, and it made the fix and its sign-off. It did not run the top's own sign-off, which the release 1.3.2 clone ran on the same layout.

.. code-block:: text

   make -k final-aoi_tracker signoff-aoi_tracker final-svendborg_aoi THREADS=8 SIGNOFF_CORES=6 SIGNOFF_FLAGS=--release
   SIGNOFF PASS aoi_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make -k final-svendborg_aoi_eco signoff-svendborg_aoi_eco own-checks-eco THREADS=8 SIGNOFF_CORES=7 SIGNOFF_FLAGS=--release
   eco: spare spare_g42_or2_1_0 at 1359.1 2077.1 um, 651.7 um of pins' distance
   eco: 2288 nets held as they are
   PASS  frozen       12 of 12 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF FAIL svendborg_aoi-eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults
   PASS setup/func/slow: worst slack 0.577 ns (at least 0), 0 endpoints miss
   PASS hold/func/fast: worst slack 0.061 ns (at least 0), 0 endpoints miss
   PASS spares svendborg_aoi: 3647 registers within 150 um of a group, worst 139.3 um (group 74)
   PASS base layers: 33 layers equal outside [8, 10, 19, 29, 30, 49, 50, 66, 67]

The fix took the spare OR2 ``spare_g42_or2_1_0``, the nearest free one of its type to the changed register, as in release 1.3.1, and routed four nets again (the flag's update net, ``run_overflow_pulse_q``, the spare's former tie net and the new update net). No cell was added or moved, and the frozen comparison with release 1.3.2's routed top passed. Every own check passed on the fix's layout, with the figures of release 1.3.2 at the reported precision (flat setup +0.577 ns, hold +0.061 ns, scan shift +3.662 / +0.079 ns, ports +4.21 / +0.49 ns in and +0.76 / +1.46 ns out, insertion 2.45 / 1.71 ns, IR sums 0.354% and 0.407%). The sign-off gave setup +0.577 ns and hold +0.066 ns, 108.74 mW for the chip and 36.84 mW without its pads. The fix's final DEF has the same checksum as the working build's (``e26a5dd4...``). Its sign-off failed on its mutant check alone, 24 of 30 with the same draw and figures as the top (pending as a fault of the command). The changed path's setup and hold were not measured again with ``make eco-status-path`` in this clone; the sign-off's slack check times it with every other path.

The stricter antenna deck (``signoff help closing``, IHP section) found no marker in either GDS that ships: release 1.3.2's top (31 rules, 39 minutes) and the fix's (38 minutes, run on the working build's GDS, whose DEF equals this clone's). The layout pictures in ``doc/images`` were drawn by the picture rules from the working build, whose final DEF files equal the release clones'.
