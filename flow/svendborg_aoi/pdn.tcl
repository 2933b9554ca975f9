# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set core [$block getCoreArea]
set ring_width $::env(CORE_RING_WIDTH)
set ring_spacing $::env(CORE_RING_SPACING)
set ring_offset $::env(CORE_RING_OFFSET)
set band [expr {$ring_offset + 2 * $ring_width + $ring_spacing}]

# the ring's band along the notch gets no strap that runs beside the ring
set clearance 10.0
set band_obstructions [list \
  [create_obstruction -layer TopMetal1 -region [list [expr {$notch_x0 - $band - $clearance}] [expr {$notch_y0 - $band - $clearance}] $notch_x0 $notch_y1]] \
  [create_obstruction -layer TopMetal2 -region [list [expr {$notch_x0 - $band - $clearance}] [expr {$notch_y0 - $band - $clearance}] $notch_x1 $notch_y0]]]

# core grid: ring, rails and a TopMetal1/TopMetal2 mesh
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(MESH_WIDTH) -pitch $::env(MESH_PITCH) -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# partition: joined from TopMetal2 to its TopMetal1 supply pins
set partition_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && ![string match RM_IHPSG13_* [$master getName]]} {
    lappend partition_cells [$master getName]
  }
}
define_pdn_grid -name partition -macro -cells [lsort -unique $partition_cells]
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

pdngen

# ring to the L: what lies beyond the notch goes, and the ring runs along the notch's two edges inside
# the core; VSS is the inner ring, as pdngen starts with ground
set tech [ord::get_db_tech]
proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}
set north_y [$core yMax]
set east_x [$core xMax]
set ring_inset [dict create VDD $ring_offset VSS [expr {$ring_offset + $ring_width + $ring_spacing}]]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set inset [dict get $ring_inset $net_name]
  set edge_x [to_dbu [expr {$notch_x0 - $inset}]]
  set edge_y [to_dbu [expr {$notch_y0 - $inset}]]
  set width [to_dbu $ring_width]
  set swire [lindex [$net getSWires] 0]
  set north_top 0
  set east_right 0
  foreach wire [$net getSWires] {
    foreach sbox [$wire getWires] {
      set beyond_north [expr {[$sbox yMin] >= $north_y && [$sbox xMin] >= $edge_x}]
      set beyond_east [expr {[$sbox xMin] >= $east_x && [$sbox yMin] >= $edge_y}]
      if {$beyond_north || $beyond_east} {
        odb::dbSBox_destroy $sbox
        continue
      }
      if {[$sbox isVia] || [$sbox getWireShapeType] ne "RING"} {
        continue
      }
      set layer [$sbox getTechLayer]
      # ring sides that pass the notch are cut back to its edges
      if {[$sbox yMin] >= $north_y && [$sbox xMax] > $edge_x} {
        set north_top [$sbox yMax]
        odb::dbSBox_create $wire $layer [$sbox xMin] [$sbox yMin] $edge_x [$sbox yMax] RING
        odb::dbSBox_destroy $sbox
      } elseif {[$sbox xMin] >= $east_x && [$sbox yMax] > $edge_y} {
        set east_right [$sbox xMax]
        odb::dbSBox_create $wire $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] $edge_y RING
        odb::dbSBox_destroy $sbox
      }
    }
  }
  odb::dbSBox_create $swire [$tech findLayer TopMetal1] [expr {$edge_x - $width}] [expr {$edge_y - $width}] $edge_x $north_top RING
  odb::dbSBox_create $swire [$tech findLayer TopMetal2] [expr {$edge_x - $width}] [expr {$edge_y - $width}] $east_right $edge_y RING
}
foreach obstruction $band_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# straps to the north and south supply pads, which pdngen leaves out: VDD, the outer ring, on TopMetal2 into the
# pad's TopMetal2 pin; VSS on TopMetal1 over the VDD ring into the pad's nearer TopMetal1 band
set strap_width [to_dbu 30.0]
set ring_in [dict create VSS [to_dbu $ring_offset] VDD [to_dbu [expr {$ring_offset + $ring_width + $ring_spacing}]]]
set pad_depth [dict create VSS [to_dbu 19.0] VDD [to_dbu 38.0]]
set strap_layer [dict create VSS TopMetal1 VDD TopMetal2]
set supply_pads [dict create sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $supply_pads $master_name]} {
    continue
  }
  set net_name [dict get $supply_pads $master_name]
  set box [$inst getBBox]
  if {[$box xMax] >= [to_dbu $notch_x0]} {
    continue
  }
  if {[$box yMin] >= [$core yMax]} {
    set y0 [expr {[$core yMax] + [dict get $ring_in $net_name]}]
    set y1 [expr {[$box yMin] + [dict get $pad_depth $net_name]}]
  } elseif {[$box yMax] <= [$core yMin]} {
    set y0 [expr {[$box yMax] - [dict get $pad_depth $net_name]}]
    set y1 [expr {[$core yMin] - [dict get $ring_in $net_name]}]
  } else {
    continue
  }
  # the widest gap that the other net leaves on this layer over the pad
  set layer [$tech findLayer [dict get $strap_layer $net_name]]
  set gap [to_dbu 2.0]
  set free [list [list [expr {[$box xMin] + $gap}] [expr {[$box xMax] - $gap}]]]
  foreach other [lsearch -all -inline -not {VDD VSS} $net_name] {
    foreach wire [[$block findNet $other] getSWires] {
      foreach sbox [$wire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer || [$sbox yMax] < $y0 || [$sbox yMin] > $y1} {
          continue
        }
        set split {}
        foreach span $free {
          lassign $span a b
          if {[$sbox xMax] + $gap <= $a || [$sbox xMin] - $gap >= $b} {
            lappend split $span
            continue
          }
          if {[$sbox xMin] - $gap > $a} {
            lappend split [list $a [expr {[$sbox xMin] - $gap}]]
          }
          if {[$sbox xMax] + $gap < $b} {
            lappend split [list [expr {[$sbox xMax] + $gap}] $b]
          }
        }
        set free $split
      }
    }
  }
  set best {0 0}
  foreach span $free {
    if {[lindex $span 1] - [lindex $span 0] > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  lassign $best a b
  set middle [expr {($a + $b) / 2}]
  set half [expr {min($strap_width, $b - $a) / 2}]
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  odb::dbSBox_create $swire $layer [expr {$middle - $half}] $y0 [expr {$middle + $half}] $y1 STRIPE
}

# vias onto the new ring pieces
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name ring_vias -existing
add_pdn_connect -grid ring_vias -layers {TopMetal1 TopMetal2}

