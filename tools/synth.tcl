# settings come from tools.mk through the environment
proc setting { name {default ""} } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set_thread_count [setting SYNTH_THREADS 4]

# libraries, standard cells first since the first sets the units
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
  read_liberty $lib
}
read_lef -tech [setting SYNTH_TECH_LEF]
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}

set_dont_use -quiet [setting SYNTH_DONT_USE]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# registers stay as written, for the checks that pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options [list -top [setting SYNTH_TOP]]
foreach dir [setting SYNTH_INCLUDE_DIRS] {
  lappend rtl_options -include $dir
}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}[setting SYNTH_RTL]
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

synthesize -effort max -stages [setting SYNTH_STAGES]

set reports [setting SYNTH_REPORTS]
file mkdir $reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_estimate > $reports/estimate.txt
report_checks -path_count 20 > $reports/paths.txt
write_netlist [setting SYNTH_OUT]
