# A first global placement, which the flow skips with every pin placed on
# the pads, so that the chains follow the cells' places.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set db [ord::get_db]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]

# Each scan output pad gets a mux that test_mode turns to its chain; the chain
# takes the place of the tie cell on the mux's scan input.
lassign $::env(SCAN_MUX_CELL) mux_cell mux_functional mux_scan mux_select mux_out
lassign {sg13g2_tielo L_LO} tie_cell tie_pin
set scan_outputs {}
foreach name $::env(SCAN_OUT_PADS) {
  set pad [$block findInst $name]
  set stem [string range $name [string length u_pad_] end]
  set c2p [$pad findITerm c2p]
  set functional [$c2p getNet]
  set mux [odb::dbInst_create $block [$db findMaster $mux_cell] scan_mux_$stem]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_mux_${stem}_tie]
  set to_pad [odb::dbNet_create $block scan_mux_${stem}_out]
  set scan [odb::dbNet_create $block scan_mux_${stem}_scan]
  $c2p disconnect
  $c2p connect $to_pad
  [$mux findITerm $mux_out] connect $to_pad
  [$mux findITerm $mux_functional] connect $functional
  [$mux findITerm $mux_select] connect $test_mode
  [$mux findITerm $mux_scan] connect $scan
  [$tie findITerm $tie_pin] connect $scan
  # beside the register that drives the pad
  foreach iterm [$functional getITerms] {
    if {[$iterm isOutputSignal]} {
      set place [[$iterm getInst] getLocation]
    }
  }
  foreach inst [list $mux $tie] {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  lappend scan_outputs scan_mux_$stem/$mux_scan
}
set ::env(SCAN_OUT) $scan_outputs

# the partition's segment of each chain, as long as its own chain there
set partition ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && ![string match RM_IHPSG13_* [$master getName]]} {
    set partition $inst
  }
}
set lengths {}
if {[file exists $::env(PARTITION_CHAINS)]} {
  set chain -1
  foreach line [split [string trim [read [set channel [open $::env(PARTITION_CHAINS)]]]] "\n"] {
    if {[string match "chain *" $line]} {
      incr chain
      lappend lengths 0
    } elseif {$line ne "lockup" && [llength $line] == 1} {
      lset lengths $chain [expr {[lindex $lengths $chain] + 1}]
    }
  }
  close $channel
} else {
  puts "scan: no chains of the partition at $::env(PARTITION_CHAINS), its segments count as empty"
  set lengths {0 0 0 0}
}
set segments {}
foreach chain {0 1 2 3} length $lengths {
  lappend segments [list [$partition getName] scan_in\[$chain\] scan_out\[$chain\] $chain $length]
}
set ::env(SCAN_SEGMENTS) $segments

source $::env(FLOW_COMMON)/scan_stitch.tcl
