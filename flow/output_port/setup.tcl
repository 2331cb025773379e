# Output port partition: outline, layers and the settings of each stage

set netlist $results/1_synth.v
set constraints [dict create func flow/output_port/func.sdc shift flow/output_port/shift.sdc]
set block_lefs {}
set block_libs {SS {} TT {} FF {}}

# Floorplan
set site asap7sc7p5t
set core_width 135.0
set core_height 132.84
set core_margin_x 1.08
set core_margin_y 2.16
set die_area [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]]
set core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
set utilization_target 46.0

set bank_master fakeram7_64x256
set macro_halo 2.0
set bank_channel 24.0
set link_strip 12.96
set bank_gap 0.72
set channel_density 0.35

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

set north_layers {M5}
set west_layers {M4}
set south_layers {M5}

# Power
set rail_pitch 0.54
set m5_strap_pitch 2.7
set m6_strap_pitch 5.4
set bank_strap_pitch 2.16

# Placement
set routing_layers [dict get $grade::signal_layers output_port]
set place_density 0.60
set layer_adjustment 0.25

# Scan: chains 0 to 10 on clk and 11 on ring_clk, both ends at the inner corner
set scan_limit 500
set scan_chains {}
for {set chain 0} {$chain < 12} {incr chain} {
  set domain [expr {$chain < 11 ? "clk" : "ring_clk"}]
  lappend scan_chains [list $chain $domain "port:scan_in\[$chain\]" "port:scan_out\[$chain\]" $scan_limit]
}
set scan_centre [list 0 [lindex $die_area 3]]
set scan_sweep_from 90
