# status[3] for run overflows as well as overruns: a spare OR2 joins the
# run overflow pulse into the sticky flag's update, on the routed top, in the
# metal layers alone
read_db $::env(ECO_START)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_of { net_name } {
  set net [[ord::get_db_block] findNet $net_name]
  if { $net eq "NULL" } {
    error "eco: no net $net_name"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "eco: no driver on $net_name"
}

proc centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# the flag's register and the pulse, by their output nets
set flag [[driver_of u_core.u_config.status_q\[3\]] getInst]
set pulse_net [[driver_of u_core.u_config.run_overflow_pulse_q] getNet]
set data_pin [$flag findITerm D]
set update_net [$data_pin getNet]
set update_driver [driver_of [$update_net getName]]
puts "eco: flag [$flag getName], update net [$update_net getName] from [[$update_driver getInst] getName]"

# the free spare OR2 nearest to the three pins it joins
set best ""
set best_cost 0
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $::env(ECO_SPARE_CELL) } {
    continue
  }
  if { [[$inst findITerm X] getNet] ne "NULL" } {
    continue
  }
  lassign [centre [$inst findITerm X]] x y
  set cost 0
  foreach pin [list $data_pin $update_driver [driver_of u_core.u_config.run_overflow_pulse_q]] {
    lassign [centre $pin] px py
    set cost [expr { $cost + abs($x - $px) + abs($y - $py) }]
  }
  if { $best eq "" || $cost < $best_cost } {
    set best $inst
    set best_cost $cost
  }
}
if { $best eq "" } {
  error "eco: no free $::env(ECO_SPARE_CELL) spare"
}
lassign [centre [$best findITerm X]] x y
puts [format "eco: spare %s at %.1f %.1f um, %.1f um of pins' distance" [$best getName] \
  [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] [expr { double($best_cost) / $dbu }]]

global_route -start_incremental

# rewire: the update and the pulse into the spare, the spare into the flag
set tie_net [[$best findITerm A] getNet]
$best setDoNotTouch 0
foreach pin {A B} {
  [$best findITerm $pin] disconnect
}
$data_pin disconnect
[$best findITerm A] connect $update_net
[$best findITerm B] connect $pulse_net
set flag_net [odb::dbNet_create $block eco_status_overflow_update]
[$best findITerm X] connect $flag_net
$data_pin connect $flag_net
$best setDoNotTouch 1

# the wires of the touched nets alone are routed again
set touched [list $update_net $pulse_net $tie_net $flag_net]
foreach net $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  puts "eco: net [$net getName] to route again"
}

global_route -end_incremental

# The router makes way by moving other nets' wires (in release 1.3.3 it put
# a via pair into limit_head_q[53]), so every other wire within reach of the
# touched nets is held as special wiring while they are routed, and given
# back afterwards.
set margin [expr { round($::env(ECO_HOLD_MARGIN) * $dbu) }]
set reach [odb::Rect]
set first 1
foreach net $touched {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if { $first } {
      $reach init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      set first 0
    } else {
      $reach merge [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
$reach bloat $margin $reach
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire eq "NULL" || [lsearch -exact $touched $net] >= 0 } {
    continue
  }
  set box [$wire getBBox]
  if { [$box xMin] > [$reach xMax] || [$box xMax] < [$reach xMin] || [$box yMin] > [$reach yMax] || [$box yMax] < [$reach yMin] } {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $special]
}
puts "eco: [llength $held] nets held as they are"

detailed_route -bottom_routing_layer $::env(ECO_BOTTOM_LAYER) -top_routing_layer $::env(ECO_TOP_LAYER) \
  -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

foreach entry $held {
  lassign $entry net wire special
  odb::dbSWire_destroy $special
  $net clearSpecial
  $wire attach $net
}

check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.rpt
write_db $::env(ECO_RESULT)
