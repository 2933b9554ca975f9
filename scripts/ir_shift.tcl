foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_def $::env(IR_DEF)
read_sdc $::env(IR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IR_SPEF)

# signal pins, which the activity must cover
set block [ord::get_db_block]
set connections 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" || [$net getSigType] eq "CLOCK"} {
    incr connections [llength [$net getITerms]]
  }
}
puts "ir: $connections signal pins"

# shift activity
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)

# The pads' own current comes from the I/O supply and is left out. A
# hardened block draws the total that its own level's run gave.
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
foreach {name watts} $::env(IR_BLOCKS) {
  set_pdnsim_inst_power -inst $name -power $watts
}

# power by group: total, sequential, combinational, clock, macro, pad
report_power
set groups [sta::design_power [sta::cmd_scene]]
set core [expr {[lindex $groups 3] - [lindex $groups 23]}]
puts "ir: power [format %.6e $core] W, pads [format %.6e [lindex $groups 23]] W left out"
set channel [open $::env(IR_POWER_OUT) w]
puts $channel $core
close $channel

# The supplies are fed at the level's own supply pins, the bond pads at the
# top and the TopMetal1 pins at the partition, since the grid was sized with
# every supply pad as a source.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_DIR)/$net.voltage.csv
}
puts "ir: done"
