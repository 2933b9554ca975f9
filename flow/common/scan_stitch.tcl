# Stitches the scan flops into chains by location, after a first global
# placement. Chains run from west to east, one horizontal band each, and
# snake through strips of the band. A lockup latch goes wherever a chain
# passes to another clock; the branches behind clock gates, which pass every
# edge in shift, count as their gate's clock. SCAN_SEGMENTS lists blocks that hold a chain
# segment of their own: instance, input pin, output pin, chain, length and
# optionally the block's clock pin (clk_core). A chain ends on its last flop,
# so that a block's scan outputs keep the function mode's output budget; the
# level that takes the block as a segment puts the latch behind it.
source $::env(FLOW_COMMON)/scan.tcl

namespace eval scan {
  variable lockups 0
}

proc scan::center { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# a pin by name: a port, or INSTANCE/PIN
proc scan::terminal { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" } {
    return $bterm
  }
  set iterm [$block findITerm $name]
  if { $iterm eq "NULL" } {
    error "scan: no port or pin $name"
  }
  return $iterm
}

proc scan::compare_snake { a b } {
  foreach index {0 1} {
    set difference [expr { [lindex $a $index] - [lindex $b $index] }]
    if { $difference != 0 } {
      return [expr { $difference < 0 ? -1 : 1 }]
    }
  }
  return 0
}

proc scan::ends_badly { member patterns } {
  if { [lindex $member 0] ne "flop" } {
    return 0
  }
  foreach pattern $patterns {
    if { [string match $pattern [[lindex $member 1] getName]] } {
      return 1
    }
  }
  return 0
}

# the clock net ahead of any clock gates
proc scan::clock_root { net } {
  set gates [scan_setting SCAN_CLOCK_GATES sg13g2_slgcp_1]
  while { $net ne "NULL" } {
    set gate ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [lsearch -exact $gates [[[$iterm getInst] getMaster] getName]] >= 0 } {
        set gate [$iterm getInst]
      }
    }
    if { $gate eq "" } {
      break
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return $net
}

proc scan::add_lockup { data_net clock_net x y } {
  variable lockups
  set db [ord::get_db]
  set block [ord::get_db_block]
  set lockup_master [$db findMaster [scan_setting SCAN_LOCKUP_CELL sg13g2_dllrq_1]]
  lassign [scan_setting SCAN_TIE_HIGH {sg13g2_tiehi L_HI}] tie_cell tie_pin
  set name "scan_lockup_$lockups"
  set latch [odb::dbInst_create $block $lockup_master $name]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] "${name}_tie"]
  set high [odb::dbNet_create $block "${name}_high"]
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  [$latch findITerm RESET_B] connect $high
  [$tie findITerm $tie_pin] connect $high
  [$latch findITerm Q] connect $out
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr lockups
  return $out
}

# flops for each chain, by height, so that the chains come out of equal length
proc scan::bands { chain_count } {
  set block [ord::get_db_block]
  set enable [scan_net $::env(SCAN_ENABLE)]
  set flops {}
  foreach inst [$block getInsts] {
    set sce [$inst findITerm SCE]
    if { $sce ne "NULL" && [$sce getNet] eq $enable } {
      lappend flops [list flop $inst "" "" {*}[center [$inst getBBox]]]
    }
  }

  set members [lrepeat $chain_count {}]
  set lengths [lrepeat $chain_count 0]
  foreach entry [scan_setting SCAN_SEGMENTS ""] {
    lassign $entry name in_pin out_pin chain length clock_pin
    if { $clock_pin eq "" } {
      set clock_pin clk_core
    }
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      error "scan: no segment $name"
    }
    lassign [center [[$inst findITerm $in_pin] getBBox]] x y
    lset members $chain [concat [lindex $members $chain] [list [list segment $inst $in_pin $out_pin $x $y $clock_pin]]]
    lset lengths $chain [expr { [lindex $lengths $chain] + $length }]
  }

  set total [expr { [llength $flops] + [tcl::mathop::+ {*}$lengths] }]
  set by_height [lsort -integer -index 5 $flops]
  set start 0
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set share [expr { ($total * ($chain + 1)) / $chain_count - ($total * $chain) / $chain_count }]
    set count [expr { max(0, $share - [lindex $lengths $chain]) }]
    if { $chain == $chain_count - 1 } {
      set count [expr { [llength $by_height] - $start }]
    }
    lset members $chain [concat [lindex $members $chain] [lrange $by_height $start [expr { $start + $count - 1 }]]]
    incr start $count
  }
  return $members
}

# A synchronizer's first stage may pass its chain only to its own second
# stage: a lockup latch or a flop of another clock after it would be a second
# load on a metastable node. Each first stage joins its partner's chain.
proc scan::partner_name { name } {
  return [string map {stage1_q stage2_q} $name]
}

