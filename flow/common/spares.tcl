# Spare cells for metal-only fixes, placed after a first global placement
# and fixed before the placement proper. Every input is tied low through tie
# cells of at most SPARE_TIE_FANOUT loads, and outputs stay open. A spare
# flop's clock is tied, so that it joins no tree and no chain.
namespace eval spares {
  variable row_height 0
  variable occupied
  variable rows
  variable obstacles
  variable by_height
  variable first_row
}

proc spares::setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

# row bands, each with the intervals that a spare may not take
proc spares::collect_rows { } {
  variable occupied
  variable row_height
  variable rows
  variable obstacles
  variable by_height
  variable first_row
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set halo [expr { round([setting SPARE_MACRO_HALO 10] * $dbu) }]

  set obstacles {}
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if { [lsearch -exact {FIRM FIXED LOCKED COVER} $status] < 0 } {
      continue
    }
    set box [$inst getBBox]
    set margin [expr { [[$inst getMaster] isBlock] || [[$inst getMaster] isPad] ? $halo : 0 }]
    lappend obstacles [list [expr { [$box xMin] - $margin }] [expr { [$box yMin] - $margin }] \
      [expr { [$box xMax] + $margin }] [expr { [$box yMax] + $margin }]]
  }
  foreach blockage [$block getBlockages] {
    if { ![$blockage isSoft] } {
      set box [$blockage getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  # the space beside a pad fence is left to the paths from its registers to
  # the pads, which keep tight budgets
  set fence_halo [expr { round([setting SPARE_FENCE_HALO 60] * $dbu) }]
  foreach region [$block getRegions] {
    if { [$region getRegionType] eq "EXCLUSIVE" } {
      foreach box [$region getBoundaries] {
        lappend obstacles [list [expr { [$box xMin] - $fence_halo }] [expr { [$box yMin] - $fence_halo }] \
          [expr { [$box xMax] + $fence_halo }] [expr { [$box yMax] + $fence_halo }]]
      }
    }
  }

  # the outermost rows and sites are left to the logic at the pads, and so
  # are bands along the core's west and east edges, where paths from the pad
  # fences run along the edge to their pads
  set edge [expr { round([setting SPARE_EDGE 10] * $dbu) }]
  set side [expr { round([setting SPARE_SIDE 0] * $dbu) }]
  set core [$block getCoreArea]
  lappend obstacles [list [$core xMin] [$core yMin] [expr { [$core xMin] + $side }] [$core yMax]]
  lappend obstacles [list [expr { [$core xMax] - $side }] [$core yMin] [$core xMax] [$core yMax]]
  set rows {}
  set first_row ""
  array unset by_height
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < [$core yMin] + $edge || [$box yMax] > [$core yMax] - $edge } {
      continue
    }
    set taken [list [list [$box xMin] [expr { [$box xMin] + $edge }]] [list [expr { [$box xMax] - $edge }] [$box xMax]]]
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if { $y0 < [$box yMax] && $y1 > [$box yMin] && $x0 < [$box xMax] && $x1 > [$box xMin] } {
        lappend taken [list $x0 $x1]
      }
    }
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    lappend by_height([$box yMin]) $index
    set row_height [$box dy]
    if { $first_row eq "" || [$box yMin] < $first_row } {
      set first_row [$box yMin]
    }
    set occupied($index) $taken
    incr index
  }
}

# the free site nearest to (x, y) for a cell of this width: row, x
proc spares::nearest_site { x y width } {
  variable occupied
  variable rows
  set best ""
  set best_cost 0
  set order {}
  set index 0
  foreach row $rows {
    lappend order [list [expr { abs([lindex $row 1] - $y) }] $index]
    incr index
  }
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry dy index
    if { $best ne "" && $dy >= $best_cost } {
      break
    }
    lassign [lindex $rows $index] row_x0 row_y row_x1 site
    set candidate [expr { $row_x0 + round(double($x - $row_x0) / $site) * $site }]
    set candidate [expr { max($row_x0, min($candidate, $row_x1 - $width)) }]

    # step outwards from the target, both ways, past what is taken
    foreach direction {1 -1} {
      set position $candidate
      while { $position >= $row_x0 && $position + $width <= $row_x1 } {
        set clash ""
        foreach interval $occupied($index) {
          lassign $interval x0 x1
          if { $x0 < $position + $width && $x1 > $position } {
            set clash $interval
            break
          }
        }
        if { $clash eq "" } {
          set cost [expr { $dy + abs($position - $x) }]
          if { $best eq "" || $cost < $best_cost } {
            set best [list $index $position]
            set best_cost $cost
          }
          break
        }
        if { $direction > 0 } {
          set position [expr { $row_x0 + int(ceil(double([lindex $clash 1] - $row_x0) / $site)) * $site }]
        } else {
          set position [expr { $row_x0 + int(floor(double([lindex $clash 0] - $width - $row_x0) / $site)) * $site }]
        }
      }
    }
  }
  if { $best eq "" } {
    error "spares: no free site near $x $y"
  }
  return $best
}

