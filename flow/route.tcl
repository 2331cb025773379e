# Routing stage of one level

foreach part {session checks report clock route} {
  source flow/lib/$part.tcl
}
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM)
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

read_platform_corners {SS FF}
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_constraints [dict get $constraints func] func SS
set_propagated_clock [all_clocks]

source $platform::kit/setRC.tcl

# Global route in three passes. The router has one layer range for signal nets and one for
# clock nets that drive no register, so a leaf clock net would take the signal range. Trunks
# and leaves go first, each with both ranges set to about their own layers (a net into a
# macro clock pin counts as driving no register), and the signal nets last. A pass keeps the
# guides of the passes before it but does not see their wires, which take well under 1% of
# the tracks. The clock passes therefore take the tracks without
# the derate, which would leave no M6 track beside a supply strap for a trunk buffer's pin.
set pass_nets [dict create trunk {} leaf {} signal {}]
foreach net [[ord::get_db_block] getNets] {
  switch [$net getSigType] {
    CLOCK {set pass [expr {[trunk_clock_net $net] ? "trunk" : "leaf"}]}
    POWER - GROUND {continue}
    default {set pass signal}
  }
  dict lappend pass_nets $pass [$net getName]
}
set pass_layers [dict create trunk $clock_trunk_layers leaf $grade::clock_leaf_layers signal $routing_layers]

# The router checks every clock pin against the clock range, whichever pass routes its net,
# and a partition's clock pin lies just below the trunk layers. In the leaf pass the clock
# range therefore reaches up to that layer.
set trunk_level [[[ord::get_db_tech] findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]
set below_trunks [[[ord::get_db_tech] findRoutingLayer [expr {$trunk_level - 1}]] getName]
set pass_clock_layers [dict create trunk [join $clock_trunk_layers -] \
                         leaf [lindex $grade::clock_leaf_layers 0]-$below_trunks signal [join $clock_trunk_layers -]]
# A trunk buffer whose pin lies where an M6 and an M7 supply pair cross can reach neither layer
# in its gcell, so the clock passes may end with such an overflow. It is counted in the
# figures and left to the detailed router, which reaches the pin from a neighbouring track.
set pass_options [dict create trunk -allow_congestion leaf -allow_congestion signal {}]
set signal_adjustment [expr {[info exists route_layer_adjustment] ? $route_layer_adjustment : $layer_adjustment}]
set figures {overflow 0}
foreach pass {trunk leaf signal} {
  set layers [join [dict get $pass_layers $pass] -]
  set_routing_layers -signal $layers -clock [dict get $pass_clock_layers $pass]
  set_global_routing_layer_adjustment [join $routing_layers -] [expr {$pass eq "signal" ? $signal_adjustment : 0}]
  # A plain string, as for the tree builder. A name it cannot find only warns, so every net of
  # the pass with two pins or more must have guides afterwards.
  set_nets_to_route [join [dict get $pass_nets $pass] " "]
  utl::teeStringBegin
  global_route -congestion_iterations $route_iterations -verbose {*}[dict get $pass_options $pass] \
    -congestion_report_file $results/reports/5_route.congestion_$pass.rpt
  set pass_figures [overflow_figures [utl::teeStringEnd]]
  dict set figures overflow_$pass [dict get $pass_figures overflow]
  dict incr figures overflow [dict get $pass_figures overflow]
  set missed {}
  foreach name [dict get $pass_nets $pass] {
    set net [[ord::get_db_block] findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
      lappend missed $name
    }
  }
  fail_on "$pass nets without guides" $missed
}
set figures [dict merge $pass_figures $figures]
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]

estimate_parasitics -global_routing
puts "global route, before repair: [corner_timing_figures]"

# Repair on global-route parasitics, the enable free as at the tree stage. The changed nets
# are routed again with the signal range.
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
# Extracted wires come out slower than the global-route estimate, which left 1,306 pins over
# the 100 ps limit at SS in run P15, so the repair here aims 15% under the limit
repair_design -slew_margin 15
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer"
unset_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
repair_timing -hold -hold_margin $hold_margin
set_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
detailed_placement
check_placement -verbose
utl::teeStringBegin
global_route -end_incremental -congestion_iterations $route_iterations -verbose \
  -congestion_report_file $results/reports/5_route.congestion_repair.rpt
set repair_figures [overflow_figures [utl::teeStringEnd]]
dict set figures overflow_repair [dict get $repair_figures overflow]
dict incr figures overflow [dict get $repair_figures overflow]
global_connect
set_case_analysis 0 [get_ports scan_en]

estimate_parasitics -global_routing
file mkdir $results/reports
report_stage_timing 5_global_route
set figures [dict merge $figures [utilization_figures] [corner_timing_figures] [clock_latency_figures] \
               [clock_slew_figures] [clock_guide_figures]]
puts "global route: $figures"
write_figures 5_global_route $figures
if {[dict get $figures setup_wns_ps] < -$route_slack_floor || [dict get $figures hold_wns_ps] < -$route_slack_floor} {
  error "timing after global route is far off: $figures"
}

# The kit's LEF has no antenna rules, so the check can only come out clean
check_antennas -report_file $results/reports/5_route.antenna.rpt

# The router takes its layers from set_routing_layers, its own options for them are gone
detailed_route -output_drc $results/reports/5_route.drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
set markers [marker_count $results/reports/5_route.drc.rpt]

dict set figures router_violations $markers
puts "route: $figures"
write_figures 5_route $figures
write_db $results/5_route.odb
if {$markers > 0} {
  error "detailed route left $markers violations"
}
