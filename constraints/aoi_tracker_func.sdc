# core clock
create_clock -name clk_core -period 8.695 [get_ports clk_core]
set_clock_uncertainty -setup 0.26 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# function mode
# test_mode low keeps the memories enabled whatever scan_en does
set_case_analysis 0 [get_ports test_mode]
# scan_en low keeps every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]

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
#
# Both sides of every partition port are registers. The edge_* inputs leave
# registers of the edge extraction next to the partition: clk-to-q of about
# 0.5 ns at the slow corner, up to 1.5 ns of buffered wire over the 0.6 mm
# between them, and 1.0 ns for the difference between the two clock trees
# give 3.0 ns. The run_*, trk_* and stat_* outputs go to registers of the
# rule checker and the configuration, east of the partition, up to 1.6 mm of
# wire away: 3.0 ns of buffered wire, the tree difference and the capture
# register's setup give 5.5 ns, which leaves 2.9 ns for clk-to-q and the wire
# to the pin inside. The fast corner's clk-to-q of about 0.1 ns bounds the
# inputs' earliest change, and the top's registers need no hold time beyond
# their own.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

set datapath_inputs [get_ports {rst_core_n edge_*}]
set_input_delay {*}$core_arrival -max 3.0 $datapath_inputs
set_input_delay {*}$core_arrival -min 0.1 $datapath_inputs

set datapath_outputs [get_ports {run_* trk_* stat_*}]
set_output_delay {*}$core_arrival -max 5.5 $datapath_outputs
set_output_delay {*}$core_arrival -min 0.0 $datapath_outputs

# scan ports, stitched in the layout and unused in function mode
set_input_delay {*}$core_arrival -max 3.0 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0.1 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 5.5 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0.0 [get_ports scan_out*]
