Chip top TopVia2 and TopMetal2 rules
====================================

The top's GDS of release 1.4 broke two rules of the kit's main deck, TV2.a (a TopVia2 cut is a 0.90 um square) and TV2.b (TopVia2 cuts stand 1.06 um apart), and the kit's recommended rule TM2.bR (5.0 um between TopMetal2 lines where one is wider than 5.0 um and the two run side by side for more than 50 um). The sign-off had passed that GDS: it reads no via cut inside a pad cell, and the kit's TM2.bR finds no marker in any layout (below). This record gives the runs that found the faults, their causes, the mends (commit ``7bc0e99``) and the own check that stands in for the sign-off here (commit ``f45f5fa``).

What was run
------------

All runs read the working build's top GDS made from commit ``8f53ff9``, whose final DEF has the SHA-256 checksum of release 1.4's (``be32f2ae...``), and then the GDS of the mended top.

- The kit's main deck on the whole GDS, with only its TopVia1, TopMetal1, TopVia2 and TopMetal2 tables (front end, other back-end tables, grid, angle, pin and forbidden-layer checks switched off; 94 s on eight threads).
- The kit's main deck and its maximal deck on four windows of 120 x 120 um, each cut out of the GDS, flattened and moved to the origin: three around supply I/O cells (west at (283.06, 1274.82), north at (963.82, 2421.06) and (2208.82, 2421.06) um) and one across the ring's south gap at (1358.40, 342.88) um. Markers within 2 um of a window's edge, where the cut ends shapes, were not counted.
- ``make top-metal-rules`` (``scripts/top_metal_rules.py``) on the whole GDS.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.4's top
     - Mended top
   * - Kit's main deck, top-metal tables, whole GDS
     - 2,184 TV2.a, 1,500 TV2.b markers; no TM2.bR
     - none
   * - Kit's main deck, three I/O windows
     - 325 TV2.a and 474 TV2.b in each; no other rule
     - none
   * - Kit's main deck, south ring window
     - none
     - none
   * - Kit's maximal deck, four windows
     - none
     - none
   * - Own check, whole GDS
     - 1,176 TV2.a, 3,000 TV2.b, 3 TM2.bR
     - 0, 0, 0

The kit's deck reports each rule on every cell where it looks; the own check counts merged cut shapes and pairs, hence the different counts of the same faults.

Causes
------

**TopVia2 over the I/O cells' own.** Each of the six VDD I/O cells joins the core grid through a 65 x 15 um TopMetal2 pin shape over its TopMetal1, and the cell holds its own array of TopVia2 there on a 2.0 um pitch. The grid script's last step joins TopMetal1 to TopMetal2 wherever one supply's two metals overlap, and so drew the grid's 1.96 um-pitch array over the cell's. The two arrays' cuts overlapped into shapes that are not 0.90 um squares, and stood closer than 1.06 um. At (2232.5, 2426) um, in ``u_pad_vdd_north_2``:

.. code-block:: text

   TopVia2    VIA_via6_7_65000_15000_7_33_1960_1960  (2231.71,2426.55;2232.61,2427.45)
   TopVia2    sg13g2_IOPadVdd                        (2232.55,2426.55;2233.45,2427.45)
   TopMetal1  sg13g2_IOPadVdd                        (2200,2418;2280,2436)
   TopMetal2  sg13g2_IOPadVdd                        (2205,2419.5;2275,2576)

The same step had drawn full arrays under the bond pads' openings, which a hook after the flow's grid step already took out (``runs/svendborg_aoi_pad_vias.rst``). The hook, ``flow/svendborg_aoi/pdn_pad_vias.tcl``, now also takes out every grid via that lies within a supply TopMetal2 pin shape of an I/O cell that touches none of the cell's edges, which singles out the core connection; the pad ring's supply buses, whose pin shapes run to the cells' edges, keep the grid's vias. It took out 18 arrays: 12 in bond pads, as before, and 6 in the VDD cells. The VSS cells' core connection is a TopMetal1 pin shape alone (an 80 x 18 um band at the cell's inner edge), so no TopVia2 of the grid stood over it.

**The ring's TopMetal2 sides 2 um apart.** The ring's sides on TopMetal2 were 15 um wide and 2 um apart (``CORE_RING_SPACING``), and run the core's length side by side: along the south side, the north side to the notch, and the notch's south edge. The own check found its three markers there, at (1358.40, 342.88), (1005.76, 2378.72) and (2023.68, 1673.44) um. The ring now has 5 um between its sides. With 15 um sides its band of 39 um left 0.28 um between the mesh's TopMetal1 stripes, which run to the ring's outer edge, and the north pad row's TopMetal1 (TM1.b asks 1.64 um; the kit's deck found 64 markers on that layout), so the sides are now 14 um wide: a band of 37 um, 1 um wider than before, and 2.28 um to the north pad row. One layout on the way, with 15 um sides 5 um apart, also drew a VDD strap from an east pad across the whole core, 4.85 um beside the VSS ring. The present ring draws no such strap; the release's grid script held a guard that cut such straps back, which cut none on the present ring and was taken out after the release; the top rebuilt without it gives the same final DEF. The own check's TM2.bR would fail on such a strap.

**The kit's TM2.bR finds nothing.** The kit's deck checks TM2.bR as a separation between TopMetal2 and the wide part of TopMetal2, a layer made from the first. On a test layout of four 15 um lines, 200 um long, 2 um and 5 um apart, it gave no marker, and neither did a plain separation check between those two layers. A space check on TopMetal2 alone, which the own check uses, found the 2 um pair.

The own check
-------------

``make top-metal-rules`` runs ``scripts/top_metal_rules.py`` on ``build/svendborg_aoi/final.gds``: TV2.a on every merged TopVia2 shape outside the seal ring, TV2.b as a space check of TopVia2, and TM2.bR as a space check of TopMetal2 under 5.0 um with more than 50 um of projection, kept where one of the pair's lines is wider than 5.0 um. It prints one line for each rule and passes only when all three are 0. It is one of the own checks of ``make signoff``. ``make fault-top-metal-rules`` plants a grid via array 0.5 um off its place and two 15 um TopMetal2 lines 2 um apart in the notch, and each of the three rules fails:

.. code-block:: text

   PASS fault top-metal-tv2a: rule TV2.a 5 at (1357.49, 1239.21), (1357.49, 1241.17), ...
   PASS fault top-metal-tv2b: rule TV2.b 4 at (1357.49, 1240.19), (1357.49, 1242.15), ...
   PASS fault top-metal-tm2br: rule TM2.bR 1 at (1841.04, 1759.44)

The check covers these three rules only. Other rules on cuts inside pad cells stay unseen by the sign-off; the kit's main deck on the three I/O windows, and its top-metal tables on the whole GDS, found none in the mended top.
