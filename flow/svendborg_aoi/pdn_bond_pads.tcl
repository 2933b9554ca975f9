# The grid's last step joins TopMetal1 to TopMetal2 inside each supply pad's
# bond pad, whose two metals are its own pin shapes, with a full array of
# TopVia2 under the pad opening (Pad.kR, Pad.gR). The bond pad joins its metals
# itself, so every grid via that lies within a bond pad is taken out again.
set block [ord::get_db_block]
set bond_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(IO_BONDPAD_NAME)} {
    lappend bond_boxes [$inst getBBox]
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach box $bond_boxes {
        if {[$sbox xMax] > [$box xMin] && [$sbox xMin] < [$box xMax] && [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "grid vias taken out of the bond pads: $removed"