proc spares::place { inst x y } {
  variable occupied
  variable rows
  set width [[$inst getMaster] getWidth]
  lassign [nearest_site $x $y $width] index position
  lassign [lindex $rows $index] row_x0 row_y row_x1 site orient
  $inst setOrient $orient
  $inst setLocation $position $row_y
  $inst setPlacementStatus FIRM
  lappend occupied($index) [list $position [expr { $position + $width }]]
}

# a point is free where a row lies and nothing else does
proc spares::free { x y } {
  variable occupied
  variable rows
  variable by_height
  variable first_row
  variable row_height
  set key [expr { $first_row + (($y - $first_row) / $row_height) * $row_height }]
  if { ![info exists by_height($key)] } {
    return 0
  }
  foreach index $by_height($key) {
    lassign [lindex $rows $index] row_x0 row_y row_x1
    if { $x >= $row_x0 && $x < $row_x1 } {
      foreach interval $occupied($index) {
        if { $x >= [lindex $interval 0] && $x < [lindex $interval 1] } {
          return 0
        }
      }
      return 1
    }
  }
  return 0
}

# Group centres: one in each square tile of SPARE_TILE um that holds free
# rows, at the middle of its free points, so that any place in the tile lies
# within reach; then one more for each SPARE_REGISTERS_PER_GROUP registers
# of the first placement in the tile, at their middle. A register of a fence
# is taken at the nearest point of its fence, where the placement proper puts
# it.
proc spares::centres { } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set tile [expr { round([setting SPARE_TILE 180] * $dbu) }]
  set step [expr { round([setting SPARE_SAMPLE 10] * $dbu) }]
  set least [setting SPARE_LEAST_SHARE 0.05]
  set per_group [setting SPARE_REGISTERS_PER_GROUP 400]
  set core [$block getCoreArea]

  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]] } {
      continue
    }
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set group [$inst getGroup]
    if { $group ne "NULL" && [$group getRegion] ne "NULL" } {
      set nearest ""
      foreach fence [[$group getRegion] getBoundaries] {
        set fx [expr { max([$fence xMin], min($x, [$fence xMax])) }]
        set fy [expr { max([$fence yMin], min($y, [$fence yMax])) }]
        set distance [expr { abs($fx - $x) + abs($fy - $y) }]
        if { $nearest eq "" || $distance < [lindex $nearest 0] } {
          set nearest [list $distance $fx $fy]
        }
      }
      lassign $nearest distance x y
    }
    lappend members([expr { ($x - [$core xMin]) / $tile }],[expr { ($y - [$core yMin]) / $tile }]) [list $x $y]
  }

  set centres {}
  set columns [expr { int(ceil(double([$core dx]) / $tile)) }]
  set lines [expr { int(ceil(double([$core dy]) / $tile)) }]
  set samples_per_tile [expr { ($tile / $step) * ($tile / $step) }]
  for { set column 0 } { $column < $columns } { incr column } {
    for { set line 0 } { $line < $lines } { incr line } {
      set x0 [expr { [$core xMin] + $column * $tile }]
      set y0 [expr { [$core yMin] + $line * $tile }]
      set count 0
      set sum_x 0
      set sum_y 0
      for { set x [expr { $x0 + $step / 2 }] } { $x < $x0 + $tile && $x < [$core xMax] } { incr x $step } {
        for { set y [expr { $y0 + $step / 2 }] } { $y < $y0 + $tile && $y < [$core yMax] } { incr y $step } {
          if { [free $x $y] } {
            incr count
            incr sum_x $x
            incr sum_y $y
          }
        }
      }
      set registers [expr { [info exists members($column,$line)] ? [llength $members($column,$line)] : 0 }]
      if { $count < $least * $samples_per_tile } {
        continue
      }
      lappend centres [list [expr { $sum_x / $count }] [expr { $sum_y / $count }] $registers]

      set extra [expr { $registers / $per_group }]
      if { $extra > 0 } {
        set points [lsort -integer -index 0 $members($column,$line)]
        for { set part 0 } { $part < $extra } { incr part } {
          set share [lrange $points [expr { ($part * [llength $points]) / $extra }] \
            [expr { (($part + 1) * [llength $points]) / $extra - 1 }]]
          set px 0
          set py 0
          foreach point $share {
            incr px [lindex $point 0]
            incr py [lindex $point 1]
          }
          lappend centres [list [expr { $px / [llength $share] }] [expr { $py / [llength $share] }] [llength $share]]
        }
      }
    }
  }
  return $centres
}

