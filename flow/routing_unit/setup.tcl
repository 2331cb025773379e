# Routing unit top level: outline, layers and the settings of each stage

set netlist $results/1_synth.v
set constraints [dict create func flow/routing_unit/func.sdc shift flow/routing_unit/shift.sdc]
set partition_dir build/output_port

# The partition's routed views, or others named by PARTITION_VIEWS for an early run
set partition_views $partition_dir/views
if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
  set partition_views $::env(PARTITION_VIEWS)
}
set block_lefs [list $partition_views/output_port.lef]
set block_libs {}
foreach corner {SS TT FF} {
  dict set block_libs $corner [list $partition_views/output_port_$corner.lib]
}

# Floorplan
set site asap7sc7p5t
set partition_size 137.16
set edge_channel 10.0
set arm_width 36.16
set die_size [expr {2 * $edge_channel + 2 * $partition_size + $arm_width}]
set core_margin 1.08
set die_area [list 0 0 $die_size $die_size]
set core_area [list $core_margin $core_margin [expr {$die_size - $core_margin}] [expr {$die_size - $core_margin}]]

set partition_master output_port
set regfile_master fakeregfile_64x64
set macro_halo 2.0
set regfile_gap 18.0

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

set east_west_layers {M4 M6}
set north_south_layers {M5 M7}

# Power
set rail_pitch 0.54
set m5_strap_pitch 2.7
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8

# Bump sites of the chip. Each rail has its own 50 um grid, VDD a quarter pitch below the die
# centre and VSS a quarter pitch above it in both axes, and a pad counts when all of it lies
# on the die. scripts/bump_sites.tcl turns the same rule into sign-off's sources.
set bump_pitch 50.0
set bump_pad 16.0
set bump_centre [dict create VDD [expr {$die_size / 2 - $bump_pitch / 4}] VSS [expr {$die_size / 2 + $bump_pitch / 4}]]

# M8 and M9 mesh, nine straps of each rail to a bump pitch with one on every pad centre line,
# so that three straps of the pad's own rail run under each pad
set mesh_width 1.6
set mesh_pitch [expr {round(1000.0 * $bump_pitch / 9) / 1000.0}]

# Register files, the densest load (about 9.5 mW on 8.4 x 28 um each)
set regfile_m5_pitch 1.08
set regfile_m6_pitch 2.7
set regfile_m7_pitch 2.72

# Placement
set routing_layers [dict get $grade::signal_layers routing_unit]
set place_density 0.55
# The partition edges cut the gcells beside them, so at the inner corners, where the source
# buses turn into the arms, a 25% derate leaves a track or two there and the router overflows
set layer_adjustment 0.15

# Head select of each input: how far out along the arm its logic is drawn, the loads that make
# a net a select net, and at most how many loads and how many um along the arm one buffer of
# the select takes
set head_select_depth 4.0
set head_select_fanout 64
set head_select_group 24
set head_select_span 12.0
set head_select_buffer BUFx6f_ASAP7_75t_R

# Driver of each east and west output link, and how far out from the partition pin it goes
set link_driver BUFx6f_ASAP7_75t_R
set link_driver_offset 2.0

# Scan: the partitions' chains run straight through from scan_in to scan_out, and our own
# flops have 16 chains from scan_in_top to scan_out_top, 0 to 13 on clk and 14 and 15 on
# ring_clk, both ends at the south arm mouth. They are stitched by location after placement
# and again by clock leaf after the tree, as in the partition.
set scan_limit 500
set scan_chains {}
for {set chain 0} {$chain < 16} {incr chain} {
  set domain [expr {$chain < 14 ? "clk" : "ring_clk"}]
  lappend scan_chains [list $chain $domain "port:scan_in_top\[$chain\]" "port:scan_out_top\[$chain\]" $scan_limit]
}
set scan_centre [list [expr {$die_size / 2}] [expr {$die_size / 2}]]
set scan_sweep_from -90
set scan_leaf_weight 5.0

# Clock tree
set clock_trunk_layers [dict get $grade::clock_trunk_layers routing_unit]
# Most clock wire is leaf wire on M2 to M4, so the tree builder is given M3's resistance. With
# M6's, the leaves came out at 72 ps of slew after global route.
set clock_wire_layer M3
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set sink_cluster_size 16
set sink_cluster_diameter 25
set clock_trunk_cell BUFx12f_ASAP7_75t_SL
set clock_pad_cell BUFx6f_ASAP7_75t_SL
set clock_hang_cell BUFx12f_ASAP7_75t_SL

# Trunk stops about 50 um apart: clk up the south arm, ring_clk along the south channel first
set clock_trunk_heights {62.0 112.0}
set ring_trunk_points {{60.0 5.0} {112.0 5.0} {162.0 5.0} {162.0 60.0} {162.0 112.0}}

# Inner, middle and outer level buffers of each arm, in um from the centre square, and the
# fewest registers on a tap that still get a tree below it. Along an arm a trunk buffer drives
# at most the spine spacing of wire, since a level hung 116 um from its branch is far over the
# clock slew limit. The middle level keeps each register file within about 30 um of a hang
# stage.
set clock_arm_levels {15.0 70.0 122.0}
set clock_tree_min_sinks 8
set clock_spine_spacing 40.0
# Consecutive trunk stages at one place step this far across the arm (see walk_spot)
set clock_stage_hop 8.0

# Late latency at SS from the trunk end to our mean register, less that to a partition pin,
# with no pad stages, for each clock, and the delay of one pad stage, measured on the routed
# database with extracted parasitics (runs/trials/clock_balance.tcl). They must be measured
# again whenever the tree changes.
set clock_register_depth_ps {clk 186.7 ring_clk 111.2}
set clock_pad_stage_ps 18.3

# Repair after the tree. Hold repair alone may use the delay cells, which the grade's *xp*
# rule bars elsewhere.
set setup_margin 10
set hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing, stopped at global route when either slack is below the floor (ps)
set route_iterations 30
set route_slack_floor 50
set route_end_iteration 64

# No clock layer repair after the detailed route. Routed again on their own, the top's
# off-layer clock nets left the route unclean and more leaf wire off its layers.
set clock_layer_repair_rounds 0

# ECO on the routed database with extracted parasitics. The top's round routes the whole level
# again from its guides, because the detailed router breaks the kept wires of unchanged nets
# ("checkConnectivity break").
set eco_rounds 1
set eco_route_all 1

# Routing every wire again moves a path by up to about 20 ps, so the round's repair aims
# further over. Setup aims 40 ps over, because the arbitration loop loses about 25 ps from the
# round's global route to its detailed route.
set eco_setup_margin 40
set eco_hold_margin 15
# The round repairs slew once more on its own global route, under the limit by this margin, as
# in the partition. At 20% a BUFx2 repeater net that the detailed route takes well past its
# pins' span can still break the limit.
set eco_route_slew_margin 30

# Finish. Neither the register files nor the partition's banks have a layout in the kit.
set gds_allow_empty {fake.*}
set block_gds [list $partition_views/output_port.gds]
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
