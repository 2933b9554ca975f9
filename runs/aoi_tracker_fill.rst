Metal fill inside the partition
===============================

Sign-off does not judge density, but the kit's density deck on the chip's GDS fails windows over the partition, where the top's fill finds little room between the partition's wires. The deck's density rules were run on the partition's own GDS (``run_drc.py --density_only``), once as routed and once with the flow's metal fill (``USE_FILL = 1``, the platform's fill rules) added inside the partition. Both layouts are the window-of-three layout of commit d7874d7.

.. code-block:: text

   before: Violated rules are : {'M1.j', 'M2Fil.h', 'AFil.g', 'M4.j', 'TM1.c', 'TM2.c', 'M3.j', 'M2.j', 'M5.j'}
   after:  Violated rules are : {'M3.j', 'M2.j', 'M1.j', 'AFil.g', 'M4.j', 'M5.j', 'M2Fil.h'}

.. list-table:: Density over the partition (the deck's minimum is 35% on Metal1 to Metal5)
   :header-rows: 1

   * - Layer
     - Routed
     - With the flow's fill
   * - Activ
     - 32.9%
     - 32.9%
   * - Metal1
     - 30.8%
     - 33.5%
   * - Metal2
     - 22.2%
     - 23.9%
   * - Metal3
     - 26.6%
     - 29.7%
   * - Metal4
     - 25.7%
     - 31.4%
   * - Metal5
     - 26.0%
     - 32.0%
   * - TopMetal1
     - 5.4%
     - 33.4%

The platform's fill shapes (5 by 2 um, 1.0 um from other metal) leave every layer from Metal1 to Metal5 below its minimum, and Metal2 gains less than two points in the routed channel. The platform's setting also names TopMetal2, which the top keeps for its straps over the partition, so the fill would have to be limited to the partition's own layers. The partition therefore keeps no fill of its own, and the chip's fill covers it. Only TopMetal1, with its minimum of 25%, is met by the partition's fill.

Not checked
-----------

Finer fill shapes and the chip-level fill over the partition were not tried here. No DRC or LVS was run on the filled layout.
