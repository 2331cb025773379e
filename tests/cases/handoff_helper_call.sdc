# Bad input for the hand-off: a partition SDC whose port budget still asks the sign-off helper for its reference pin
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 750 [get_ports link_credit]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports link_credit]
