Release 1.4.1
=============

Release 1.4.1 is a new layout of the chip top from release 1.4's RTL, netlists and partition. It mends two causes of broken layout rules of the kit (TV2.a, TV2.b and TM2.bR) in the top's GDS, which the sign-off did not show, and adds the own check that stands in for the sign-off on those rules (``runs/svendborg_aoi_top_metal.rst``):

- The power grid's TopVia2 arrays stood over the six VDD I/O cells' own TopVia2 at a 1.96 um pitch against the cells' 2.0 um, so that the cuts overlapped (TV2.a, TV2.b). The grid's hook now takes its vias out of the I/O cells' core connections as it already did out of the bond pads (commit ``7bc0e99``).
- The core ring's 15 um TopMetal2 sides stood 2 um apart along the core's sides and the notch, against the kit's recommended 5 um beside lines wider than 5 um (TM2.bR). The ring has 14 um sides 5 um apart, which keeps 2.28 um between its mesh and the north pad row's TopMetal1 (TM1.b).
- ``make top-metal-rules`` holds the whole GDS, pad cells included, to TV2.a, TV2.b and TM2.bR, and is one of the own checks of ``make signoff`` (commit ``f45f5fa``).

The RTL, the constraints, the partition and the synthesized top are those of release 1.4; only the grid, and with it the top's placement and routing, changed.

Release run
-----------

The release was made in a clean clone of commit ``5fb411a`` on an empty build folder, on a build machine with 15 cores of an AMD EPYC and 47 GB, with eight threads for the layouts and twelve for each sign-off run. A whole-chip run of the kit's maximal deck ran beside it on one thread, and for the first six minutes a rebuild of the working top ran beside it at eight threads.

.. code-block:: text

   make -k final-aoi_tracker signoff-aoi_tracker final-svendborg_aoi signoff-svendborg_aoi own-checks THREADS=8 SIGNOFF_CORES=12 SIGNOFF_FLAGS=--release
   spares: 0 groups added after the placement proper                          (partition; top: 7)
   SIGNOFF PASS aoi_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1068 s                              (top: 26 of 30 drawn, 16 of 20 control)
   PASS  drc          3 of 3 items passed, 2199 s                              (top: 591 rules, density)
   PASS  record       18 of 18 items passed, 0 s                               (top)
   SIGNOFF PASS svendborg_aoi: 31 passed; not applicable: frozen, rebuilt, faults
   PASS setup/func/slow: worst slack 0.460 ns (at least 0), 0 endpoints miss
   PASS hold/func/fast: worst slack 0.061 ns (at least 0), 0 endpoints miss
   PASS setup/shift/slow: worst slack 3.655 ns (at least 0), 0 endpoints miss
   PASS hold/shift/fast: worst slack 0.062 ns (at least 0), 0 endpoints miss
   PASS insertion clk_core/func/slow: 2.273 ns (at most 3.5) over 7324 registers
   PASS ir function/VSS: top 0.330% (at most 2), partition 0.059% (at most 1), sum 0.389% (at most 3)
   PASS ir scan shift/VSS: top 0.296% (at most 2), partition 0.057% (at most 1), sum 0.353% (at most 3)
   PASS pad list: 80 pads of doc/interface.rst on the pads of build/svendborg_aoi/final.def
   rule TV2.a 0
   rule TV2.b 0
   rule TM2.bR 0
   top metal rules: PASS
   PASS spares svendborg_aoi: 3649 registers within 150 um of a group, worst 135.6 um (group 76)

Both levels gave SIGNOFF PASS with the release bars, and every own check passed, with the scan shift through all eight chains. The whole run took 57 minutes. The final DEF files have the same SHA-256 checksums in the clone and in the working build: partition ``a94be166...``, as in release 1.4, and top ``f09b01b9...``. The own checks wrote the timing sheet, the IR summary and the IR maps in the clone, which are committed from there; the IR summary names its commit ``5fb411a-dirty``, since the timing sheet had been written into the clone's tree before it. ``make views`` then wrote the hand-off views of both levels in the clone (12 files each, tree not clean for the same reason).

On the working build, with the same final DEF:

