# Netlist of one stage of a level for the gate simulations, ahead of the final netlist
set stage $::env(STAGE)
read_db $::env(RESULTS)/$stage.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(RESULTS)/sim/$stage.v
