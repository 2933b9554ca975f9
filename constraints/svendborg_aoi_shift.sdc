# scan clock
# In shift every register runs from the clk_core pad: the profile domain
# through the test clock mux, and the clk_out divider as a plain register.
create_clock -name clk_scan -period 20.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# shift mode
# test_mode high selects clk_core at the test clock mux, takes the resets
# straight from rst_n and holds the soft reset off
set_case_analysis 1 [get_ports test_mode]
# scan_en high puts every scan flop on its scan input and holds the SRAMs off
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# reserved analog pads, without arcs, as in function mode
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sg13g2_IOPadAnalog]

# design rules
# Slews are held to the kit's own Liberty limits. A limit on the design
# would also bind the pads' board side and the bond pads, which have none.
set_max_fanout 8 [current_design]

# tester
set_input_transition 0.5 [all_inputs]
set_load 10.0 [get_ports {clk_out out_valid out_data[*] status[*]}]

# scan inputs and outputs, against the scan clock at its pin
# The tester changes its inputs 5 to 8 ns after each clock edge, so that the
# first register of a chain holds its data past the tree's insertion delay.
set scan_inputs [get_ports {prof_a[0] prof_a[1] prof_a[2] prof_a[3]}]
set_input_delay -clock clk_scan -max 8.0 $scan_inputs
set_input_delay -clock clk_scan -min 5.0 $scan_inputs

set scan_outputs [get_ports {out_data[0] out_data[1] out_data[2] out_data[3]}]
set_output_delay -clock clk_scan -max 8.0 $scan_outputs
set_output_delay -clock clk_scan -min -1.0 $scan_outputs

# other tester pins, held or strobed at the same points
set held_inputs [get_ports {prof_sol prof_valid prof_a[4] prof_a[5] prof_a[6] prof_a[7] prof_a[8] prof_a[9] prof_a[10] prof_a[11] prof_b[*]}]
set_input_delay -clock clk_scan -max 8.0 $held_inputs
set_input_delay -clock clk_scan -min 5.0 $held_inputs

set strobed_outputs [get_ports {clk_out out_valid out_data[4] out_data[5] out_data[6] out_data[7] out_data[8] out_data[9] out_data[10] out_data[11] out_data[12] out_data[13] out_data[14] out_data[15]}]
set_output_delay -clock clk_scan -max 8.0 $strobed_outputs
set_output_delay -clock clk_scan -min -1.0 $strobed_outputs

# asynchronous inputs
# rst_n clears every register straight through the reset bypass
set_max_delay 15.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# host_ready reaches the first stage of its synchronizer in the output port
set_max_delay 6.0 -ignore_clock_latency -from [get_ports host_ready]
set_false_path -hold -from [get_ports host_ready]

# asynchronous outputs
# status is read by the host at any time, so its pads are bounded, not clocked
set_max_delay 15.0 -ignore_clock_latency -to [get_ports {status[*]}]
set_false_path -hold -to [get_ports {status[*]}]
