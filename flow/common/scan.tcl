# settings of the scan steps, from the level's config
proc scan_setting { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

proc scan_swap_map { } {
  return [scan_setting SCAN_SWAP_CELLS {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  }]
}

# the net of a port, or a net by name where the chain starts inside the design
proc scan_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" } {
    set net [$bterm getNet]
    if { $net eq "NULL" } {
      set net [odb::dbNet_create $block "${name}_net"]
      $bterm connect $net
    }
    return $net
  }
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "scan: no port or net $name"
  }
  return $net
}

proc scan_excluded { name } {
  foreach pattern [scan_setting SCAN_EXCLUDE ""] {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# the net on an instance pin, made if the pin is open
proc scan_pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}
