# one corner's timing view, or the abstract, of the routed partition
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

if { [info exists ::env(VIEW_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
  exit
}

read_sdc $::env(VIEW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]

# the model would count the source latency in every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(VIEW_NAME) -cell_name aoi_tracker $::env(VIEW_LIB)
