# Routing unit, functional mode (ps, fF)
source flow/grade/grade.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# scan_en is held low in functional operation, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]

# Grade limits and derates
grade::constrain

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at our registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Input links and their outgoing credits
set input_links [get_ports {east_in_cell[*] east_in_valid west_in_cell[*] west_in_valid north_in_cell[*] north_in_valid south_in_cell[*] south_in_valid}]
set outgoing_credits [get_ports {east_in_credit west_in_credit north_in_credit south_in_credit}]
set_input_delay {*}$core_clock -max 450 $input_links
set_input_delay {*}$core_clock -min 0 $input_links
set_output_delay {*}$core_clock -max 450 $outgoing_credits
set_output_delay {*}$core_clock -min 0 $outgoing_credits

# Output links and their incoming credits
set output_links [get_ports {east_out_cell[*] east_out_valid west_out_cell[*] west_out_valid north_out_cell[*] north_out_valid south_out_cell[*] south_out_valid}]
set incoming_credits [get_ports {east_out_credit west_out_credit north_out_credit south_out_credit}]
set_output_delay {*}$core_clock -max 650 $output_links
set_output_delay {*}$core_clock -min 0 $output_links
set_input_delay {*}$core_clock -max 650 $incoming_credits
set_input_delay {*}$core_clock -min 0 $incoming_credits

# The arbitration loop runs from our request flops through each partition's timing view and
# back to our pop flops, so it is timed whole and needs no budget here

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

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
set_input_delay {*}$core_clock 0 [get_ports $core_scan_in]
set_input_delay {*}$ring_clock 0 [get_ports $ring_scan_in]
set_output_delay {*}$core_clock 0 [get_ports $core_scan_out]
set_output_delay {*}$ring_clock 0 [get_ports $ring_scan_out]

# In functional operation the tester holds scan_in and ignores scan_out, and scan_en keeps every
# flop on its D input. The chain ends are bounded rather than cut, so that the first and last
# flop of each chain keep a timed path.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {scan_in[*] scan_in_top[*]}]
set_max_delay -ignore_clock_latency 1000 -to [get_ports {scan_out[*] scan_out_top[*]}]

# Resets
# rst_n and ring_rst_n are asserted asynchronously and reach only the set and clear pins of
# the reset synchronisers, which also take care of the release. They are bounded to one core
# period, like a crossing, and have no removal check.
set resets [get_ports {rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 1000 -from $resets
set_false_path -hold -from $resets

# Clock crossings
# clk and ring_clk are asynchronous, and every crossing goes through a synchroniser or a
# handshake with held data. Its delay is bounded to one core period, so the data settles
# before the qualifying synchroniser can pass it on, and it has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
