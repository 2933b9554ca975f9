# pad order per side, in the direction of its pad row
set pads_west {
  u_pad_prof_b_11 u_pad_prof_valid u_pad_clk_prof u_pad_prof_sol
  u_pad_prof_a_0 u_pad_prof_a_1 u_pad_prof_a_2 u_pad_prof_a_3
  u_pad_vss_west u_pad_vdd_west
  u_pad_prof_a_4 u_pad_prof_a_5 u_pad_prof_a_6 u_pad_prof_a_7
  u_pad_prof_a_8 u_pad_prof_a_9 u_pad_prof_a_10 u_pad_prof_a_11
  u_pad_iovss_west u_pad_iovdd_west
}
set pads_south {
  u_pad_prof_b_10 u_pad_prof_b_9 u_pad_prof_b_8 u_pad_prof_b_7
  u_pad_vdd_south u_pad_vss_south
  u_pad_prof_b_6 u_pad_prof_b_5 u_pad_prof_b_4 u_pad_prof_b_3
  u_pad_prof_b_2 u_pad_prof_b_1 u_pad_prof_b_0
  u_pad_iovdd_south u_pad_iovss_south
  u_pad_out_data_15 u_pad_out_data_14 u_pad_out_data_13 u_pad_out_data_12 u_pad_out_data_11
}
set pads_east {
  u_pad_out_data_10 u_pad_out_data_9 u_pad_out_data_8 u_pad_out_valid
  u_pad_clk_out
  u_pad_out_data_7 u_pad_out_data_6 u_pad_out_data_5 u_pad_out_data_4
  u_pad_out_data_3 u_pad_out_data_2 u_pad_out_data_1 u_pad_out_data_0
  u_pad_iovss_east u_pad_iovdd_east
  u_pad_reserved_east_0 u_pad_reserved_east_1 u_pad_reserved_east_2
  u_pad_vdd_east u_pad_vss_east
}
set pads_north {
  u_pad_iovdd_north u_pad_iovss_north
  u_pad_status_3 u_pad_status_2 u_pad_status_1 u_pad_status_0
  u_pad_vdd_north_0 u_pad_vss_north_0
  u_pad_clk_core u_pad_rst_n u_pad_host_ready u_pad_test_mode u_pad_scan_en
  u_pad_vdd_north_1 u_pad_vss_north_1
  u_pad_reserved_north_0 u_pad_reserved_north_1 u_pad_reserved_north_2
  u_pad_vdd_north_2 u_pad_vss_north_2
}

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad rows
set pad_depth $::env(IO_LENGTH)
make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

# pads spread evenly, so no two supply pads abut
set die [ord::get_die_area]
set row_length [expr {[lindex $die 2] - [lindex $die 0] - 2 * ($::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $pad_depth)}]
set pitch [expr {$row_length / 20.0}]
foreach {row names} [list IO_WEST $pads_west IO_SOUTH $pads_south IO_EAST $pads_east IO_NORTH $pads_north] {
  if {[llength $names] != 20} {
    error "$row holds [llength $names] pads"
  }
  set row_start [expr {($row eq "IO_WEST" || $row eq "IO_EAST") ? [lindex $die 1] : [lindex $die 0]}]
  set position [expr {$row_start + $::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET) + $pad_depth + $pitch / 2.0}]
  foreach name $names {
    set width [expr {[[[[ord::get_db_block] findInst $name] getMaster] getWidth] / 1000.0}]
    place_pad -row $row -location [expr {round($position - $width / 2.0)}] $name
    set position [expr {$position + $pitch}]
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment

# Bond pads outside each pad cell carry the chip's ports. The reserved pads
# are not bonded in this revision and get none, since their open pad pins
# would abut a bond pad of no net.
set bonded [lsearch -all -inline -not [concat $pads_west $pads_south $pads_east $pads_north] u_pad_reserved_*]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]] {*}$bonded

# The bond pads give the ports TopMetal2 pins; signals stay on Metal5 and
# below, so each signal port takes the same rectangle of its bond pad on Metal5.
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set rects {}
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[llength $rects] == 0} {
      continue
    }
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach rect $rects {
      odb::dbBox_create $pin $metal5 {*}$rect
    }
    $pin setPlacementStatus $status
  }
}
remove_io_rows


