# Outline from the macro masters: the run lists in the west column and the
# track-state macros in the east column, a row of each above and below the
# window channel, every macro a halo from the die edge.
source $::env(FLOW_COMMON)/macros.tcl

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.0
set row_height 0.0
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site ne "NULL" } {
    set site_width [expr { double([$site getWidth]) / $dbu }]
    set row_height [expr { double([$site getHeight]) / $dbu }]
  }
}

lassign [masters_extent [macro_group RUN_LIST]] west_width west_height
lassign [masters_extent [macro_group TRACK_STATE]] east_width east_height
set halo $::env(MACRO_HALO)

# the east column starts on the track grid at least a channel past the west one
set east_offset [snap_up [expr { $west_width + $::env(MACRO_CHANNEL) }] $::env(TRACK_PITCH_X)]
set core_width [snap_up [expr { $east_offset + $east_width }] $site_width]
# The window channel holds every cell, at the density that the config asks
# for, counting each flop at the size of its scan twin; its rows lose a halo
# at each side.
source $::env(FLOW_COMMON)/scan.tcl
set swaps [dict create {*}[scan_swap_map]]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "BLOCK" } {
    continue
  }
  if { [dict exists $swaps [$master getName]] } {
    set master [[ord::get_db] findMaster [dict get $swaps [$master getName]]]
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
}
set row_width [expr { $east_offset + $east_width }]
set window [expr { $cell_area / ($::env(WINDOW_UTILIZATION) * $row_width) + 2 * $halo }]
if { [info exists ::env(WINDOW_CHANNEL)] } {
  set window $::env(WINDOW_CHANNEL)
}
set core_height [snap_up [expr { 2 * max($west_height, $east_height) + $window }] $row_height]
puts [format "outline: %.0f um2 of cells, window channel %.1f um" $cell_area $window]

# rows start on a whole row from the die's origin, and sites on the track
# grid, so that the cells' pins sit on tracks
set margin_x [snap_up $halo $site_width]
set margin_y [snap_up $halo $row_height]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
puts "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
