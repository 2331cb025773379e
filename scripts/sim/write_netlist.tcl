# Placed netlist of one level for the gate simulations, ahead of the final netlist
read_db $::env(RESULTS)/3_place.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(RESULTS)/sim/3_place.v
