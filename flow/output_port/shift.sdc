# Output port partition, scan shift (ps, fF)
source flow/grade/grade.tcl

# Clocks, both from the tester at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held high while shifting, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# Grade limits and derates
grade::constrain

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Scan chains, 0 to 10 on clk and 11 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_clock -max 4000 $core_scan_in
set_input_delay {*}$core_clock -min 0 $core_scan_in
set_input_delay {*}$ring_clock -max 4000 [get_ports {scan_in[11]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$core_clock -max 4000 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set_output_delay {*}$ring_clock -max 4000 [get_ports {scan_out[11]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[11]}]

# Functional ports
# A delay marks each one as constrained, and the paths are cut below
set core_inputs [get_ports {src_*_request src_*_cell[*] link_credit rst_n ring_rst_core_n}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n core_rst_ring_n}]
set core_outputs [get_ports {src_*_grant link_cell[*] link_valid credit_level[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$core_clock 0 $core_inputs
set_input_delay {*}$ring_clock 0 $ring_inputs
set_output_delay {*}$core_clock 0 $core_outputs
set_output_delay {*}$ring_clock 0 $ring_outputs

# While shifting, every flop takes its scan input, so nothing that arrives on a functional
# input is captured, and the functional outputs carry scan data that the top does not use
set_false_path -from [concat $core_inputs $ring_inputs]
set_false_path -to [concat $core_outputs $ring_outputs]

# Clock crossings
# The chains keep to one clock each. Other paths between the clocks stay bounded as in
# functional operation and have no hold check, since the clocks are not related.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
