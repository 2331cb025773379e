# Good input for the hand-off: the same budget with its reference pin written out
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Register nearest the mean arrival of clk: u_link.credit_count[0]$_DFF_P_/CLK
set_input_delay -clock clk -reference_pin [get_pins {u_link.credit_count[0]$_DFF_P_/CLK}] -max 750 [get_ports link_credit]
set_input_delay -clock clk -reference_pin [get_pins {u_link.credit_count[0]$_DFF_P_/CLK}] -min 0 [get_ports link_credit]
