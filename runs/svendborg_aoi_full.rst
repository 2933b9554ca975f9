Chip top from the work tree's RTL to GDS
========================================

The first runs of the make targets on the chip top's own RTL (the units in the work tree, synthesized with the flow SDC) and on the partition's current LEF, timing views, placed DEF and GDS. Each change of the partition's views redid the top from the floorplan, since its stamp hashes them. The figures are those of the last run, on the partition's views of 09:08.

Results
-------

The outline follows from 0.372 mm2 of top cells counted as scan flops, 0.400 mm2 of placed partition cells and 1.071 mm2 of SRAMs: S is 1,996.9 um, the core 2,007.4 x 2,007.2 um with a notch of 669.1 um, and the die 2,728 um. The placed top fills the L to 52.1%.

Timing is the flow's, with the SDC that leaves ``scan_en`` and ``test_mode`` free, slow and fast corners in one session, extracted after routing. Global placement meets the core clock (WNS 0.00 ns), detailed placement is 0.29 ns short, within the 5% of the period that was aimed at, and the repair after the tree and after global routing closes it.

.. code-block:: text

   3_global_place:   wns max 0.00 (worst slack 0.53)
   3_detailed_place: wns max -0.29
   5_global_route:   wns max 0.00 (worst slack 0.28)
   finish, extracted: worst slack max 0.086, min 0.065
   [INFO GRT-9038] Overflow: 232 tracks on 207 gcell edges, 0 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.
   clk_core 0.737 to 2.660 ns, clk_prof 0.435 to 1.299 ns (the partition's tree included)

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial netlist, partition views of 07:32
     - Work tree, partition views of 09:08
   * - top cells, placed / final
     - 20,898 / 21,945
     - 20,414 / 21,676
   * - top cell area, final (um2)
     - 410,798
     - 408,695
   * - setup / hold worst slack (ns)
     - 0.434 / 0.085
     - 0.086 / 0.065
   * - clk_core insertion, max (ns)
     - 2.59
     - 2.66
   * - detailed-route violations
     - 0
     - 0
   * - IR drop VDD, function / shift (%)
     - 0.61 / 0.71
     - 0.44 / 0.54
   * - floorplan check
     - 9 of 9
     - 9 of 9

Open
----

The top's GDS holds the partition, the seal ring and the fill, and passes the kit's density rules (see the fill record). The partition's abstract written after 10:28 obstructs TopMetal1 and TopMetal2 over the whole block, so the top's grid can no longer join it from TopMetal2 and the floorplan stops (PDN-0006); the GDS of record is therefore the one on the views of 09:08. Sign-off, DRC and LVS as a whole were not run. The setup slack of 86 ps is the flow's, with both corners in one session; sign-off times each corner alone.
