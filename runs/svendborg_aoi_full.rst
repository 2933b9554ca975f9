Chip top from the work tree's RTL to GDS
========================================

The make targets ran on the chip top's own RTL (synthesized with the flow SDC) and on the partition's LEF, timing views, placed DEF and GDS. Each change of the partition's views redid the top from the floorplan, since its stamp hashes them. The figures are those of the run on the frozen RTL and the partition's views of 10:54, with the signal ports on the bond pads' Metal5.

Results
-------

The outline follows from 0.371 mm2 of top cells counted as scan flops, 0.385 mm2 of placed partition cells and 1.071 mm2 of SRAMs: S is 1,988.1 um, the core 1,995.8 um square with a notch of 665.3 um, and the die 2,716 um. The placed top fills the L to 52.2%.

Timing is the flow's, with the SDC that leaves ``scan_en`` and ``test_mode`` free, slow and fast corners in one session, extracted after routing. Every stage meets the core clock. On the partition's views of 09:08 detailed placement had been 0.29 ns short, within the 5% of the period that was aimed at, and the repair after the tree closed it.

.. code-block:: text

   3_global_place:   wns max 0.00 (worst slack 0.61)
   3_detailed_place: wns max 0.00 (worst slack 0.49)
   5_global_route:   wns max 0.00 (worst slack 0.40)
   finish, extracted: worst slack max 0.202, min 0.069
   [INFO GRT-9038] Overflow: 129 tracks on 123 gcell edges, 2 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.
   clk_core 0.787 to 2.893 ns, clk_prof 0.570 to 1.631 ns (the partition's tree included)

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial netlist, partition views of 07:32
     - Work tree, partition views of 09:08
     - Frozen RTL, partition views of 10:54
   * - top cells, placed / final
     - 20,898 / 21,945
     - 20,414 / 21,676
     - 20,572 / 22,540
   * - top cell area, final (um2)
     - 410,798
     - 408,695
     - 413,297
   * - setup / hold worst slack (ns)
     - 0.434 / 0.085
     - 0.086 / 0.065
     - 0.202 / 0.069
   * - clk_core insertion, max (ns)
     - 2.59
     - 2.66
     - 2.89
   * - detailed-route violations
     - 0
     - 0
     - 0
   * - IR drop VDD, function / shift (%)
     - 0.61 / 0.71
     - 0.44 / 0.54
     - 0.52 / 0.68
   * - floorplan check
     - 9 of 9
     - 9 of 9
     - 9 of 9

Open
----

The top's GDS holds the partition, the seal ring and the fill. The partition's abstract of 10:28 obstructed TopMetal1 and TopMetal2 over the whole block, which stopped the top's grid (PDN-0006) until the abstract of 10:54 left TopMetal2 free again; the top joins the partition from TopMetal2 and needs that layer clear. Sign-off, DRC and LVS as a whole were not run by this flow. The slacks are the flow's, with both corners in one session; sign-off times each corner alone.
