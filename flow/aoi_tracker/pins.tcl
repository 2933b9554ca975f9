# Pins stand at the mouths of the window channel: inputs on the west edge,
# where the edge extraction lies, and outputs on the east edge, towards the
# rule checker.
source $::env(FLOW_COMMON)/macros.tcl

proc channel_mouth { insts } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set halo $::env(MACRO_HALO)
  set lower 1e9
  set upper -1e9
  foreach inst $insts {
    set box [$inst getBBox]
    if { [$inst getOrient] eq "MX" } {
      set upper [expr { max($upper, double([$box yMax]) / $dbu) }]
    } else {
      set lower [expr { min($lower, double([$box yMin]) / $dbu) }]
    }
  }
  return [format "%.2f-%.2f" [expr { $upper + $halo }] [expr { $lower - $halo }]]
}

set_io_pin_constraint -direction input -region left:[channel_mouth [macro_group RUN_LIST]]
set_io_pin_constraint -direction output -region right:[channel_mouth [macro_group TRACK_STATE]]
