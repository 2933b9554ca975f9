# scan clock, from the chip's clk_core pad
create_clock -name clk_core -period 20.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# shift mode
# test_mode high, as the chip holds it through the whole scan test
set_case_analysis 1 [get_ports test_mode]
# scan_en high puts every scan flop on its scan input and, with test_mode,
# holds the memories off
set_case_analysis 1 [get_ports scan_en]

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

# port budgets, from the mean clock arrival at the partition's registers
# The scan segments enter and leave through top-level scan flops or lockup
# latches, so the scan ports take the function mode's budgets, which the
# 20 ns period covers with room.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$core_arrival -max 3.0 $scan_inputs
set_input_delay {*}$core_arrival -min 0.1 $scan_inputs

set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$core_arrival -max 5.5 $scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $scan_outputs

set datapath_inputs [get_ports {rst_core_n edge_*}]
set_input_delay {*}$core_arrival -max 3.0 $datapath_inputs
set_input_delay {*}$core_arrival -min 0.1 $datapath_inputs

set datapath_outputs [get_ports {run_* trk_* stat_*}]
set_output_delay {*}$core_arrival -max 5.5 $datapath_outputs
set_output_delay {*}$core_arrival -min 0.0 $datapath_outputs
