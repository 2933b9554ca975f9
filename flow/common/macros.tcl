# macro instances whose master and name match the patterns, in name order
proc macros_matching { master_pattern name_pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] ne "BLOCK" } {
      continue
    }
    if { [string match $master_pattern [$master getName]] && [string match $name_pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

# width and height in um of the largest master among the instances
proc masters_extent { insts } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set width 0.0
  set height 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr { max($width, double([$master getWidth]) / $dbu) }]
    set height [expr { max($height, double([$master getHeight]) / $dbu) }]
  }
  return [list $width $height]
}

proc snap_down { value pitch } {
  return [expr { floor($value / $pitch + 1e-6) * $pitch }]
}

proc snap_up { value pitch } {
  return [expr { ceil($value / $pitch - 1e-6) * $pitch }]
}

# the macro groups that a level's config names, each as a list of instances
proc macro_group { name } {
  set masters $::env(${name}_MASTER)
  set insts [macros_matching $masters $::env(${name}_INSTANCES)]
  if { [llength $insts] == 0 } {
    error "no macro of $masters matches $::env(${name}_INSTANCES)"
  }
  return $insts
}
