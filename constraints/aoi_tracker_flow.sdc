# core clock
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# design rules, with slews at the kit's own Liberty limits
set_max_fanout 8 [current_design]

# drivers and loads of the chip top
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.02 [all_outputs]

# test inputs
# test_mode and scan_en have no case analysis here, so that the layout is
# repaired for shift as well. Both are static, and the bound only gives
# their buffer trees a target.
set test_inputs [get_ports {test_mode scan_en}]
set_max_delay 15.0 -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs

# port budgets, as in function mode, from the mean clock arrival once the
# tree is built (the flow sources this file again after clock tree synthesis)
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

set datapath_inputs [get_ports {rst_core_n edge_* scan_in*}]
set_input_delay {*}$core_arrival -max 3.0 $datapath_inputs
set_input_delay {*}$core_arrival -min 0.1 $datapath_inputs

set datapath_outputs [get_ports {run_* trk_* stat_* scan_out*}]
set_output_delay {*}$core_arrival -max 5.5 $datapath_outputs
set_output_delay {*}$core_arrival -min 0.0 $datapath_outputs
