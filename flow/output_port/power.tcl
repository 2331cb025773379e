# Power grid of the output port partition

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps; the block pins are the M6 straps, which the top reaches from M7
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Banks: their supply pins are M4 bars across the whole macro, crossed by M5 straps. The core
# straps stop at the grid's halo, which is half the placement halo above and below a bank. With
# the full 2 um they end 0.02 um past the first rail beyond the bank, too short for a via, and
# that rail is fed only from the straps beside the column.
set bank_grid_halo_y [expr {$macro_halo / 2}]
define_pdn_grid -name banks -macro -cells $bank_master -voltage_domains CORE \
  -halo [list $macro_halo $bank_grid_halo_y $macro_halo $bank_grid_halo_y]
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch $bank_strap_pitch -offset 1.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
