# Output port partition, functional mode (ps, fF)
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

# Arbitration loop
# The top's request flops reach our pins 150 ps after the clock, and the top needs 400 ps from
# the grant pins to its pop flops, setup included. We keep 350 ps from request pin to grant pin,
# so the grants carry 1000 - 30 - 150 - 350 = 470 ps of output delay. That is the top's 400 ps
# and 70 ps for skew between the two levels.
set sources [get_ports {src_*_request src_*_cell[*]}]
set grants [get_ports src_*_grant]
set_input_delay {*}$core_clock -max 150 $sources
set_input_delay {*}$core_clock -min 0 $sources
set_output_delay {*}$core_clock -max 470 $grants
set_output_delay {*}$core_clock -min 0 $grants

# Output link
# The top's 650 ps plus its port buffer and the corner run of the east and west copies,
# about 100 ps, leave 250 ps inside
set link [get_ports {link_cell[*] link_valid}]
set_output_delay {*}$core_clock -max 750 $link
set_output_delay {*}$core_clock -min 0 $link
set_input_delay {*}$core_clock -max 750 [get_ports link_credit]
set_input_delay {*}$core_clock -min 0 [get_ports link_credit]

# Credit level for route select
# The register is ours and the compare is the top's, so the top gets 600 ps for the run
# to the input ports and the adaptive choice, and we keep 370 ps from clock to pin
set_output_delay {*}$core_clock -max 600 [get_ports {credit_level[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {credit_level[*]}]

# Synchronised resets from the top
# They fan out from the top's synchronisers over half the die, so the top gets 600 ps and we
# keep 370 ps to our register stage. The ring-side resets follow the ring budget below.
set core_resets [get_ports {rst_n ring_rst_core_n}]
set ring_resets [get_ports {ring_rst_n core_rst_ring_n}]
set_input_delay {*}$core_clock -max 600 $core_resets
set_input_delay {*}$core_clock -min 0 $core_resets
set_input_delay {*}$ring_clock -max 6000 $ring_resets
set_input_delay {*}$ring_clock -min 0 $ring_resets

# Register ring
# A hop runs from one node's register to the next across the top. Each partition keeps 4 ns
# between its ring pins and its register, and the run between nodes gets 2 ns, so 6 ns of
# the 10 ns period lies outside on either side.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 6000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 6000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Scan chains, 0 to 10 on clk and 11 on ring_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_input_delay {*}$core_clock 0 $core_scan_in
set_input_delay {*}$ring_clock 0 [get_ports {scan_in[11]}]
set_output_delay {*}$core_clock 0 $core_scan_out
set_output_delay {*}$ring_clock 0 [get_ports {scan_out[11]}]

# In functional operation the tester holds scan_in and ignores scan_out, and scan_en keeps every
# flop on its D input. The chain ends are bounded rather than cut, so that the first and last
# flop of each chain keep a timed path.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 1000 -to [get_ports {scan_out[*]}]

# Clock crossings
# clk and ring_clk are asynchronous, and every crossing goes through a synchroniser or a
# handshake with held data. Its delay is bounded to one core period, so the data settles
# before the qualifying synchroniser can pass it on, and it has no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
