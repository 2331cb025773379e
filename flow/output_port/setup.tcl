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
set face_strip 12.0
set face_density 0.45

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

# Scan: chains 0 to 10 on clk and 11 on ring_clk, both ends at the inner corner, stitched by
# location after placement and again by clock leaf after the tree. In the leaf order a step onto
# a leaf clocked 1 ps later weighs as much as 5 um of chain wire.
set scan_limit 500
set scan_chains {}
for {set chain 0} {$chain < 12} {incr chain} {
  set domain [expr {$chain < 11 ? "clk" : "ring_clk"}]
  lappend scan_chains [list $chain $domain "port:scan_in\[$chain\]" "port:scan_out\[$chain\]" $scan_limit]
}
set scan_centre [list 0 [lindex $die_area 3]]
set scan_sweep_from 90
set scan_leaf_weight 5.0

# Clock tree
set clock_trunk_layers [dict get $grade::clock_trunk_layers output_port]
set clock_wire_layer M5
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# Each tap tree starts at a BUFx16f. The tree builder hangs all 16 buffers below the
# north-west tap on that first buffer, and a BUFx12f leaves their inputs over the 60 ps limit.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set sink_cluster_size 16
set sink_cluster_diameter 40

# Repair after the tree. The hold margin covers the 4 to 6 ps that flat timing loses at the top.
# Every source cell input needs about 25 ps of hold delay at FF, because its minimum input
# delay of 0 counts from the mean clock arrival. Plain buffers took 3,700 cells for that and
# choked the north-west corner, so hold repair alone may use the delay cells, which the
# grade's *xp* rule bars elsewhere (one HB4xp67 for each endpoint).
set setup_margin 10
set hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing, stopped at global route when either slack is below the floor (ps). The signal pass
# gets a little more room than at placement, since 0.25 leaves 20 overflow in the west logic.
set route_iterations 50
set route_layer_adjustment 0.20
# M6 is the only horizontal layer across the western bank column, since M2 and M4 end at the
# banks, so every net from the western logic to the eastern column's pins crosses the column
# on it, between the M6 supply straps. M6 takes no derate, because at the signal derate the
# column's western face keeps only 1 to 6 tracks a gcell and repaired nets are detoured round
# the column.
set route_layer_overrides {M6 0.0}
set route_slack_floor 50
set route_end_iteration 40

# ECO on the routed database, with extracted parasitics. New nets are timed without wires
# until the next extraction, so slew repair aims 10% under the limit. One delay cell goes on
# a hold miss that repair leaves, where setup keeps 50 ps. How a round routes, and how many
# rounds are run, is set in eco_settings.tcl.
set eco_rounds 1
set eco_slew_margin 10
set eco_setup_margin 10
set eco_hold_margin 8
set eco_hold_cell HB1xp67_ASAP7_75t_R
set eco_hold_setup_room 50

# Finish. The banks have no layout in the kit, so their cells stay empty in the GDS.
set gds_allow_empty {fakeram.*}
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
