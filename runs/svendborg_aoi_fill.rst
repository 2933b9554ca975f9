Chip top fill and density
=========================

The top's GDS has the kit's seal ring and fill in its top cell, and the kit's density rules were run on it alone (``run_drc.py --density_only``). The windows of those rules are 800 um square, and each metal needs 25% in every window. Activ needs 35% over the die and 25% in every window, GatPoly 15% over the die.

Causes and fixes
----------------

The kit's fill script works on the flattened die. Its Activ and GatPoly step had not ended after 38 minutes on a 2.6 mm trial die and was stopped. Its metal and TopMetal steps took 11 minutes.

Without front-end fill the die held 28.9% Activ and 11.1% GatPoly, and the notch, the pad ring and the bond-pad band failed the Activ windows. The own fill lays the kit's pattern (a 3.4 um Activ square crossed by a 5.0 x 1.4 um GatPoly bar, columns 5 um apart stepping 2.5 um) on the ground that no instance covers, with each outline grown by 1.1 um, so it never looks inside a cell or macro. It takes half a minute and fills 1.46 mm2.

The kit's metal fill keeps 1.5 to 2 um from every wire. Over the partition and the calibration banks, where routing runs on every track, it added 6 to 12% and left windows at 19.6 to 24.7% on Metal2 to Metal5. The own metal fill keeps the rules' least spaces (0.43 um to metal, 0.45 um between 1 um squares, three by three where there is room), which raises those windows to 27% or more and the die to at most 53% on each metal, under the 60% limit. Only the TopMetal layers keep the kit's fill.

.. code-block:: text

   M2Fil.h window (400, 800): 19.603%    (kit's metal fill)
   Activ      Density % = 36.69%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 15.83%  [Min = 15.00%]
   Metal2     Density % = 41.10%  [Min = 35.00%,  Max = 60.00%]

.. list-table::
   :header-rows: 1

   * - Fill
     - Density items failing
     - Activ / GatPoly over the die (%)
     - Worst Metal2 window (%)
   * - kit's metal and TopMetal fill only
     - AFil.g, 8 AFil.g2, GFil.g, 24 MFil.h
     - 28.9 / 11.1
     - 
   * - own front end, kit's metal and TopMetal
     - 23 MFil.h (Metal2 to Metal5)
     - 
     - 19.6
   * - own front end and metal, kit's TopMetal
     - none
     - 36.7 / 15.8
     - 27 (by window sums)

The kit's tables for the Activ, GatPoly, metal and TopMetal fill and for the seal ring pass on the same GDS (``run_drc.py --table``, 754 s). GatPoly stands 0.8 points above its limit and Activ 1.7, so a smaller free ground in a later layout can break them. DRC and LVS as a whole were not run here.