# one group of the mix at (x, y), with its tie cells: cells and area
proc spares::make_group { stem x y } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  lassign [setting SPARE_TIE {sg13g2_tielo L_LO}] tie_cell tie_pin
  set fanout [setting SPARE_TIE_FANOUT 8]
  set mix $::env(SPARE_CELLS)
  set cells 0
  set area 0
  set loads {}
  set untouched {}
  foreach {master_name count} $mix {
    set master [$db findMaster $master_name]
    if { $master eq "NULL" } {
      error "spares: no cell $master_name"
    }
    set kind [regsub {^sg13g2_} $master_name ""]
    for { set copy 0 } { $copy < $count } { incr copy } {
      set inst [odb::dbInst_create $block $master "${stem}_${kind}_$copy"]
      place $inst $x $y
      if { ![$master isSequential] } {
        lappend untouched $inst
      }
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if { [$mterm getIoType] eq "INPUT" && [lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0 } {
          lappend loads $iterm
        }
      }
      incr cells
      set area [expr { $area + [$master getWidth] * [$master getHeight] }]
    }
  }

  # tie cells, each with at most its fanout of inputs
  set tie_master [$db findMaster $tie_cell]
  for { set first 0; set tie 0 } { $first < [llength $loads] } { incr first $fanout; incr tie } {
    set inst [odb::dbInst_create $block $tie_master "${stem}_tie_$tie"]
    place $inst $x $y
    lappend untouched $inst
    set net [odb::dbNet_create $block "${stem}_low_$tie"]
    [$inst findITerm $tie_pin] connect $net
    foreach iterm [lrange $loads $first [expr { $first + $fanout - 1 }]] {
      $iterm connect $net
    }
    incr cells
    set area [expr { $area + [$tie_master getWidth] * [$tie_master getHeight] }]
  }
  foreach inst $untouched {
    $inst setDoNotTouch 1
  }
  return [list $cells $area]
}

# the groups of the first placement
proc spares::insert { } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  collect_rows

  set group 0
  set cells 0
  set area 0
  foreach centre [centres] {
    lassign $centre x y registers
    lassign [make_group "spare_g${group}" $x $y] group_cells group_area
    incr cells $group_cells
    set area [expr { $area + $group_area }]
    puts [format "spares: group %d at %.1f %.1f um for %d registers" $group \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }] $registers]
    incr group
  }
  global_connect
  puts [format "spares: %d groups, %d cells, %.0f um2" $group $cells [expr { double($area) / $dbu / $dbu }]]
}

