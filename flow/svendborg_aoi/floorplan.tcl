# core side S = sqrt((top cells + top SRAMs + partition cells + partition SRAMs) / (0.52 * 8/9)),
# die = S + 2 * (seal ring offset + bond pad + pad + core ring band); see scripts/die_size.py

source $::env(DESIGN_DIR)/pad.tcl

# notch: no cells, macros, grid or wires
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
create_blockage -region [list $notch_x0 $notch_y0 $notch_x1 $notch_y1]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  create_obstruction -region [list $notch_x0 $notch_y0 $notch_x1 $notch_y1] -layer $layer
}

# rows stop short of the notch, leaving the core ring room along its two edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {$::env(CORE_RING_OFFSET) + 2 * $::env(CORE_RING_WIDTH) + $::env(CORE_RING_SPACING) + 2.0}]
set keep_x [expr {round(($notch_x0 - $band) * $dbu)}]
set keep_y [expr {round(($notch_y0 - $band) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keep_y || [$box xMax] <= $keep_x} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set sites [expr {($keep_x - [$box xMin]) / $site_width}]
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $sites $site_width
  }
}
