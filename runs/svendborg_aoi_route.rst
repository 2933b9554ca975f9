Chip top routing: global-route reserve and the reserved pads
============================================================

The placed top (provisional partition view first, then the partition's own) went through the clock tree, global and detailed routing, the final report and the GDS merge. Only the stages that failed and their causes are recorded here.

Causes and fixes
----------------

Global routing stopped with GRT-0116 after 30 iterations. Overall use was 10%, but the reserve copied from the partition (0.65 on Metal2, 0.5 on Metal3) left the channel between the calibration banks and the configuration short of horizontal tracks. The top is sparse, so its reserve is now 0.3 on Metal2 and Metal3 and 0.15 above, set again in the hook before global routing, since the flow reads it only at the floorplan.

The 30 edges that stayed short all lay on the reserved analog pads. Each had been given a net to its bond pad, because the detailed router otherwise reported shorts between the open pad pin and the abutting bond pad on all six layers. Made special, those nets left routing, but extraction then failed on them (RCX-0577, metal that reaches no pin), since neither cell has a timing view. The reserved pads are not bonded in this revision, so they now get no bond pad and no net.

.. code-block:: text

   [INFO GRT-9038] Overflow: 181 tracks on 160 gcell edges, 30 edges short of tracks.
   violation type: Short  srcs: iterm:u_pad_reserved_north_0/pad iterm:IO_BOND_u_pad_reserved_north_0/pad
   [WARNING RCX-0571] Net reserved_east_0 has metal that reaches no pin.
   [ERROR RCX-0577] 6 faults of the layout; no parasitics are kept.

.. list-table::
   :header-rows: 1

   * - Run
     - Global route
     - Detailed route
     - Final report
   * - reserve 0.65/0.5/0.15
     - overflow 94, stopped
     - 
     - 
   * - reserve 0.3/0.15, reserved pads on special nets
     - overflow 35, all on the reserved pads
     - 
     - 
   * - reserved pads on special analog nets
     - no overflow
     - 0 violations
     - RCX-0577
   * - reserved pads without bond pads
     - no overflow
     - 0 violations
     - setup slack 0.655 ns, hold 0.064 ns (slow and fast, extracted)

The output pads' slew and capacitance limits are broken by the 10 pF board load, as the sign-off configuration states for them; no repair is asked there.