- The floorplan check gave 52.52% utilization over the L at placement, open in ``signoff/pending`` against its 52.0% bound, and passed every other item. The area table is ``runs/area_tables/release_1_4_1_svendborg_aoi.rst``; routed, the top's standard cells take 75 um2 more than release 1.4's, and the L stays at 53.65%.
- The kit's main deck with its TopVia1, TopMetal1, TopVia2 and TopMetal2 tables found no marker on the whole GDS, and its main and maximal decks none inside four 120 um windows around three supply I/O cells and the ring's south side (``runs/svendborg_aoi_top_metal.rst``).
- The stricter antenna deck (``signoff help closing``, IHP section) found no marker in the top's GDS (31 rules, 29 minutes).
- ``make fault-top-metal-rules`` saw each of the three rules fail on its planted fault.
- A whole sign-off run of the top, beside the two KLayout decks, passed every check but two: ``record``, as the wire length had moved 2.4% from release 1.4's recorded figure (the figures were then recorded, commit ``5fb411a``), and ``mutants``, open under its ``tool:`` row at 25 of 30 (mutant 10's proof ended at its frame limit and mutant 14 was set aside; both were proved equivalent in the release run).

.. list-table:: Release 1.4.1 against release 1.4
   :header-rows: 1

   * - Figure
     - 1.4
     - 1.4.1
   * - top setup / hold, sign-off
     - +0.357 / +0.060 ns
     - +0.460 / +0.062 ns
   * - flat setup (slow) / hold (fast), function
     - +0.157 / +0.060 ns
     - +0.460 / +0.061 ns
   * - flat setup / hold, scan shift
     - +3.324 / +0.070 ns
     - +3.655 / +0.062 ns
   * - profile inputs, setup / hold at the pin (timing sheet)
     - +4.16 / +0.50 ns
     - +4.12 / +0.55 ns
   * - output ports, setup / hold at the pin, both modes
     - +0.72 / +1.50 ns
     - +0.46 / +1.43 ns
   * - clock insertion ``clk_core`` / ``clk_prof``, slow
     - 2.42 / 1.57 ns
     - 2.27 / 1.65 ns
   * - power, partition / chip / chip less pads
     - 15.74 / 108.34 / 36.45 mW
     - 15.74 / 108.24 / 36.35 mW
   * - IR drop, function / scan shift, sum of levels, worst rail
     - 0.429% / 0.448%
     - 0.389% / 0.353%
   * - wire length, top
     - 1.674e6 um
     - 1.635e6 um
   * - utilization at placement / routed, over the L
     - 52.55% / 53.65%
     - 52.52% / 53.65%
   * - mutants caught, top drawn / control
     - 26 / 16
     - 26 / 16
   * - coverage, top, lines / branches
     - 99.6% / 99.3%
     - 99.6% / 99.1%
   * - spare groups, worst reach, partition / top
     - 27 / 80, 118.6 / 135.9 um
     - 27 / 81, 118.6 / 135.6 um
   * - TV2.a / TV2.b / TM2.bR, own check on the whole GDS
     - 1,176 / 3,000 / 3
     - 0 / 0 / 0

The worst setup path of flat timing is now the output ``out_data[0]`` from its register to its pad against ``clk_out``, at +0.460 ns, where the other output ports have 1.0 ns or more; the sign-off's worst of the top alone is the same port. The core reset into the partition's map-word clock gates, release 1.4's worst path, has +1.52 ns. No repair was tried.

What failed or went unchecked
-----------------------------

- Two layouts on the way failed. With 15 um ring sides 5 um apart, the grid drew a VDD strap from an east pad across the whole core, 4.85 um beside the VSS ring (TM2.bR); a guard in the grid script then cut such a strap back to its ring side, and a first form of that cut took the Metal1 rails' via stacks with it, which the placement check's supply check failed (PSM-0069). With the cut mended, the same layout broke TM1.b 64 times, 0.28 um between the mesh's TopMetal1 and the north pad row. The 14 um sides left neither fault. The guard, in release 1.4.1's commit, cuts no strap on this ring; it was taken out after the release, and the top rebuilt without it gives the same final DEF.
- The coverage of the top's bench fell by one line and one branch against the working run of the same layout and RTL (99.57% and 99.07% against 99.63% and 99.26%): the branch at ``rtl/aoi_config.sv:463``, the saturating count of a dropped register reply, was reached in one run and not in the other. The cause was not looked for; both runs pass the 90% bar.
- The whole-chip run of the kit's maximal deck, on one thread, had logged no rule after two hours, by the end of the release run, and was stopped. A second run on ten threads, started after the release run, had logged no rule after 1 hour 53 minutes and was stopped too. Neither counts for anything here; only the deck's window runs were read.
- The partition was not laid out again: its netlist, grid and DEF are release 1.4's, and its sign-off passed as before.
- Releases 1.0 to 1.4 were not rebuilt.
