# core clock
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# profile clock, asynchronous to clk_core
create_clock -name clk_prof -period 10.0 [get_ports clk_prof]
set_clock_uncertainty -setup 0.30 [get_clocks clk_prof]
set_clock_uncertainty -hold 0.05 [get_clocks clk_prof]

# forwarded output clock
# The divider register toggles on every core edge and drives the clk_out pad.
# The clock is generated on the port, past the pad, because the tree builder
# stops on a generated clock at the divider's own output.
create_generated_clock -name clk_out -source [get_ports clk_core] -divide_by 2 [get_ports clk_out]
set_clock_uncertainty -setup 0.26 [get_clocks clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_out]

# function mode
# test_mode low selects clk_prof at the test clock mux and the synchronized resets
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The reserved analog pads have no timing arcs, so their views read alike at
# every corner. They take the derate of a cell with a typical view alone.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]

# design rules
# Slews are held to the kit's own Liberty limits. A limit on the design
# would also bind the pads' board side and the bond pads, which have none.
set_max_fanout 8 [current_design]

# board
set_input_transition 0.5 [all_inputs]
set_load 10.0 [get_ports {clk_out out_valid out_data[*] status[*]}]

# profile port, against clk_prof at its pin
set profile_inputs [get_ports {prof_sol prof_valid prof_a[*] prof_b[*]}]
set_input_delay -clock clk_prof -max 4.5 $profile_inputs
set_input_delay -clock clk_prof -min 1.0 $profile_inputs

# output port, against clk_out at its pin
set record_outputs [get_ports {out_valid out_data[*]}]
set_output_delay -clock clk_out -max 7.0 $record_outputs
set_output_delay -clock clk_out -min -1.0 $record_outputs

# The pad registers load only on the core edge at which clk_out falls, a soft
# reset's clear included, and only the chip reset clears them at once. An
# assertion in the output port holds them to this outside the chip reset, so
# the edge that raises clk_out launches nothing and hold is checked against
# the next launch instead.
set_multicycle_path -hold 1 -from [get_clocks clk_core] -to $record_outputs

# asynchronous inputs
# rst_n clears every register at once through the reset synchronizers, and its
# release is timed from their last stage, so only the assertion is bounded,
# to 15 ns, under two core cycles.
set_max_delay 15.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# host_ready reaches the first stage of its synchronizer in the output port
set_max_delay 6.0 -ignore_clock_latency -from [get_ports host_ready]
set_false_path -hold -from [get_ports host_ready]

# asynchronous outputs
# status is read by the host at any time, so its pads are bounded, not clocked
set_max_delay 15.0 -ignore_clock_latency -to [get_ports {status[*]}]
set_false_path -hold -to [get_ports {status[*]}]

# crossing FIFO
set write_pointer [get_pins u_core.u_input.u_fifo.wr_gray_q*/Q*]
set write_pointer_sync [get_cells u_core.u_input.u_fifo.u_wr_to_rd.stage1_q*]
set read_pointer [get_pins u_core.u_input.u_fifo.rd_gray_q*/Q*]
set read_pointer_sync [get_cells u_core.u_input.u_fifo.u_rd_to_wr.stage1_q*]
set fifo_words [get_pins u_core.u_input.u_fifo.store_q*/Q*]

# Gray-coded write pointer into clk_core. Under half a core cycle keeps its
# bits within a cycle of each other at the first stage. The bound is taken
# through the pointer's outputs so that it also covers a clear by rst_prof_n.
set_max_delay 4.0 -ignore_clock_latency -through $write_pointer -to $write_pointer_sync
set_false_path -hold -through $write_pointer -to $write_pointer_sync

# Gray-coded read pointer into clk_prof, bounded alike
set_max_delay 4.0 -ignore_clock_latency -through $read_pointer -to $read_pointer_sync
set_false_path -hold -through $read_pointer -to $read_pointer_sync

# A word is read in clk_core two core cycles or more after its write, once
# the write pointer has passed the synchronizer, so one core cycle bounds it.
set_max_delay 8.0 -ignore_clock_latency -through $fifo_words -to [get_clocks clk_core]
set_false_path -hold -through $fifo_words -to [get_clocks clk_core]

# scan entry into the partition
# scan_en, low here, keeps the partition's scan inputs from every register
# inside it, which its timing views cannot show. Paths into them, some from
# lockup latches on the profile clock's branch, are bounded instead of timed.
set_max_delay 8.0 -ignore_clock_latency -to [get_pins u_core.u_tracker/scan_in*]
set_false_path -hold -to [get_pins u_core.u_tracker/scan_in*]

# scan inputs of the flops, none before the scan swap
set scan_data [get_pins -quiet */SCD]
if {[llength $scan_data]} {
  # scan_en is low, so no flop reads its scan input, but the cells' checks on
  # it stand whatever scan_en does. Paths into scan inputs, some between the
  # two clocks' branches through lockup latches, are bounded instead of timed.
  set_max_delay 8.0 -ignore_clock_latency -to $scan_data
  set_false_path -hold -to $scan_data
}

# the same inside the partition where its netlist is linked flat, as in the
# project's own flat timing; its timing views have no such pins
set partition_scan_data [get_pins -quiet u_core.u_tracker/*/SCD]
if {[llength $partition_scan_data]} {
  set_max_delay 8.0 -ignore_clock_latency -to $partition_scan_data
  set_false_path -hold -to $partition_scan_data
}
