# clocks
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

create_clock -name clk_prof -period 10.0 [get_ports clk_prof]
set_clock_uncertainty -setup 0.30 [get_clocks clk_prof]
set_clock_uncertainty -hold 0.05 [get_clocks clk_prof]

# forwarded output clock, generated past the pad as in function mode
create_generated_clock -name clk_out -source [get_ports clk_core] -divide_by 2 [get_ports clk_out]
set_clock_uncertainty -setup 0.26 [get_clocks clk_out]
set_clock_uncertainty -hold 0.05 [get_clocks clk_out]

# While the clocks are ideal, clk_out would lose the divider and the pad that
# its data also pass. Their slow-corner delay (clk-to-q 0.45 ns, and 4.2 ns for
# the 30 mA pad into 10 pF) stands in until the tree is built.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency 4.65 [get_clocks clk_out]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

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

# the pad registers launch only on the edge at which clk_out falls
set_multicycle_path -hold 1 -from [get_clocks clk_core] -to $record_outputs

# test inputs
# test_mode and scan_en have no case analysis here, so that the layout is
# repaired for shift and capture as well. Both are static, and the bound only
# gives their buffer trees a target.
set test_inputs [get_ports {test_mode scan_en}]
set_max_delay 15.0 -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs

# With test_mode free the test clock mux passes both clocks, so the profile
# registers are also seen on clk_core. Paths between the two clocks are
# bounded to a core cycle, and their hold is left to the paths within each clock.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_prof] -to [get_clocks clk_core]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_prof]
set_false_path -hold -from [get_clocks clk_prof] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_prof]

# asynchronous inputs and outputs, as in function mode
set_max_delay 15.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 6.0 -ignore_clock_latency -from [get_ports host_ready]
set_false_path -hold -from [get_ports host_ready]
set_max_delay 15.0 -ignore_clock_latency -to [get_ports {status[*]}]
set_false_path -hold -to [get_ports {status[*]}]

# crossing FIFO pointers, tighter than the bound between the clocks
set write_pointer [get_pins u_core.u_input.u_fifo.wr_gray_q*/Q*]
set write_pointer_sync [get_cells u_core.u_input.u_fifo.u_wr_to_rd.stage1_q*]
set_max_delay 4.0 -ignore_clock_latency -through $write_pointer -to $write_pointer_sync

set read_pointer [get_pins u_core.u_input.u_fifo.rd_gray_q*/Q*]
set read_pointer_sync [get_cells u_core.u_input.u_fifo.u_rd_to_wr.stage1_q*]
set_max_delay 4.0 -ignore_clock_latency -through $read_pointer -to $read_pointer_sync
