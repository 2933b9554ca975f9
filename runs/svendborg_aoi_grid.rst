Chip top power grid: IR drop fed at the supply pads
===================================================

The top's grid is a core ring along the L, TopMetal1 and TopMetal2 straps over the L, Metal1 rails, Metal5 straps over the SRAMs and TopMetal2 over the partition's TopMetal1 pins. Its static drop was taken at the typical corner with the supply pads as the only sources, one at each supply pad of the L where its strap enters the pad. The three pairs beside the notch reach the core only through the pad ring and count for nothing. The pads' own current comes from the I/O supply and is left out, and the partition draws the total of its own final report (53.9 mW), since its view has no power. Function takes the default activity of the inputs; scan shift takes an activity of 0.5 on every net.

Causes and fixes
----------------

The first grid (straps 6 um wide at a 60 um pitch, ring 10 um) dropped 2.64% in function and 2.82% in shift on VDD, before the clock tree. Most of it came from the pads' own power, which the tool booked on VDD, and from the unbuffered clock nets at their muxes. With straps of 10 um at 40 um and a 15 um ring the grid carries the far east, under the notch, from the west, south and north pads.

.. list-table::
   :header-rows: 1

   * - Run
     - Grid
     - Mode
     - Core power (mW)
     - VDD drop (%)
     - VSS drop (%)
   * - placed, pads counted
     - 6/60 um, ring 10 um
     - function / shift
     - 257 / 312
     - 2.64 / 2.82
     - 2.25 / 2.39
   * - routed, pads counted
     - 10/40 um, ring 15 um
     - function / shift
     - 196 / 171
     - 1.45 / 0.92
     - 1.28 / 0.80
   * - routed, pads left out, partition's power
     - 10/40 um, ring 15 um
     - function / shift
     - 104 / 129
     - 0.61 / 0.71
     - 0.43 / 0.50

The limit is 2% of each rail for the top. The shift activity is an assumption, not the shift simulation's, which did not exist yet.
