# Routing of one level in two sessions, repair on global-route parasitics and then the route.
# The incremental route of the repair session gives a clock net moved by legalization the
# signal range, so the route session routes the clock nets again. A global route in the repair
# session after the netlist has changed crashes the router (GlobalRouter::findNets), so the
# clock route needs a session of its own.

foreach part {session checks report clock route} {
  source flow/lib/$part.tcl
}
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM)
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

set step $::env(ROUTE_STEP)

read_platform_corners {SS FF}
read_db $results/[dict get {repair 4_cts.odb route 5_1_repair.odb} $step]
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

# Nets of each pass, taken afresh because repair adds nets
proc pass_nets {} {
  set nets [dict create trunk {} leaf {} signal {}]
  foreach net [[ord::get_db_block] getNets] {
    switch [$net getSigType] {
      CLOCK {set pass [expr {[trunk_clock_net $net] ? "trunk" : "leaf"}]}
      POWER - GROUND {continue}
      default {set pass signal}
    }
    dict lappend nets $pass [$net getName]
  }
  return $nets
}

# The passes, with the overflow of each under its own key (name_PASS)
proc route_passes {name {passes {trunk leaf signal}}} {
  global pass_layers pass_clock_layers pass_options routing_layers signal_adjustment route_iterations results
  set nets [pass_nets]
  set figures {}
  foreach pass $passes {
    set layers [join [dict get $pass_layers $pass] -]
    set_routing_layers -signal $layers -clock [dict get $pass_clock_layers $pass]
    set_signal_adjustment [expr {$pass eq "signal" ? $signal_adjustment : 0}]
    # A plain string, as for the tree builder. A name it cannot find only warns, so every net of
    # the pass with two pins or more must have guides afterwards.
    set_nets_to_route [join [dict get $nets $pass] " "]
    set obstructions [expr {$pass eq "trunk" ? [strap_obstructions [layer_span $::clock_trunk_layers]] : {}}]
    utl::teeStringBegin
    global_route -congestion_iterations $route_iterations -verbose {*}[dict get $pass_options $pass] \
      -congestion_report_file $results/reports/5_route.congestion_${name}_$pass.rpt
    set pass_figures [overflow_figures [utl::teeStringEnd]]
    remove_obstructions $obstructions
    dict set figures ${name}_$pass [dict get $pass_figures overflow]
    set missed {}
    foreach net_name [dict get $nets $pass] {
      set net [[ord::get_db_block] findNet $net_name]
      if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
        lappend missed $net_name
      }
    }
    fail_on "$pass nets without guides" $missed
  }
  set_routing_layers -signal [join $routing_layers -] -clock [join $::clock_trunk_layers -]
  return [dict merge $pass_figures $figures]
}

# Repair on global-route parasitics, the enable free as at the tree stage. The changed nets
# are routed again with the signal range.
if {$step eq "repair"} {
  set figures [route_passes overflow]
  estimate_parasitics -global_routing
  reread_constraints
  puts "global route, before repair: [corner_timing_figures]"

  unset_case_analysis [get_ports scan_en]
  global_route -start_incremental
  # Slew is repaired to the limit here and against extracted wires in the ECO stage. A 25%
  # margin buffered about 660 nets, and the incremental route then detoured nets by up to 250 um
  # around the new buffers.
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
  global_connect
  set_case_analysis 0 [get_ports scan_en]

  estimate_parasitics -global_routing
  reread_constraints
  file mkdir $results/reports
  report_stage_timing 5_global_route
  set figures [dict merge $figures [utilization_figures] [corner_timing_figures] [clock_latency_figures] \
                 [clock_slew_figures]]
  puts "global route: $figures"
  write_figures 5_global_route $figures
  write_db $results/5_1_repair.odb
  # The clock passes may keep the overflow at trunk buffer pins described above, the signal
  # nets none
  gate_overflow $figures {signal repair}
  # The slack floor is checked here, where every net has global-route parasitics. The route
  # session's global router holds the clock nets only, so its signal nets have no wire
  # parasitics and its figures are far off.
  gate_slack_floor $figures $route_slack_floor
  exit
}

# Clock nets again, all in one pass, and the signal nets keep the guides of the repair stage.
# Each pass of a session routes again every net of the passes before it, so separate trunk
# and leaf passes here would leave the first pass's nets on the second's layers. In one
# pass the leaf nets, which drive registers, take the signal range and the trunks the clock
# range. A partition's clock pin lies just below the trunk layers, so at a level with
# partitions the clock range reaches down to it.
set clock_names {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_names [$net getName]
  }
}

# Nets routed as clock nets against the traced clock network, which the trunk-layer check
# judges. Both lists should be empty.
set clock_kinds [clock_net_kinds]
set untraced {}
foreach name $clock_names {
  if {![dict exists $clock_kinds $name]} {
    lappend untraced $name
  }
}
set unmarked {}
foreach name [dict keys $clock_kinds] {
  if {$name ni $clock_names} {
    lappend unmarked $name
  }
}
puts "route: [dict size $clock_kinds] traced clock nets, [llength $clock_names] marked CLOCK,\
  untraced: [lrange $untraced 0 19], not marked: [lrange $unmarked 0 19]"
