# Clock tree stage of one level

foreach part {session checks scan report clock route} {
  source flow/lib/$part.tcl
}
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM)
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

read_platform_corners {SS FF}
read_db $results/3_place.odb
read_constraints [dict get $constraints func] func SS
set_dont_use $grade::dont_use

source $platform::kit/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]

# Trunks of the level, then the tree builder on the tap nets and the gated nets below them
source flow/$level/clock.tcl
# The tree builder splits the net list at blanks and keeps any braces, so it gets a plain string
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $sink_cluster_size \
  -sink_clustering_max_diameter $sink_cluster_diameter -apply_ndr none
attach_clock_pins $clock_hangs
if {[llength [info procs finish_clock_tree]]} {
  finish_clock_tree
}

# Port budgets follow the built tree, so the SDC is read again, with the tree's parasitics
set ::clock_tree_built 1
estimate_parasitics -placement
reread_constraints
report_clock_latency
set tree_figures [dict merge [clock_latency_figures] [clock_slew_figures]]
puts "cts: tree as built $tree_figures"

# Scan chains again, leaf after leaf of the built tree, then parasitics for the new scan nets
restitch_by_clock_leaf $scan_chains $scan_centre $scan_sweep_from $scan_leaf_weight $results/4_cts.scan
estimate_parasitics -placement

# Repair with the enable free, so that its net is buffered and shift paths get hold repair
unset_case_analysis [get_ports scan_en]
repair_clock_nets
repair_design
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
unset_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
repair_timing -hold -hold_margin $hold_margin
detailed_placement

estimate_parasitics -placement
repair_design
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
detailed_placement
check_placement -verbose
global_connect
check_supply_pins {VDD VSS}

# Figures, with the SDC as written
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_stage_timing 4_cts
set figures [dict merge [utilization_figures] [corner_timing_figures] [clock_latency_figures] [clock_slew_figures]]
puts "cts: $figures"
write_figures 4_cts $figures
report_cts -out_file $results/reports/4_cts.cts.rpt
write_db $results/4_cts.odb
