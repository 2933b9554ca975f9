Chip top pad-opening vias
=========================

The top's whole sign-off run on the layout of commit ``a4ffe4f`` (with the ports on the bond pads' Metal5) failed DRC on two rules, Pad.gR (1,680 markers, TopMetal1 enclosure of TopVia2 inside a pad opening less than the recommended 1.40 um) and Pad.kR (13,068 markers, TopVia2 under a pad opening). Both are the kit's rules for the passivation openings of the bond pads.

Cause
-----

The markers stood in twelve square clusters, one in each bond pad of the core supply pads (VDD and VSS on every side, none at the I/O supply or signal pads). The shapes on TopVia2, TopMetal1, TopMetal2 and the opening layer were listed at one Pad.kR marker and two Pad.gR markers (east and north) in the GDS with the seal ring and before fill (``sealed.gds``), and the routed DEF was read for the via cells. The GDS before the seal ring was not kept from that build. At the Pad.kR marker:

.. code-block:: text

   at (2361.64, 2609.04) um, bond pad of u_pad_vss_north_2
   TopVia2    VIA_via6_7_70000_70000_35_35_1960_1960  (2361.19,2608.59;2362.09,2609.49)
   TopVia2    bondpad_CDNS_701964819630               (2362.23,2607.885;2363.13,2608.785)
   TopMetal1  VIA_via6_7_70000_70000_35_35_1960_1960  (2309,2576;2379,2646)
   TopMetal2  svendborg_aoi                           (2309,2576;2379,2646)
   Passiv     bondpad_70x70                           (2311.135,2578.14;2376.86,2643.865)

The via cell is the grid's: a 70 x 70 um array of 35 x 35 TopVia2 cuts at a 1.96 um pitch. Twelve of them hold 14,700 cuts, against the two rules' 14,748 markers. The Pad.gR markers stand at the same arrays' edges. The grid script's last step defines a grid of the existing supply shapes and joins TopMetal1 to TopMetal2 wherever they overlap, to reach the ring pieces that the script cuts around the notch. The bond pad of a supply pad lies on that supply and carries its pin on both TopMetal1 and TopMetal2, so the step also joined the bond pad's two metals under its opening. The seal ring, the fill and the bond pad cell itself were ruled out: the arrays are the grid's own via cell, which the routed DEF lists as six special-net vias of each supply, and the bond pad's own cuts lie in its kit cell, which the sign-off counts as a black box where it meets its I/O cell.

A first fix in the grid script found no via to take out, because the flow's grid step runs the grid generator once more after the script has been read. The vias are therefore taken out in a hook that runs after that step (``flow/svendborg_aoi/pdn_bond_pads.tcl`` at that commit; the same hook, ``flow/svendborg_aoi/pdn_pad_vias.tcl``, now also clears the supply I/O cells, ``runs/svendborg_aoi_top_metal.rst``), which removes every grid via inside a bond pad's outline and logs the count. The bond pad joins its own metals, so no connection is lost.

.. code-block:: text

   grid vias taken out of the bond pads: 12

Result
------

The top was rebuilt with the hook (commit ``2c8c057``), and the sign-off's DRC group was run alone on it, into a folder of its own, from 14:30. It ran 13,651 s, slowed by the other runs beside it.

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 13651 s
           fail rule/metal1_pin_Offgrid: 2048 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid ...' at (1402.24, 1112.16) ...
           fail pending/rule/Pad.gR: nothing fails under the pending row svendborg_aoi:drc:rule/Pad.gR: remove the row
           fail pending/rule/Pad.kR: nothing fails under the pending row svendborg_aoi:drc:rule/Pad.kR: remove the row

.. list-table::
   :header-rows: 1

   * - Rule
     - Whole run, layout of ``a4ffe4f``
     - DRC alone, layout of ``2c8c057``
   * - Pad.gR
     - 1,680
     - 0
   * - Pad.kR
     - 13,068
     - 0
   * - metal1_pin_Offgrid
     - 0
     - 2,048

Both pad rules are clear, and their pending rows were removed. The 2,048 off-grid markers are Metal1 pin shapes of the kit's SRAM subcells (``RM_IHPSG13_1P_BLDRV``) inside the partition's run-list macros. The partition's GDS had been written again at 14:15 by a rebuild of its last stages, with an identical DEF, after its own sign-off run had judged the earlier file, so the top's DRC checked the partition inside instead of taking it as a black box, and the kit's SRAM cells within it with it. In the release run, which signs the partition's GDS off first, the top's DRC took the partition as a black box, and the whole run of the top passed DRC with the kit's extra rules, the pad rules among them, with no marker (commit ``339f963``, ``runs/release_1_0.rst``).
