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

# power by group: total, sequential, combinational, clock, macro, pad
report_power
set groups [sta::design_power [sta::cmd_scene]]
set core [expr {[lindex $groups 3] - [lindex $groups 23]}]
puts "ir: power [format %.6e $core] W, pads [format %.6e [lindex $groups 23]] W left out"
set channel [open $::env(IR_POWER_OUT) w]
puts $channel $core
close $channel

# Each instance's power goes to a table for ir_map.tcl, which solves the grid
# without Liberty, since with a Liberty loaded analyze_power_grid would count
# the pads' power on the core grid and STA's power of a block on top of its total.
set channel [open $::env(IR_DIR)/instances.tsv w]
puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [$block getInsts] {
  set watts [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]]
  puts $channel [join [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] {*}$watts] "\t"]
}
close $channel
puts "ir: [llength [$block getInsts]] instance powers"
