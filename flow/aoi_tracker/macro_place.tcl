# The upper row faces down (R0) and the lower row is mirrored to face up
# (MX), so that every macro's pins, which lie on its bottom edge, face the
# window channel. The first instance of each group by name takes the upper row.
source $::env(FLOW_COMMON)/macros.tcl

proc place_column { insts side } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set left [expr { double([$core xMin]) / $dbu }]
  set right [expr { double([$core xMax]) / $dbu }]
  set bottom [expr { double([$core yMin]) / $dbu }]
  set top [expr { double([$core yMax]) / $dbu }]
  if { [llength $insts] != 2 } {
    error "macro placement: expected two macros, found [llength $insts]"
  }
  foreach inst $insts row {upper lower} {
    set master [$inst getMaster]
    set width [expr { double([$master getWidth]) / $dbu }]
    set height [expr { double([$master getHeight]) / $dbu }]
    if { $side eq "west" } {
      set x [snap_up $left $::env(TRACK_PITCH_X)]
    } else {
      set x [snap_down [expr { $right - $width }] $::env(TRACK_PITCH_X)]
    }
    if { $row eq "upper" } {
      set y [snap_down [expr { $top - $height }] $::env(TRACK_PITCH_Y)]
      set orientation R0
    } else {
      set y [snap_up $bottom $::env(TRACK_PITCH_Y)]
      set orientation MX
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    puts "macro placement: [$inst getName] at $x $y $orientation"
  }
}

place_column [macro_group RUN_LIST] west
place_column [macro_group TRACK_STATE] east
