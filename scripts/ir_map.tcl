# No Liberty is read here. analyze_power_grid adds the power that STA gives
# an instance to the power set for it, so with a Liberty loaded every cell
# would draw a default-activity estimate on top of the table and the pads'
# zero would take nothing out.
foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)
set block [ord::get_db_block]

# An instance that the table lacks would draw nothing, so the solve stops
# when the table and the layout disagree. The table's names are unescaped.
set channel [open $::env(IR_POWERS)]
gets $channel
set powers [dict create]
while { [gets $channel line] >= 0 } {
  set fields [split $line "\t"]
  dict set powers [lindex $fields 0] [lindex $fields end]
}
close $channel
set matched 0
set insts [$block getInsts]
foreach inst $insts {
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $powers $name] } {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $powers $name]
    incr matched
  }
}
puts "ir: $matched of [llength $insts] instances with the table's power, [dict size $powers] in the table"
if { $matched != [llength $insts] || $matched != [dict size $powers] } {
  puts "ir: the power table is of another layout"
  exit 1
}

# pads draw from the I/O supply, a hardened block its own run's total
set pads 0.0
foreach inst $insts {
  if { [string match PAD* [[$inst getMaster] getType]] } {
    set pads [expr {$pads + [dict get $powers [string map {\\ {}} [$inst getName]]]}]
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
foreach {name watts} $::env(IR_BLOCKS) {
  set_pdnsim_inst_power -inst $name -power $watts
}
puts "ir: pads [format %.6e $pads] W left out"

# The supplies are fed at the level's own supply pins, the bond pads at the
# top and the TopMetal1 pins at the partition, since the grid was sized with
# every supply pad as a source.
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_DIR)/$net.voltage.csv
}
puts "ir: done"

# VDD on the rails, with the macros and pads for orientation
if { [info exists ::env(MAP_OUT)] } {
  gui::show {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Instances/Pads/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/IR Drop" visible true
    gui::set_heatmap IRDrop Net VDD
    gui::set_heatmap IRDrop Layer Metal1
    gui::set_heatmap IRDrop ShowLegend 1
    save_image -width $::env(MAP_WIDTH) $::env(MAP_OUT)
    puts "ir: map $::env(MAP_OUT)"
  } false
}
