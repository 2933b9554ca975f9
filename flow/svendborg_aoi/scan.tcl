# A first global placement, which the flow skips with every pin placed on
# the pads, so that the chains follow the cells' places.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# spares first, so that the chains pass them by
source $::env(FLOW_COMMON)/spares.tcl
spares::insert

set block [ord::get_db_block]
set db [ord::get_db]
set test_mode [[[$block findInst u_pad_test_mode] findITerm p2c] getNet]

# the partition, whose segment each chain passes
set partition ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK" && ![string match RM_IHPSG13_* [$master getName]]} {
    set partition $inst
  }
}

# The RTL turns each scan output pad to the partition's scan output in test
# mode, through a mux whose arms synthesis may swap. A mux with the function
# on A0 and test_mode on its select takes its place, and the chain's end
# takes the place of the tie cell on its A1.
lassign $::env(SCAN_MUX_CELL) mux_cell mux_functional mux_scan mux_select mux_out
lassign {sg13g2_tielo L_LO} tie_cell tie_pin
set scan_outputs {}
foreach name $::env(SCAN_OUT_PADS) {
  set stem [string range $name [string length u_pad_] end]
  set to_pad [[[$block findInst $name] findITerm c2p] getNet]
  set old ""
  foreach iterm [$to_pad getITerms] {
    if {[$iterm isOutputSignal]} {
      set old [$iterm getInst]
    }
  }
  if {$old eq "" || ![string match sg13g2_mux2_* [[$old getMaster] getName]]} {
    error "scan: $name is not driven by a mux"
  }
  set functional ""
  foreach pin {A0 A1} {
    set net [[$old findITerm $pin] getNet]
    set from_partition 0
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $partition} {
        set from_partition 1
      }
    }
    if {!$from_partition} {
      set functional $net
    }
  }
  set place [$old getLocation]
  odb::dbInst_destroy $old
  set mux [odb::dbInst_create $block [$db findMaster $mux_cell] scan_mux_$stem]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] scan_mux_${stem}_tie]
  set scan [odb::dbNet_create $block scan_mux_${stem}_scan]
  [$mux findITerm $mux_out] connect $to_pad
  [$mux findITerm $mux_functional] connect $functional
  [$mux findITerm $mux_select] connect $test_mode
  [$mux findITerm $mux_scan] connect $scan
  [$tie findITerm $tie_pin] connect $scan
  foreach inst [list $mux $tie] {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
  lappend scan_outputs scan_mux_$stem/$mux_scan
}
set ::env(SCAN_OUT) $scan_outputs

# the partition's segment of each chain, as long as its own chain there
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

# The stitch adds no latch ahead of a segment: a chain that enters the
# partition from a register of another clock branch gets one there.
for {set chain 0} {$chain < 4} {incr chain} {
  set term [$partition findITerm scan_in\[$chain\]]
  set net [$term getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set clock [[$iterm getInst] findITerm CLK]
    if {$clock ne "NULL" && [[$iterm getInst] getMaster] ne [$db findMaster $::env(SCAN_LOCKUP_CELL)]} {
      lassign [$term getAvgXY] found x y
      $term disconnect
      $term connect [scan::add_lockup $net [$clock getNet] $x $y]
    }
  }
}

# A chain's last latch would launch the scan output half a cycle late; at
# the top the chain ends on a pad, so the last flop drives the mux itself.
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
foreach terminal $::env(SCAN_OUT) {
  set term [$block findITerm $terminal]
  set net [$term getNet]
  set latch ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq $lockup_master} {
      set latch [$iterm getInst]
    }
  }
  if {$latch eq ""} {
    continue
  }
  set data [[$latch findITerm D] getNet]
  set high [[$latch findITerm RESET_B] getNet]
  set tie [$block findInst [$latch getName]_tie]
  $term disconnect
  $term connect $data
  odb::dbInst_destroy $latch
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
  odb::dbNet_destroy $high
}
