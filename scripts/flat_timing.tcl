# both levels, linked flat
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

set partition $::env(FLAT_PARTITION)
read_spef $::env(FLAT_SPEF)
read_spef -path $partition $::env(FLAT_PARTITION_SPEF)

read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(FLAT_SDC_OUT)

set report [open $::env(FLAT_REPORT) w]
puts $report "session $::env(FLAT_MODE) $::env(FLAT_CORNER)"

proc name_of {object} {
  if {$object eq "NULL" || $object eq ""} {
    return -
  }
  return [get_full_name $object]
}

proc worst_ends {side args} {
  return [sta::find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args]
}

# figures
foreach side {max min} check {setup hold} {
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  set misses [sta::endpoint_violation_count $side]
  puts $report "figure $check [format %.4f $wns] [format %.4f $tns] $misses"
}

# paths across the partition's boundary
set boundary [get_pins $partition/*]
foreach side {max min} check {setup hold} {
  set ends [sta::find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1]
  foreach end $ends {
    puts $report "boundary $check [format %.4f [get_property $end slack]] [name_of [get_property $end startpoint]] [name_of [get_property $end endpoint]]"
  }
}

# each port's worst paths
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach side {max min} check {setup hold} {
    foreach end [worst_ends $side $way $port] {
      set clock [expr {$direction eq "input" ? [get_property $end startpoint_clock] : [get_property $end endpoint_clock]}]
      set register [expr {$direction eq "input" ? [get_property $end endpoint] : [get_property $end startpoint]}]
      set kind [expr {[$end is_path_delay] ? "bound" : "clocked"}]
      puts $report "port $name $direction $check [format %.4f [get_property $end slack]] $kind [expr {$clock eq "NULL" ? "-" : [get_name $clock]}] [name_of $register]"
    }
  }
}

# clock arrivals at every register
foreach clock [all_clocks] {
  set pins [all_registers -clock $clock -clock_pins]
  puts $report "registers [get_name $clock] [llength $pins]"
  foreach pin $pins {
    puts $report "arrival [get_name $clock] [format %.4f [get_property $pin arrival_max_rise]] [format %.4f [get_property $pin arrival_min_rise]] [get_full_name $pin]"
  }
}

# A forwarded clock leaves the register that drives its pad, through buffers
# at most, which gives that register's clock pin.
proc driving_register {net} {
  for {set step 0} {$step < 20} {incr step} {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    set cell [get_cells -of_objects $driver]
    set clock_pin [get_pins -of_objects $cell -filter "is_register_clock==1"]
    if {[llength $clock_pin]} {
      return $clock_pin
    }
    set input [get_pins -of_objects $cell -filter "direction==input"]
    if {[llength $input] != 1} {
      return ""
    }
    set net [get_nets -of_objects $input]
  }
  return ""
}

# the forwarded clock's insertion is its arrival at the pad's outside pin
foreach port $::env(FLAT_FORWARDED) {
  set pin [driving_register [get_nets $port]]
  set pad [get_pins -of_objects [get_nets $port] -filter "direction==output"]
  puts $report "forwarded $port [name_of $pin] [format %.4f [get_property $pad arrival_max_rise]]"
}

puts $report "end"
close $report
