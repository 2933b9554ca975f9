# The partition's abstract has no antenna values, so a diode goes beside each
# of its inputs and beside each gate that it drives.
source $::env(FLOW_COMMON)/antennas.tcl
set count [antenna_diodes aoi_tracker 1 antenna_partition]
puts "antennas: $count diodes at the partition's pins and loads"
global_connect
detailed_placement
check_placement