# Registers move between the first placement and the placement proper. Once
# the placement proper has put them (before legalisation), every register
# that lies farther than SPARE_REACH_TARGET um from the centre of a group
# gets one more group: the register farthest from any group is taken first,
# and the new group stands at the middle of the registers beyond reach
# within that distance of it. The target stays below the spare check's reach
# of 150 um by what legalisation and the clock tree may still move cells.
proc spares::complete { } {
  variable rows
  variable row_height
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set target [expr { [setting SPARE_REACH_TARGET 135] * $dbu }]
  set most [setting SPARE_MOST_ADDED 40]
  collect_rows

  set last -1
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
    if { [regexp {^spare_g([0-9]+)_} $name -> group] } {
      lappend members($group) [list $x $y]
      set last [expr { max($last, $group) }]
    } elseif { [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
      lappend registers [list $x $y]
    }
  }
  if { $last < 0 || ![info exists registers] } {
    error "spares: no group or no register in the placement"
  }
  set centres {}
  foreach group [lsort -integer [array names members]] {
    lappend centres [middle $members($group)]
  }

  # A register that no free span brings within the target (one in a
  # channel between a macro and the core's edge, where the edge band bars
  # spares) is left at the distance that it has, if that stays within
  # SPARE_REACH_MOST um.
  set bound [expr { [setting SPARE_REACH_MOST 145] * $dbu }]
  set span [expr { round([setting SPARE_ANCHOR_SPAN 20] * $dbu) }]
  set added 0
  set left {}
  while { 1 } {
    set beyond {}
    set worst ""
    foreach point $registers {
      set distance [nearest $point $centres]
      if { $distance > $target && [lsearch -exact $left $point] < 0 } {
        lappend beyond $point
        if { $worst eq "" || $distance > [lindex $worst 0] } {
          set worst [list $distance {*}$point]
        }
      }
    }
    if { $beyond eq {} } {
      break
    }
    if { $added >= $most } {
      error "spares: [llength $beyond] registers still beyond reach after $added added groups"
    }
    lassign $worst distance seed_x seed_y
    set share {}
    foreach point $beyond {
      if { hypot([lindex $point 0] - $seed_x, [lindex $point 1] - $seed_y) <= $target } {
        lappend share $point
      }
    }
    lassign [middle $share] x y
    # where that middle is taken, the group stands at the nearest free span,
    # so that its cells gather on one side
    lassign [nearest_site [expr { round($x) - $span / 2 }] [expr { round($y) }] $span] index position
    lassign [lindex $rows $index] row_x0 row_y
    set x [expr { $position + $span / 2 }]
    set y [expr { $row_y + $row_height / 2 }]
    if { hypot($x - $seed_x, $y - $seed_y) > $distance - $span } {
      # no group nearer than the ones there
      if { $distance > $bound } {
        error [format "spares: a register at %.1f %.1f um lies %.1f um from the nearest group, and no free span is nearer" \
          [expr { $seed_x / $dbu }] [expr { $seed_y / $dbu }] [expr { $distance / $dbu }]]
      }
      lappend left [list $seed_x $seed_y]
      puts [format "spares: a register at %.1f %.1f um stays %.1f um from the nearest group" \
        [expr { $seed_x / $dbu }] [expr { $seed_y / $dbu }] [expr { $distance / $dbu }]]
      continue
    }
    set group [expr { $last + 1 + $added }]
    set stem "spare_g${group}"
    make_group $stem $x $y
    set placed {}
    foreach inst [$block getInsts] {
      if { [string match "${stem}_*" [$inst getName]] } {
        set box [$inst getBBox]
        lappend placed [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
      }
    }
    set centre [middle $placed]
    lappend centres $centre
    puts [format "spares: group %d added at %.1f %.1f um for %d registers beyond %.0f um (worst %.1f um)" \
      $group [expr { [lindex $centre 0] / $dbu }] [expr { [lindex $centre 1] / $dbu }] \
      [llength $share] [expr { $target / $dbu }] [expr { $distance / $dbu }]]
    incr added

    # each register draws one group at most
    set distance [nearest [list $seed_x $seed_y] $centres]
    if { $distance > $target } {
      if { $distance > $bound } {
        error [format "spares: a register at %.1f %.1f um stays %.1f um from the nearest group" \
          [expr { $seed_x / $dbu }] [expr { $seed_y / $dbu }] [expr { $distance / $dbu }]]
      }
      lappend left [list $seed_x $seed_y]
    }
  }
  set worst 0
  foreach point $registers {
    set worst [expr { max($worst, [nearest $point $centres]) }]
  }
  puts [format "spares: %d registers, the farthest %.1f um from a group" [llength $registers] [expr { $worst / $dbu }]]
  if { $added > 0 } {
    global_connect
  }
  puts [format "spares: %d groups added after the placement proper" $added]
}

proc spares::middle { points } {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr { $sum_x + [lindex $point 0] }]
    set sum_y [expr { $sum_y + [lindex $point 1] }]
  }
  return [list [expr { $sum_x / [llength $points] }] [expr { $sum_y / [llength $points] }]]
}

proc spares::nearest { point centres } {
  lassign $point x y
  set best ""
  foreach centre $centres {
    set distance [expr { hypot($x - [lindex $centre 0], $y - [lindex $centre 1]) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
    }
  }
  return $best
}
