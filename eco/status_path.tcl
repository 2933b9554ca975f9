# the changed path at one corner, on the sign-off's extraction of the fix
foreach lef $::env(PATH_LEFS) {
  read_lef $lef
}
foreach lib $::env(PATH_LIBS) {
  read_liberty $lib
}
read_def $::env(PATH_DEF)
read_spef $::env(PATH_SPEF)
read_sdc $::env(PATH_SDC)
set_propagated_clock [all_clocks]

set spare [get_cells $::env(PATH_SPARE)]
report_checks -path_delay max -through [get_pins -of_objects $spare -filter "direction == output"] -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
report_checks -path_delay min -through [get_pins -of_objects $spare -filter "direction == output"] -format full_clock_expanded \
  -fields {fanout cap slew} -digits 3
report_checks -path_delay max -to [get_ports {status[3]}] -digits 3
