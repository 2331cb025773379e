# Bad input for flat-timing and clock-slew: a partition register behind a clock buffer that
# drives 400 fF, written as netlists and SPEF into the folder given as the first argument

set folder [lindex $argv 0]
file mkdir $folder

set handle [open $folder/routing_unit.v w]
puts $handle {module routing_unit (clk, ring_clk, link_in, link_out);
  input clk;
  input ring_clk;
  input link_in;
  output link_out;

  wire top_q;

  DFFHQNx1_ASAP7_75t_R top_reg (.CLK(clk), .D(link_in), .QN(top_q));
  DFFHQNx1_ASAP7_75t_R ring_reg (.CLK(ring_clk), .D(link_in), .QN());
  output_port u_port_east (.clk(clk), .d(top_q), .q(link_out));
endmodule}
close $handle

set handle [open $folder/output_port.v w]
puts $handle {module output_port (clk, d, q);
  input clk;
  input d;
  output q;

  wire slow_clk;

  BUFx2_ASAP7_75t_R clock_buffer (.A(clk), .Y(slow_clk));
  DFFHQNx1_ASAP7_75t_R port_reg (.CLK(slow_clk), .D(d), .QN(q));
endmodule}
close $handle

set handle [open $folder/routing_unit.spef w]
puts $handle {*SPEF "IEEE 1481-1998"
*DESIGN "routing_unit"
*DATE "0"
*VENDOR "none"
*PROGRAM "hand written"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*PORTS
clk I
ring_clk I
link_in I
link_out O

*D_NET clk 1.0
*CONN
*P clk I
*I top_reg:CLK I
*I u_port_east:clk I
*CAP
1 clk 0.5
2 top_reg:CLK 0.5
3 u_port_east:clk 0.5
*RES
1 clk top_reg:CLK 0.01
2 clk u_port_east:clk 0.01
*END

*D_NET ring_clk 0.5
*CONN
*P ring_clk I
*I ring_reg:CLK I
*CAP
1 ring_clk 0.25
2 ring_reg:CLK 0.25
*RES
1 ring_clk ring_reg:CLK 0.01
*END

*D_NET link_in 0.5
*CONN
*P link_in I
*I top_reg:D I
*I ring_reg:D I
*CAP
1 link_in 0.25
2 top_reg:D 0.25
3 ring_reg:D 0.25
*RES
1 link_in top_reg:D 0.01
2 link_in ring_reg:D 0.01
*END

*D_NET top_q 0.5
*CONN
*I top_reg:QN O
*I u_port_east:d I
*CAP
1 top_reg:QN 0.25
2 u_port_east:d 0.25
*RES
1 top_reg:QN u_port_east:d 0.01
*END

*D_NET link_out 0.5
*CONN
*P link_out O
*I u_port_east:q O
*CAP
1 u_port_east:q 0.25
2 link_out 0.25
*RES
1 u_port_east:q link_out 0.01
*END}
close $handle

set handle [open $folder/output_port.spef w]
puts $handle {*SPEF "IEEE 1481-1998"
*DESIGN "output_port"
*DATE "0"
*VENDOR "none"
*PROGRAM "hand written"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*PORTS
clk I
d I
q O

*D_NET clk 0.5
*CONN
*P clk I
*I clock_buffer:A I
*CAP
1 clk 0.25
2 clock_buffer:A 0.25
*RES
1 clk clock_buffer:A 0.01
*END

*D_NET slow_clk 400.0
*CONN
*I clock_buffer:Y O
*I port_reg:CLK I
*CAP
1 clock_buffer:Y 200.0
2 port_reg:CLK 200.0
*RES
1 clock_buffer:Y port_reg:CLK 0.01
*END

*D_NET d 0.5
*CONN
*P d I
*I port_reg:D I
*CAP
1 d 0.25
2 port_reg:D 0.25
*RES
1 d port_reg:D 0.01
*END

*D_NET q 0.5
*CONN
*P q O
*I port_reg:QN O
*CAP
1 port_reg:QN 0.25
2 q 0.25
*RES
1 port_reg:QN q 0.01
*END}
close $handle