set clock_range [expr {[llength $block_lefs] > 0 ? "$below_trunks-[lindex $clock_trunk_layers end]" : [join $clock_trunk_layers -]}]
set_routing_layers -signal [join $grade::clock_leaf_layers -] -clock $clock_range
set_global_routing_layer_adjustment [join $routing_layers -] 0
set_nets_to_route [join $clock_names " "]
set obstructions [strap_obstructions [layer_span $clock_trunk_layers]]
utl::teeStringBegin
global_route -congestion_iterations $route_iterations -verbose -allow_congestion \
  -congestion_report_file $results/reports/5_route.congestion_clock.rpt
set clock_figures [overflow_figures [utl::teeStringEnd]]
remove_obstructions $obstructions
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]

# Nets that the incremental route of the repair session sent far round a crowded corner are
# routed again here on their own. The router then counts no other net's usage, so they take
# the direct way whatever the crowding, which suits a few nets only.
# The router's list of nets grows with each call in a session, so this pass routes the clock
# nets again as well, with the signal range for the leaves. The pass is therefore left out when
# no net is detoured, and the clock nets keep the guides of the clock pass.
set detoured [detoured_nets]
if {[llength $detoured] > 0} {
  set_signal_adjustment $signal_adjustment
  set_nets_to_route [join $detoured " "]
  utl::teeStringBegin
  global_route -congestion_iterations $route_iterations -verbose \
    -congestion_report_file $results/reports/5_route.congestion_detoured.rpt
  set detour_figures [overflow_figures [utl::teeStringEnd]]
} else {
  set detour_figures [dict create overflow 0]
}
puts "route: [llength $detoured] detoured nets routed again, [llength [detoured_nets]] left"

# The clock guides go to the layers of their kind before the detailed route (see
# legalize_clock_guides)
set moved_figures [legalize_clock_guides $clock_trunk_layers $grade::clock_leaf_layers]
puts "route: clock guides moved to the layers of their kind: $moved_figures"

# Trunk guides grown by a track or so, for the same reason as in the clock layer repair
set clock_guide_growth [expr {[info exists clock_guide_growth_um] ? $clock_guide_growth_um : 1.2}]
set trunk_names [lmap name $clock_names {
  if {![trunk_clock_net [[ord::get_db_block] findNet $name]]} continue
  set name
}]
dict set moved_figures trunk_guides_grown [grow_guides $trunk_names [layer_span $clock_trunk_layers] \
                                             [ord::microns_to_dbu $clock_guide_growth]]

# The signal nets keep the repair stage's guides, but only the nets routed in this session
# have global-route parasitics, so this report's signal wires are empty and its setup figure
# optimistic: the repair stage's report holds the figures of the global route.
estimate_parasitics -global_routing
reread_constraints
report_stage_timing 5_route_global
set figures [dict merge [read_figures 5_global_route] [corner_timing_figures] \
               [dict create overflow_clock [dict get $clock_figures overflow] detoured_nets [llength $detoured] \
                  clock_nets_untraced [llength $untraced] clock_nets_unmarked [llength $unmarked] \
                  overflow_detoured [dict get $detour_figures overflow]] [clock_guide_figures] \
               $moved_figures]
puts "clock route: $figures"

# The kit's LEF has no antenna rules, so the check can only come out clean
check_antennas -report_file $results/reports/5_route.antenna.rpt

# The router takes its layers from set_routing_layers, its own options for them are gone
detailed_route -output_drc $results/reports/5_route.drc.rpt \
  -droute_end_iter $route_end_iteration -verbose 1
set markers [marker_count $results/reports/5_route.drc.rpt]
dict set figures router_violations_first $markers

# A few markers can outlast every pass. The nets they name are routed again on their own, with
# every other wire kept. Markers that outlast both tries sit in a crowded spot, where routing
# again the nets around them only makes more, since the nets routed again have guides that
# count no other net and the other nets cannot move. The stage stops on such markers.
for {set attempt 1} {$attempt <= 2 && $markers > 0} {incr attempt} {
  set names [marker_nets $results/reports/5_route.drc.rpt]
  puts "route: $markers violations, nets [lrange $names 0 19] routed again"
  file copy -force $results/reports/5_route.drc.rpt $results/reports/5_route.drc_$attempt.rpt
  set markers [reroute_nets $names $results/reports/5_route.drc.rpt 20]
}

# Clock nets off their kind's layers routed again on their own (repair_clock_layers). The
# repair comes after the marker nets' reroute, which routes clock nets among them without
# its obstructions. It starts from a clean route and keeps a clean state, so it hands no
# marker back.
set clock_repair_rounds [expr {[info exists clock_layer_repair_rounds] ? $clock_layer_repair_rounds : 3}]
if {$markers == 0 && $clock_repair_rounds > 0} {
  set repair_figures [repair_clock_layers $clock_trunk_layers $grade::clock_leaf_layers $clock_repair_rounds \
                        [ord::microns_to_dbu $clock_guide_growth] $results/reports/5_route.drc.rpt 20]
  set figures [dict merge $figures $repair_figures]
  set markers [dict get $repair_figures clock_repair_violations]
}
dict set figures router_violations $markers
puts "route: $figures"
write_figures 5_route $figures
write_db $results/5_route.odb
gate_router_violations $results/reports/5_route.drc.rpt
