# The grid's last step joins TopMetal1 to TopMetal2 wherever the two metals of
# one supply overlap, and so also over two kinds of pin shapes that join their
# metals themselves:
# - each supply pad's bond pad, where a full array of TopVia2 would stand under
#   the pad opening (Pad.kR, Pad.gR);
# - each core supply I/O cell's connection to the core, a TopMetal2 pin shape
#   inside the cell over its TopMetal1, where the cell's own TopVia2 stand on a
#   2.0 um pitch and the grid's on a 1.96 um pitch, so that the two arrays
#   overlap (TV2.a, TV2.b).
# Every grid via that lies within a bond pad, or within a TopMetal2 pin shape of
# its own supply that touches no edge of its I/O cell, is taken out again. The
# pad ring's supply buses, whose pin shapes run to the cells' edges, keep theirs.
set block [ord::get_db_block]
set supplies {VDD VSS}
set keep_out [dict create VDD {} VSS {}]
set bond_pads 0
set pad_pins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master getName] eq $::env(IO_BONDPAD_NAME)} {
    foreach net_name $supplies {
      dict lappend keep_out $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    incr bond_pads
    continue
  }
  if {![$master isPad]} {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $supplies} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "TopMetal2"} {
          continue
        }
        set rect [odb::Rect]
        $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
        $transform apply $rect
        if {[$rect xMin] == [$box xMin] || [$rect xMax] == [$box xMax] || [$rect yMin] == [$box yMin] || [$rect yMax] == [$box yMax]} {
          continue
        }
        dict lappend keep_out [$net getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        incr pad_pins
      }
    }
  }
}
set removed 0
foreach net_name $supplies {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach sbox [$wire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach area [dict get $keep_out $net_name] {
        lassign $area x0 y0 x1 y1
        if {[$sbox xMax] > $x0 && [$sbox xMin] < $x1 && [$sbox yMax] > $y0 && [$sbox yMin] < $y1} {
          odb::dbSBox_destroy $sbox
          incr removed
          break
        }
      }
    }
  }
}
puts "grid vias taken out of $bond_pads bond pads and $pad_pins supply pin shapes of I/O cells: $removed"
