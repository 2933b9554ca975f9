# static drop map of the routed top in one mode
if { $::env(MAP_MODE) eq "shift" } {
  # the own shift check's analysis, with the shift simulation's activity
  source [file join [file dirname [info script]] ir_shift.tcl]
} else {
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(IR_LIBS) {
    read_liberty $lib
  }
  read_def $::env(IR_DEF)
  set block [ord::get_db_block]

  # The power of each instance is the sign-off's, from the workload run. An
  # instance that the table lacks would draw its idle power, so the map stops
  # when the table and the layout disagree. The table's names are unescaped.
  set channel [open $::env(MAP_POWERS)]
  gets $channel
  set powers [dict create]
  while { [gets $channel line] >= 0 } {
    lassign [split $line "\t"] name cell internal switching leakage total
    dict set powers $name $total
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
  puts "ir: $matched of [llength $insts] instances with the workload's power, [dict size $powers] in the table"
  if { $matched != [llength $insts] || $matched != [dict size $powers] } {
    puts "ir: the power table is of another layout"
    exit 1
  }

  # pads draw from the I/O supply, the partition its own run's total
  foreach inst [$block getInsts] {
    if { [string match PAD* [[$inst getMaster] getType]] } {
      set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    }
  }
  foreach {name watts} $::env(IR_BLOCKS) {
    set_pdnsim_inst_power -inst $name -power $watts
  }

  set_pdnsim_net_voltage -net VDD -voltage $::env(IR_VOLTS)
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(IR_DIR)/$net.voltage.csv
  }
  puts "ir: done"
}

# VDD on the rails, with the macros and pads for orientation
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
