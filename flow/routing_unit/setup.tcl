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
set regfile_strap_pitch 2.16
set m7_strap_pitch 10.8
set mesh_pitch 50.0

# Placement
set routing_layers [dict get $grade::signal_layers routing_unit]
set place_density 0.55
# The partition edges cut the gcells beside them, so at the inner corners, where the source
# buses turn into the arms, a 25% derate leaves a track or two there and the router overflows
set layer_adjustment 0.15

# Scan: chain 12p + i runs through our own flops into chain i of partition p, so its share
# of the 500 flops is what partition chain i leaves
set scan_limit 500
set partition_chain_length {}
set handle [open $partition_dir/3_place.scan]
gets $handle
while {[gets $handle line] >= 0} {
  dict incr partition_chain_length [lindex $line 0]
}
close $handle
set scan_chains {}
foreach partition {east west north south} p {0 1 2 3} {
  for {set i 0} {$i < 12} {incr i} {
    set chain [expr {12 * $p + $i}]
    set domain [expr {$i < 11 ? "clk" : "ring_clk"}]
    lappend scan_chains [list $chain $domain "port:scan_in\[$chain\]" "pin:u_port_$partition/scan_in\[$i\]" \
                           [expr {$scan_limit - [dict get $partition_chain_length $i]}]]
  }
}
set scan_centre [list [expr {$die_size / 2}] [expr {$die_size / 2}]]
set scan_sweep_from -90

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

# Inner and outer level buffers of each arm, in um from the centre square, and the fewest
# registers on a tap that still get a tree below it
set clock_arm_levels {15.0 122.0}
set clock_tree_min_sinks 8

# Latency from the trunk end to our registers, less that to a partition pin, for each clock,
# and the delay of one pad stage, all at SS. The clk depth is from the extracted T10 layout
# (159 ps to the mean register with two pads, 17 ps to a partition pin); placement
# parasitics had given 152.
set clock_register_depth_ps {clk 102.0 ring_clk 115.0}
set clock_pad_stage_ps 15.0

# Repair after the tree. Hold repair alone may use the delay cells, which the grade's *xp*
# rule bars elsewhere.
set setup_margin 10
set hold_margin 8
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Routing, stopped at global route when either slack is below the floor (ps). The grant to
# pop paths of the arbitration loop miss by about 51 ps there (run T11) and are left to the
# ECO, so the top's floor sits above that.
set route_iterations 30
set route_slack_floor 60
set route_end_iteration 64

# Finish. Neither the register files nor the partition's banks have a layout in the kit.
set gds_allow_empty {fake.*}
set block_gds [list $partition_views/output_port.gds]
set fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R
                DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}