proc scan::pair_first_stages { chains } {
  set patterns [scan_setting SCAN_NO_END {*stage1_q*}]
  set chain_of {}
  for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
    foreach member [lindex $chains $chain] {
      if { [lindex $member 0] eq "flop" } {
        dict set chain_of [[lindex $member 1] getName] $chain
      }
    }
  }
  set paired [lrepeat [llength $chains] {}]
  for { set chain 0 } { $chain < [llength $chains] } { incr chain } {
    foreach member [lindex $chains $chain] {
      set target $chain
      if { [ends_badly $member $patterns] } {
        set partner [partner_name [[lindex $member 1] getName]]
        if { ![dict exists $chain_of $partner] } {
          error "scan: no second stage $partner"
        }
        set target [dict get $chain_of $partner]
      }
      lset paired $target [concat [lindex $paired $target] [list $member]]
    }
  }
  return $paired
}

# snake through strips from west to east, up and down in turn
proc scan::order { members } {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set strip [expr { int([scan_setting SCAN_STRIP 40] * $dbu) }]
  set keyed {}
  foreach member $members {
    set column [expr { [lindex $member 4] / $strip }]
    set y [lindex $member 5]
    lappend keyed [list $column [expr { $column % 2 ? -$y : $y }] $member]
  }
  set ordered {}
  foreach item [lsort -command scan::compare_snake $keyed] {
    lappend ordered [lindex $item 2]
  }

  # each first stage right ahead of its second stage
  set patterns [scan_setting SCAN_NO_END {*stage1_q*}]
  set firsts {}
  set rest {}
  foreach member $ordered {
    if { [ends_badly $member $patterns] } {
      dict set firsts [partner_name [[lindex $member 1] getName]] $member
    } else {
      lappend rest $member
    }
  }
  set ordered {}
  foreach member $rest {
    if { [lindex $member 0] eq "flop" && [dict exists $firsts [[lindex $member 1] getName]] } {
      lappend ordered [dict get $firsts [[lindex $member 1] getName]]
    }
    lappend ordered $member
  }

  # no chain may end on a synchronizer's first stage
  set good [expr { [llength $ordered] - 1 }]
  while { $good >= 0 && [ends_badly [lindex $ordered $good] $patterns] } {
    incr good -1
  }
  if { $good < 0 } {
    error "scan: a chain has no flop that may end it"
  }
  set moved [lindex $ordered $good]
  return [concat [lreplace $ordered $good $good] [list $moved]]
}

proc scan::connect_chain { members in_name out_name } {
  set block [ord::get_db_block]
  set in_term [terminal $in_name]
  set data [$in_term getNet]
  if { $data eq "NULL" } {
    set data [odb::dbNet_create $block "${in_name}_chain"]
    $in_term connect $data
  }
  set clock ""
  set after_segment 0
  set names [list "chain $in_name $out_name"]
  foreach member $members {
    lassign $member kind inst in_pin out_pin x y clock_pin
    if { $kind eq "flop" } {
      set member_clock [clock_root [[$inst findITerm CLK] getNet]]
      set term [$inst findITerm SCD]
      set next [scan_pin_net $inst Q]
      set name [$inst getName]
    } else {
      set member_clock [[$inst findITerm $clock_pin] getNet]
      set term [$inst findITerm $in_pin]
      set next [scan_pin_net $inst $out_pin]
      set name "[$inst getName] $in_pin $out_pin"
    }
    if { $clock ne "" && ($member_clock ne $clock || $kind eq "segment" || $after_segment) } {
      set data [add_lockup $data $clock $x $y]
      lappend names lockup
    }
    $term disconnect
    $term connect $data
    set data $next
    set clock $member_clock
    set after_segment [expr { $kind eq "segment" }]
    lappend names $name
  }

  # the chain's end takes the place of what drove the scan output, a tie
  # cell in the RTL's netlist
  set out_term [terminal $out_name]
  set old [$out_term getNet]
  $out_term disconnect
  $out_term connect $data
  if { $old ne "NULL" && [llength [$old getBTerms]] == 0 } {
    set iterms [$old getITerms]
    if { [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] } {
      odb::dbInst_destroy [[lindex $iterms 0] getInst]
    }
    if { [llength [$old getITerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  return $names
}

proc scan::stitch { } {
  set chain_ins $::env(SCAN_IN)
  set chain_outs $::env(SCAN_OUT)
  set report {}
  set chain 0
  foreach members [pair_first_stages [bands [llength $chain_ins]]] {
    if { [llength $members] == 0 } {
      error "scan: chain $chain is empty"
    }
    set names [connect_chain [order $members] [lindex $chain_ins $chain] [lindex $chain_outs $chain]]
    set flops [llength [lsearch -all -not -regexp [lrange $names 1 end] {^lockup$| }]]
    puts "scan: chain $chain from [lindex $chain_ins $chain] to [lindex $chain_outs $chain], $flops flops"
    lappend report {*}$names
    incr chain
  }
  variable lockups
  puts "scan: $lockups lockup latches"

  set report_file [scan_setting SCAN_REPORT ""]
  if { $report_file ne "" } {
    file mkdir [file dirname $report_file]
    set channel [open $report_file w]
    puts $channel [join $report "\n"]
    close $channel
  }
}

scan::stitch
