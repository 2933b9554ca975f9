# Every flop of the level becomes its scan twin, with the scan enable on SCE.
# Run after the floorplan and ahead of the power grid.
source $::env(FLOW_COMMON)/scan.tcl

# The twin has two more pins, which swapMaster refuses: a new instance takes
# the old one's connections and then its name.
proc scan_replace_inst { inst twin } {
  set block [ord::get_db_block]
  set name [$inst getName]
  set new [odb::dbInst_create $block $twin "${name}_scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" } {
      [$new findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $new rename $name
}

proc scan_swap { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_net $::env(SCAN_ENABLE)]
  set swaps [dict create {*}[scan_swap_map]]
  set twins [dict values $swaps]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [dict exists $swaps $master] && ![scan_excluded [$inst getName]] } {
      set twin [$db findMaster [dict get $swaps $master]]
      scan_replace_inst $inst $twin
      [[$block findInst $name] findITerm SCE] connect $enable
      incr swapped
    } elseif { [[$inst getMaster] isSequential] && [lsearch -exact $twins $master] < 0 } {
      puts "scan: not in a chain: [$inst getName] ($master)"
    }
  }
  puts "scan: $swapped flops swapped to scan flops"
}

scan_swap
