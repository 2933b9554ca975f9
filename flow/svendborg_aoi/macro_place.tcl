set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel $::env(MACRO_CHANNEL)
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
lassign $::env(NOTCH_AREA) notch_x0 notch_y0
set ring_band [expr {$::env(CORE_RING_OFFSET) + 2 * $::env(CORE_RING_WIDTH) + $::env(CORE_RING_SPACING)}]

# up, so that no channel to a macro placed before comes out narrower
proc snap {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# on the site and row grid of the core
proc place_at {inst x y orient} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set x [snap $x [expr {[$core xMin] / double($dbu)}] 0.48]
  set y [snap $y [expr {[$core yMin] / double($dbu)}] 3.78]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

proc size_of {inst} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# macros by master
set banks {}
set queues {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set name [$master getName]
  if {[string match RM_IHPSG13_1P_* $name]} {
    lappend banks $inst
  } elseif {[string match RM_IHPSG13_2P_* $name]} {
    lappend queues $inst
  } else {
    lappend partitions $inst
  }
}
if {[llength $banks] != 4 || [llength $queues] != 1 || [llength $partitions] != 1} {
  error "expected 4 banks, 1 queue and 1 partition, found [llength $banks], [llength $queues] and [llength $partitions]"
}

# the banks of a lane share their lane's prefix; lanes sorted by name
set lanes [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks] {
  set lane [join [lrange [split [$inst getName] .] 0 end-2] .]
  dict lappend lanes $lane $inst
}

# The lanes' share of the registers, applied to all standard cells, sets the
# channel between the two bank rows; synthesis names registers only.
set lane_flops 0
set flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {![$master isSequential]} {
    continue
  }
  incr flops
  foreach lane [dict keys $lanes] {
    if {[string match "$lane.*" [$inst getName]]} {
      incr lane_flops
    }
  }
}
set lane_area [expr {$cell_area * $lane_flops / max(1, $flops)}]
lassign [size_of [lindex $banks 0]] bank_w bank_h
set block_w [expr {2 * $bank_w + $channel}]
set lane_channel [expr {max(2 * $channel, $lane_area / (0.5 * $block_w))}]
puts "lane logic [format %.0f $lane_area] um2, lane channel [format %.1f $lane_channel] um"

# calibration banks: 2x2 in the northwest, lane A west, lane B east
set upper_y [expr {$core_y1 - $channel - $bank_h}]
set lower_y [expr {$upper_y - $lane_channel - $bank_h}]
set column_x [expr {$core_x0 + $channel}]
foreach lane [dict keys $lanes] {
  lassign [dict get $lanes $lane] upper lower
  place_at $upper $column_x $upper_y R0
  place_at $lower $column_x $lower_y MX
  set column_x [expr {[[$upper getBBox] xMax] / double($dbu) + $channel}]
}

# partition: south, input unit to its west, output channel to its east, pad channel below
set partition [lindex $partitions 0]
lassign [size_of $partition] part_w part_h
set spare [expr {$core_x1 - $core_x0 - $part_w}]
set part_x [expr {$core_x0 + 0.55 * $spare}]
set part_y [expr {$core_y0 + 1.5 * $channel}]
place_at $partition $part_x $part_y R0

# output queue: east, a channel above the partition's east end and under the
# notch, pins down towards the rule checker in the channel east of the partition
set queue [lindex $queues 0]
lassign [size_of $queue] queue_w queue_h
set queue_y [expr {[[$partition getBBox] yMax] / double($dbu) + $channel}]
if {$queue_y + $queue_h > $notch_y0 - $ring_band} {
  error "the output queue reaches the ring along the notch"
}
place_at $queue [expr {$core_x1 - $channel - $queue_w}] $queue_y R0

# routing blockage over the partition up to Metal5, clear of its pins
set master [$partition getMaster]
set pin_depth 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set depth [expr {min([$box xMax], [$box yMax], [$master getWidth] - [$box xMin], [$master getHeight] - [$box yMin])}]
      set pin_depth [expr {max($pin_depth, $depth)}]
    }
  }
}
set box [$partition getBBox]
set inset [expr {$pin_depth / double($dbu) + 1.0}]
set blockage [list [expr {[$box xMin] / double($dbu) + $inset}] [expr {[$box yMin] / double($dbu) + $inset}] \
  [expr {[$box xMax] / double($dbu) - $inset}] [expr {[$box yMax] / double($dbu) - $inset}]]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  create_obstruction -region $blockage -layer $layer
}

foreach inst [concat $banks $queues $partitions] {
  set box [$inst getBBox]
  puts [format "%-40s %-6s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
