Release 1.2.1
=============

Release 1.2.1 is release 1.2 with one metal-only fix on its routed top: ``status[3]`` rises for every line that loses data in the tracker, an overrun or a run overflow (``runs/eco_status_run_overflow.rst``). The base layers, the partition and every other net are those of release 1.2.

The release was made from commit ``a059f7a`` (tag ``v1.2.1``) in a clean clone on an empty build folder, with eight threads, on the build machine of release 1.2 (15 cores of an Intel Xeon at 2.00 GHz, 47 GB), alongside the release 1.2 run. ``make signoff`` rebuilt release 1.2 from its own sources, signed off both levels and ran the own checks, then made the fix: the patched copy of the sources, the patched RTL's synthesis, the layout step on the rebuilt routed top, the fix's sign-off and every own check on the fix's layout. The sign-off runs were made with the release bars (``make signoff THREADS=8 SIGNOFF_FLAGS=--release``).

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release
   SIGNOFF PASS aoi_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL svendborg_aoi (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, faults
   (own checks of release 1.2 as in its own release run, all passing)
   eco: spare spare_g48_or2_1_0 at 1368.7 2251.0 um, 778.4 um of pins' distance
   SIGNOFF FAIL svendborg_aoi-eco (not signed off): 31 passed; failed: mutants; not applicable: rebuilt, faults
   PASS  frozen       12 of 12 items passed
   PASS  goals        6 of 6 items passed
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=4
   PASS setup/func/slow: worst slack 0.468 ns (at least 0), 0 endpoints miss       (flat, fix's layout)
   PASS hold/func/fast: worst slack 0.058 ns (at least 0), 0 endpoints miss
   PASS status: known in every cycle                                              (four-state run)
   PASS spares svendborg_aoi: every input of a free spare on a tie net
   FAIL ir summary: build/eco_view/signoff/svendborg_aoi/report.json was run on another svendborg_aoi layout than build/eco_view/svendborg_aoi/final.def

The fix's sign-off passed every check but the mutant check, as the top's did: its frozen comparison, the goals (no cell added or moved, four nets rerouted), equivalence with the resynthesized patched RTL and with the patched RTL, the patched bench with the run_overflow run, coverage, timing in both modes at every corner, DRC, LVS, antennas, IR drop and the recorded figures. Its mutant check drew the same 30 mutants on the patched RTL and caught 23; the proofs of the three equivalent ones ran to 17.8, 16.9 and 9.6 s in their spread step and ended undecided. Both are pending rows (``signoff/pending``).

Every own check on the fix's layout passed except the IR summary, which stopped because it looked for the fix's final DEF in the sign-off report under the release's name. That was a fault of the summary script, not of the layout: the script now takes the name from ``IR_REPORT_DEF``, which the fix's own checks set, and run again on this clone's build from the corrected script (commit after ``v1.2.1``) it passed (function sum 0.345% and scan shift sum 0.288% on the worst rail, against 3%), and it still fails when the fix's run is read against release 1.2's layout. ``make signoff`` stopped the fix's own checks at that failure, so the GDS comparison was run after it from the tag's sources (``make base-layers-eco``): 33 layers equal outside Metal1 to Metal5 and their vias. Since commit ``96f8891`` the fix's own checks run the comparison whatever the other checks give. ``make views`` passed for the release (build folder) and for the fix (its folder of links, 12 files a level), and ``make own-checks-faults`` caught all 16 planted faults and cases, the fix's GDS comparison with no layer allowed to change among them (``FAIL base layers: 8/0 differs``). The timing sheet, the IR summary and the IR maps in ``doc/`` are those of the fix's layout, written by this run, the IR summary by the corrected script.

The stricter antenna deck found no marker in the fix's GDS, the one that ships (31 rules, 37 minutes).

The fix stands on a rebuild of release 1.2, so the rebuild was compared with the release 1.2 clone. The final DEF files of the partition and the top have the same SHA-256 checksums in both clones and in the working build (partition ``ee6952de...``, top ``7374aa7c...``), and the project's GDS comparison (``scripts/gds_base_layers.py`` with no layer allowed to change) found the rebuilt top's GDS equal to release 1.2's on all 60 layers and the partition's on all 34. The fix's final DEF has the same checksum as that of the fix made on the working build (``e661e1ad...``), and the layout step took the same spare and the same four nets.

.. list-table:: Release 1.2.1 against release 1.2
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.2.1
   * - top setup / hold, sign-off
     - +0.646 / +0.058 ns
     - +0.646 / +0.058 ns
   * - flat setup (slow) / hold (fast), function
     - +0.468 / +0.058 ns
     - +0.468 / +0.058 ns
   * - the changed path, setup slow / fast, hold slow / fast (``make eco-status-path``)
     - 
     - +6.657 / +7.784 ns, +1.112 / +0.389 ns
   * - ``status[3]`` against its 15 ns bound, slow / fast
     - 
     - +3.699 / +10.304 ns
   * - power, chip / less pads
     - 108.48 / 36.58 mW
     - 108.48 / 36.58 mW
   * - IR drop, function / scan shift, sum of levels, worst rail
     - 0.345% / 0.288%
     - 0.345% / 0.288%
   * - signal wire length, top
     - 1,659,040 um, 203,636 vias
     - 1,659,805 um, 203,650 vias
   * - synthesized top cells
     - 17,756
     - 17,760 (the patched RTL)
   * - cells added, moved; nets rerouted
     - 
     - 0, 0; 4
   * - mutants, top drawn / control
     - 23 / 16
     - 23 / 16

The changed path's figures come from the working build's fix, whose final DEF has the same checksum as this run's.
