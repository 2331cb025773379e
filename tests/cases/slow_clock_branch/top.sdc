# Bad input for flat-timing: the top of the small netlist (ps, fF)
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]
set_input_delay -clock clk 0 [get_ports link_in]
set_output_delay -clock clk 0 [get_ports link_out]
