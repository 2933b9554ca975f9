# Static IR drop with the supply pads as the only sources, at one corner and
# with one mode's activity (IR_MODE func or shift).
foreach lib $::env(IR_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(IR_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Scan shift toggles every register and its cone on each shift clock; the
# function is taken at the default activity of its inputs.
if {$::env(IR_MODE) eq "shift"} {
  set_power_activity -global -activity 0.5
}
report_power

# A source where each supply pad of the L takes its strap: the pads beside
# the notch reach the core only through the pad ring, and count for nothing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0
set size 40.0
set supply_pads [dict create sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS]
set sources [dict create VDD {} VSS {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $supply_pads $master]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  if {$x1 > $notch_x0 && $y0 * $dbu >= [$core yMax] || $y1 > $notch_y0 && $x0 * $dbu >= [$core xMax]} {
    continue
  }
  set half [expr {$size / 2}]
  if {$y0 * $dbu >= [$core yMax]} {
    set point [list [expr {($x0 + $x1) / 2}] [expr {$y0 + $half}]]
  } elseif {$y1 * $dbu <= [$core yMin]} {
    set point [list [expr {($x0 + $x1) / 2}] [expr {$y1 - $half}]]
  } elseif {$x1 * $dbu <= [$core xMin]} {
    set point [list [expr {$x1 - $half}] [expr {($y0 + $y1) / 2}]]
  } else {
    set point [list [expr {$x0 + $half}] [expr {($y0 + $y1) / 2}]]
  }
  dict lappend sources [dict get $supply_pads $master] $point
}

# The pads' own current comes from the I/O supply and is left out. The
# partition's view has no power, so it draws its own run's total.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match PAD* [$master getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  } elseif {[$master getType] eq "BLOCK" && ![string match RM_IHPSG13_* [$master getName]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(PARTITION_POWER)
  }
}

foreach net {VDD VSS} volts {1.2 0.0} {
  set file $::env(IR_DIR)/$net.vsrc
  set channel [open $file w]
  foreach point [dict get $sources $net] {
    puts $channel [format "%.2f, %.2f, %.1f, %.2f" {*}$point $size $volts]
  }
  close $channel
  puts "ir: $net fed at [llength [dict get $sources $net]] pads"
  set_pdnsim_net_voltage -net $net -voltage $volts
  analyze_power_grid -net $net -vsrc $file -voltage_file $::env(IR_DIR)/$net.voltage.csv
}
