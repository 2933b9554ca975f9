foreach lef $::env(NETLIST_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
write_verilog $::env(VERILOG_FILE)
