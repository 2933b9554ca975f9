# The partition's abstract has no antenna values, so a diode goes beside each
# of its inputs and beside each gate that it drives.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [string match RM_IHPSG13_* [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set sinks [list $iterm]
    if {[$iterm isOutputSignal]} {
      set sinks {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend sinks $load
        }
      }
    }
    foreach sink $sinks {
      set cell [odb::dbInst_create $block $diode antenna_partition_$count]
      [$cell findITerm A] connect $net
      lassign [$sink getAvgXY] found x y
      if {!$found} {
        set box [[$sink getInst] getBBox]
        set x [$box xMin]
        set y [$box yMin]
      }
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr count
    }
  }
}
puts "antennas: $count diodes at the partition's pins and loads"
global_connect
detailed_placement
check_placement
