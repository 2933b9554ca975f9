# members are found by their connections, since synthesis flattens the modules
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return $area
}

proc make_region {name type boxes insts} {
  if {[llength $insts] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  set area 0.0
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
    set area [expr {$area + double([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "region %s: %d cells, %.0f of %.0f um2" $name [llength $insts] \
    [expr {[cell_area $insts] / $dbu / $dbu}] [expr {$area / $dbu / $dbu}]]
}

# A fence along the core edge beside a west or east pad, as deep as the
# rows allow and as tall as keeps its far corners within reach of the pad.
proc pad_fence {name pad insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set reach [expr {$::env(PAD_REACH) * $dbu}]
  lassign [center [[$block findInst $pad] getBBox]] pad_x pad_y
  set depth [expr {round($::env(PAD_FENCE_DEPTH) * $dbu)}]
  if {$pad_x < [$core xMin]} {
    set x0 [$core xMin]
    set x1 [expr {$x0 + $depth}]
    set dx [expr {$x1 - $pad_x}]
  } else {
    set x1 [$core xMax]
    set x0 [expr {$x1 - $depth}]
    set dx [expr {$pad_x - $x0}]
  }
  set half [expr {round(sqrt($reach * $reach - $dx * $dx))}]
  set y0 [expr {max([$core yMin], $pad_y - $half)}]
  set y1 [expr {min([$core yMax], $pad_y + $half)}]
  make_region $name EXCLUSIVE [list [list $x0 $y0 $x1 $y1]] $insts
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && [$master isSequential]}]
}

# the instance that drives a net, seen through buffers and the scan output muxes
proc driver_of {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_flop $driver]} {
    return $driver
  }
  set master [[$driver getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [driver_of [[$driver findITerm A] getNet]]
  }
  if {[string match sg13g2_mux2_* $master]} {
    foreach pin {A0 A1} {
      set found [driver_of [[$driver findITerm $pin] getNet]]
      if {$found ne "" && [is_flop $found]} {
        return $found
      }
    }
  }
  return $driver
}

# pads of the ports that match a pattern
proc port_pads {pattern} {
  set block [ord::get_db_block]
  set pads {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        lappend pads [$iterm getInst]
      }
    }
  }
  return $pads
}

# profile capture registers: the flops that the profile pads feed, and the
# clock mux ahead of them
set capture {}
foreach pad [port_pads prof_*] {
  foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      lappend capture $inst
    }
  }
}
set clock_mux [driver_of [[[lindex $capture 0] findITerm CLK] getNet]]
if {$clock_mux ne "" && ![is_flop $clock_mux]} {
  lappend capture $clock_mux
}
pad_fence capture u_pad_clk_prof [lsort -unique $capture]

# output registers and the clk_out divider: the flops that drive the output pads
set launch {}
foreach pad [concat [port_pads out_*] [port_pads clk_out]] {
  set driver [driver_of [[$pad findITerm c2p] getNet]]
  if {$driver ne "" && [is_flop $driver]} {
    lappend launch $driver
  }
}
pad_fence launch u_pad_clk_out [lsort -unique $launch]

proc matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# guide: the configuration and the core reset synchronizer between the
# calibration banks and the notch, under the north pads
set banks_east 0
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
    set banks_east [expr {max($banks_east, [[$inst getBBox] xMax])}]
  }
}
lassign $::env(NOTCH_AREA) notch_x0 notch_y0
set channel [expr {round($::env(MACRO_CHANNEL) * $dbu)}]
make_region north INCLUSIVE [list [list [expr {$banks_east + $channel}] [expr {round($notch_y0 * $dbu) - $channel}] \
  [expr {round($notch_x0 * $dbu) - $channel}] [$core yMax]]] [matching $::env(NORTH_CELLS)]
