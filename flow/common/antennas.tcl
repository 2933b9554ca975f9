# A diode beside each signal input of the blocks whose masters match, and,
# with loads, beside each gate that such a block's output drives: for blocks
# whose antenna values the router's own check does not see as sign-off does.
# Inputs held by tie cells need none.
proc antenna_diodes { patterns with_loads prefix } {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern [$master getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set tied 0
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match *tie* [[[$other getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      set sinks [list $iterm]
      if {[$iterm isOutputSignal]} {
        set sinks {}
        if {$with_loads} {
          foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
              lappend sinks $load
            }
          }
        }
      }
      foreach sink $sinks {
        set cell [odb::dbInst_create $block $diode ${prefix}_$count]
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
  return $count
}
