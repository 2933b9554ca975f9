# Placed top: every endpoint constrained, macros legal, supplies joined and
# the notch empty. Each failure is printed, and the script fails at the end.
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(CHECK_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Endpoints: check_setup lists every endpoint that lacks a setup or a hold
# check, and the scan enables have no hold check on purpose. An endpoint
# counts as unconstrained when it has no setup check either and is no
# clock's source, as the forwarded clk_out is.
set report $::env(CHECK_DIR)/unconstrained.txt
check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set listed [lmap line [split [read $channel] "\n"] {
  expr {[string match "  *" $line] ? [string trim $line] : [continue]}
}]
close $channel
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set open {}
foreach name $listed {
  if {$name in $sources} {
    continue
  }
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq "" || [get_property $object slack_max] eq "INF"} {
    lappend open $name
  }
}
puts "check: [llength $listed] endpoints without a setup or hold check, [llength $open] of them without a setup check"
if {[llength $open]} {
  lappend failures "[llength $open] unconstrained endpoints: [join [lrange $open 0 7] {, }]"
}

# macros: placed and fixed, on the manufacturing grid, inside the core, apart
set grid [expr {round(0.005 * $dbu)}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed]} {
    lappend failures "[$inst getName] is not fixed"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "[$inst getName] is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] leaves the core"
  }
}
set channel_dbu [expr {round($::env(MACRO_CHANNEL) * $dbu) - $grid}]
foreach a $macros {
  foreach b $macros {
    if {[string compare [$a getName] [$b getName]] >= 0} {
      continue
    }
    set one [$a getBBox]
    set two [$b getBBox]
    set gap_x [expr {max([$two xMin] - [$one xMax], [$one xMin] - [$two xMax])}]
    set gap_y [expr {max([$two yMin] - [$one yMax], [$one yMin] - [$two yMax])}]
    if {max($gap_x, $gap_y) < $channel_dbu} {
      lappend failures [format "%s and %s are %.1f um apart" [$a getName] [$b getName] [expr {max($gap_x, $gap_y) / double($dbu)}]]
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
puts "check: [llength $macros] macros"

# supplies
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "$net: $message"
  }
}

# the notch: no row, cell, macro, grid shape, wire or pin in its inside
lassign $::env(NOTCH_AREA) notch_x0 notch_y0 notch_x1 notch_y1
set notch [list [expr {round($notch_x0 * $dbu)}] [expr {round($notch_y0 * $dbu)}] \
  [expr {round($notch_x1 * $dbu)}] [expr {round($notch_y1 * $dbu)}]]
proc inside {box notch} {
  lassign $notch x0 y0 x1 y1
  return [expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}]
}
set found {}
foreach row [$block getRows] {
  if {[inside [$row getBBox] $notch]} {
    lappend found "row [$row getName]"
  }
}
foreach inst [$block getInsts] {
  if {[string match PAD* [[$inst getMaster] getType]] || [[$inst getMaster] getType] eq "COVER"} {
    continue
  }
  if {[inside [$inst getBBox] $notch]} {
    lappend found "instance [$inst getName]"
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[inside $sbox $notch]} {
        lappend found "grid of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[inside $shape $notch]} {
        lappend found "wire of [$net getName]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[inside $box $notch]} {
        lappend found "pin [$bterm getName]"
      }
    }
  }
}
if {[llength $found]} {
  lappend failures "[llength $found] objects in the notch: [join [lrange [lsort -unique $found] 0 7] {, }]"
} else {
  puts "check: nothing in the notch"
}

foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures]} {
  error "[llength $failures] placement checks failed"
}
