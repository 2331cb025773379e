# Routing unit top level: outline, layers and the settings of each stage

set netlist $results/1_synth.v
set constraints [dict create func flow/routing_unit/func.sdc shift flow/routing_unit/shift.sdc]
set partition_dir build/output_port
set block_lefs [list $partition_dir/views/output_port.lef]
set block_libs {}
foreach corner {SS TT FF} {
  dict set block_libs $corner [list $partition_dir/views/output_port_$corner.lib]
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
set layer_adjustment 0.25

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
