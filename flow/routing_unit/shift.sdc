# Routing unit, scan shift (ps, fF)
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

# Scan chains: the partitions' on scan_in and scan_out, 12p+11 on ring_clk, and our own on
# scan_in_top and scan_out_top, 14 and 15 on ring_clk. The rest are on clk.
set core_scan_in {}
set core_scan_out {}
set ring_scan_in {}
set ring_scan_out {}
for {set chain 0} {$chain < 48} {incr chain} {
  if {$chain % 12 == 11} {
    lappend ring_scan_in scan_in\[$chain\]
    lappend ring_scan_out scan_out\[$chain\]
  } else {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
  }
}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain >= 14} {
    lappend ring_scan_in scan_in_top\[$chain\]
    lappend ring_scan_out scan_out_top\[$chain\]
  } else {
    lappend core_scan_in scan_in_top\[$chain\]
    lappend core_scan_out scan_out_top\[$chain\]
  }
}
set_input_delay {*}$core_clock -max 4000 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_in]
set_input_delay {*}$ring_clock -max 4000 [get_ports $ring_scan_in]
set_input_delay {*}$ring_clock -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$core_clock -max 4000 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_out]
set_output_delay {*}$ring_clock -max 4000 [get_ports $ring_scan_out]
set_output_delay {*}$ring_clock -min 0 [get_ports $ring_scan_out]

# Functional ports
# A delay marks each one as constrained, and the paths are cut below
set core_inputs {}
set core_outputs {}
foreach side {east west north south} {
  lappend core_inputs ${side}_in_cell\[*\] ${side}_in_valid ${side}_out_credit
  lappend core_outputs ${side}_out_cell\[*\] ${side}_out_valid ${side}_in_credit
}
set core_inputs [get_ports $core_inputs]
set core_outputs [get_ports $core_outputs]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$core_clock 0 $core_inputs
set_input_delay {*}$ring_clock 0 $ring_inputs
set_output_delay {*}$core_clock 0 $core_outputs
set_output_delay {*}$ring_clock 0 $ring_outputs

# While shifting, every flop takes its scan input, so nothing that arrives on a functional
# input is captured, and the functional outputs carry scan data that no neighbour captures
set_false_path -from [concat $core_inputs $ring_inputs]
set_false_path -to [concat $core_outputs $ring_outputs]

# Resets
# rst_n and ring_rst_n are asserted asynchronously and reach only the set and clear pins of
# the reset synchronisers, which also take care of the release. They are bounded to one core
# period, like a crossing, and have no removal check.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 1000 -from $resets
set_false_path -hold -from $resets

# Clock crossings
# The chains keep to one clock each. Other paths between the clocks stay bounded as in
# functional operation and have no hold check, since the clocks are not related.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
