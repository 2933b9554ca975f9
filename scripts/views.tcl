# one hand-off view of a routed level, from its final DEF
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_def $::env(VIEW_DEF)

switch $::env(VIEW_KIND) {
  lef {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  }
  netlist {
    write_verilog -include_pwr_gnd $::env(VIEW_OUT)
  }
  spef {
    extract_parasitics -ext_model_file $::env(VIEW_RULES)
    write_spef $::env(VIEW_OUT)
  }
  liberty {
    read_sdc $::env(VIEW_SDC)
    read_spef $::env(VIEW_SPEF)
    set_propagated_clock [all_clocks]

    # the model would count the source latency in every arc
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(VIEW_TOP) $::env(VIEW_OUT)
  }
  default {
    puts "views: no view of kind $::env(VIEW_KIND)"
    exit 1
  }
}
puts "views: wrote $::env(VIEW_OUT)"
