source $::env(FLOW_COMMON)/via_resistance.tcl

# Sign-off read a track-state address net at an antenna ratio of 256 against
# 200 where the router's own check found none, so each signal input of the
# SRAMs gets a diode beside it before global routing.
source $::env(FLOW_COMMON)/antennas.tcl
set count [antenna_diodes RM_IHPSG13_* 0 antenna_sram]
puts "antennas: $count diodes at the SRAM inputs"
global_connect
detailed_placement
check_placement
