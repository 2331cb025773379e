# ECO stage of one level: repair on extracted parasitics, then route again

foreach part {session checks report clock route} {
  source flow/lib/$part.tcl
}
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM)
source flow/$level/setup.tcl
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}
set_thread_count $::env(THREADS)

# Defaults, for a level whose setup names none
set eco_defaults [dict create eco_rounds 1 eco_slew_margin 10 eco_setup_margin $setup_margin \
                    eco_hold_margin $hold_margin eco_hold_cell HB1xp67_ASAP7_75t_R eco_hold_setup_room 50 \
                    eco_route_all 0 eco_route_slew_margin 0 eco_swap_slew_margin 10 eco_swap_hold_room 5]
dict for {name value} $eco_defaults {
  if {![info exists $name]} {
    set $name $value
  }
}
if {![info exists route_layer_adjustment]} {
  set route_layer_adjustment $layer_adjustment
}

read_platform_corners {SS FF}
read_db $results/5_route.odb
set ::clock_tree_built 1
read_constraints [dict get $constraints func] func SS
set_propagated_clock [all_clocks]
set_dont_use $grade::dont_use
source $platform::kit/setRC.tcl
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
file mkdir $results/reports

# Clock nets and the tree's own buffers stay as routed. The incremental global route has only
# the signal range for a leaf clock net, which would lift it off M2 to M4. Registers and clock
# gates stay free, because a dont_touch load pin stops buffer insertion on its data net.
set clock_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set tree_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set signal_pins 0
  set clock_pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr signal_pins
    if {[$net getSigType] eq "CLOCK"} {
      incr clock_pins
    }
  }
  if {$signal_pins > 0 && $clock_pins == $signal_pins} {
    lappend tree_cells $inst
  }
}
foreach object [concat $clock_nets $tree_cells] {
  $object setDoNotTouch 1
}
set clock_net_names {}
foreach net $clock_nets {
  dict set clock_net_names [$net getName] 1
}

# Extraction with the kit's rules, read at both corners
define_process_corner -ext_model_index 0 X
proc extract_corners {} {
  global results
  extract_parasitics -ext_model_file $platform::kit/rcx_patterns.rules
  write_spef $results/5_eco.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $results/5_eco.spef
  }
  reread_constraints
}

# Slew, setup and hold misses, with the SDC's case analysis in place
proc eco_figures {} {
  set figures [corner_timing_figures]
  dict set figures slew_misses [sta::max_slew_violation_count]
  dict set figures capacitance_misses [sta::max_capacitance_violation_count]
  dict set figures setup_misses [sta::endpoint_violation_count max]
  dict set figures hold_misses [sta::endpoint_violation_count min]
  dict set figures misses [expr {[dict get $figures slew_misses] + [dict get $figures capacitance_misses] +
                                 [dict get $figures setup_misses] + [dict get $figures hold_misses]}]
  return $figures
}

# Cells by name with master and place, and the pins of every net, to find what repair changed
proc cell_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }
  return $cells
}

proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $name
    }
  }
  return $changed
}

# Nets that are new, whose pins differ, or that reach a new, resized or moved cell
proc changed_nets {before_nets before_cells} {
  set block [ord::get_db_block]
  set changed {}
  dict for {name pins} [net_snapshot] {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set moved [expr {![dict exists $before_cells $name] ||
                     [lrange [dict get $before_cells $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]}]
    if {!$moved} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [dict keys $changed]
}

# A resized register or clock gate would move a pin of a routed clock net, so it takes its old
# master back
proc restore_clocked_masters {before_cells} {
  set restored {}
  foreach name [changed_cells $before_cells] {
    set inst [[ord::get_db_block] findInst $name]
    if {![dict exists $before_cells $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before_cells $name] 0]]
        lappend restored $name
        break
      }
    }
  }
  if {[llength $restored] > 0} {
    puts "eco: [llength $restored] clocked cells keep their master: [lrange $restored 0 9]"
  }
}

# Only new and resized cells are legalized, every other cell is locked meanwhile. Returns the
# names of the new and resized cells.
proc legalize_changed {before_cells} {
  set changed [changed_cells $before_cells]
  set changed_names [dict create {*}[concat {*}[lmap name $changed {list $name 1}]]]
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $changed_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return $changed
}

# The SLVT twin of a cell, where the kit has one with the same outline and the same pin
# shapes, so that it takes the cell's place and wires as they are
proc slvt_twin {master} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> base]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  foreach mterm [$master getMTerms] {
    set other [$twin findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return NULL
    }
    set shapes [lmap box [[lindex [$mterm getMPins] 0] getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    set other_shapes [lmap box [[lindex [$other getMPins] 0] getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    if {[lsort $shapes] ne [lsort $other_shapes]} {
      return NULL
    }
  }
  return $twin
}

# Pins over the data slew limit less a margin (percent) at either corner
proc slew_miss_pins {margin} {
  set limit [expr {$grade::max_transition_data * 1e-12 * (1.0 - $margin / 100.0)}]
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew ne "INF" && [sta::time_ui_sta $slew] > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# The global router keeps the report file's name as the string it was given, and the
# incremental route that ends with overflow writes to it later, into a freed string if the
# name was a temporary one (ODB-0269). Each name is therefore held in a variable for the
# whole session.
proc congestion_report {path} {
  global congestion_reports
  if {![info exists congestion_reports($path)]} {
    set congestion_reports($path) $path
  }
  return $congestion_reports($path)
}

proc destroy_wires {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# The clock range of the global router: a partition's clock pin lies just below the top's
# trunk layers, as in the route stage
set trunk_level [[[ord::get_db_tech] findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]
set below_trunks [[[ord::get_db_tech] findRoutingLayer [expr {$trunk_level - 1}]] getName]
set eco_clock_range [expr {[llength $block_lefs] > 0 ? "$below_trunks-[lindex $clock_trunk_layers end]" : [join $clock_trunk_layers -]}]

extract_corners
set figures [eco_figures]
puts "eco: routed database $figures"
set history [list [list 0 $figures]]

# Extraction drops the wires' patches (the short pieces that mend via enclosure and corner
# spacing), and a database written after it comes to sign-off with thousands of DRC faults.
# So a round routes every wire again and the database is written between its detailed route
# and the next extraction, and with no round the routed database is kept as it is. Keeping
# the unchanged nets' wires would keep them without their patches.
if {$eco_rounds > 0 && !$eco_route_all} {
  error "eco: a round must route every wire again (eco_route_all), since extraction drops the kept wires' patches"
}
proc write_routed_db {path} {
  global clock_nets tree_cells
  foreach object [concat $clock_nets $tree_cells] {
    $object setDoNotTouch 0
  }
  write_db $path
  foreach object [concat $clock_nets $tree_cells] {
    $object setDoNotTouch 1
  }
}

for {set round 1} {$round <= $eco_rounds && [dict get $figures misses] > 0} {incr round} {
  set before_cells [cell_snapshot]
  set before_nets [net_snapshot]

  # Repair with the enable free, as in the earlier stages. New nets have no parasitics until
  # the next extraction (EST-0027), so the slew target keeps a margin below the limit.
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin -sequence "unbuffer,sizeup,swap,buffer"
  # Hold repair leaves setup the round's margin, since the detailed route moves a path by up
  # to about 20 ps.
  unset_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin

  # Hold repair can give up on an endpoint (RSZ-0064), as it did on an input port's path into a
  # late register. Such a pin gets one delay cell of its own when setup leaves room for it.
  set patched 0
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input"] {
    set hold_slack [get_property $pin slack_min]
    if {$hold_slack eq "INF" || $hold_slack >= 0 || [get_property $pin slack_max] < $eco_hold_setup_room} {
      continue
    }
    incr patched
    insert_buffer -buffer_cell [lindex [get_lib_cells */$eco_hold_cell] 0] -load_pins $pin \
      -buffer_name eco_hold_${round}_$patched -net_name eco_hold_net_${round}_$patched
  }
  if {$patched > 0} {
    puts "eco: $patched hold misses left by repair, each given a $eco_hold_cell"
  }
  set_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]

  restore_clocked_masters $before_cells

  set changed [legalize_changed $before_cells]
  check_placement -verbose
  global_connect

  set nets [changed_nets $before_nets $before_cells]
  gate_clock_nets $nets $clock_net_names
  puts "eco: round $round, [llength $changed] cells new or resized, [llength $nets] nets changed"

  set_case_analysis 0 [get_ports scan_en]

  # The detailed router routes every net that has guides, and after an incremental global
  # route it routes every net again on top of the old wires. So the changed nets lose their
  # wires and are routed globally on their own, and every net that keeps its wire loses its
  # guides. At the top the router still routes every net again and breaks the kept wires, so
  # a level may set eco_route_all and be routed again whole from its guides. Routed on their
  # own, the changed nets see no other net's usage in the global router, which suits a few
  # hundred nets.
  set destroyed [destroy_wires $nets]
  # A level routed again whole is routed globally again whole. The global router passes over
  # every net that still has a wire, so each net loses its wire and guides first. Routed
  # alone, the changed nets see none of the other nets' usage and get staircase guides up to
  # M6, with slew misses on the new buffers' nets.
  # The clock nets are routed with them, so that the round's repair on global-route parasitics
  # sees the clock wires. Left out, they have no parasitics there, the top's clock arrivals
  # read 30 to 40% early, and hold repair adds delay cells that miss setup once routed. The
  # clock nets take back the guides of the route stage before the detailed route, so their
  # layers stay those of the route stage's clock passes.
  set route_names $nets
  if {$eco_route_all} {
    set route_names {}
    set saved_clock_guides [saved_guides [lmap net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      $net getName
    }]]
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1} {
        lappend route_names [$net getName]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr destroyed
        }
        $net clearGuides
      }
    }
    puts "eco: round $round, [llength $route_names] nets routed globally again"
    set_routing_layers -signal [join $routing_layers -] -clock $eco_clock_range
  }
  set_signal_adjustment $route_layer_adjustment
  set_nets_to_route [join $route_names " "]
  # The router counts only the listed nets here, and can still find gcells over at pins and
  # banks, where it stops unless congestion is allowed. The overflow goes into the figures and
  # the detailed router's markers are gated.
  utl::teeStringBegin
  global_route -allow_congestion -congestion_iterations $route_iterations -verbose \
    -congestion_report_file [congestion_report $results/reports/5_eco.congestion_$round.rpt]
  set route_figures [overflow_figures [utl::teeStringEnd]]
  dict set route_figures detoured_nets [llength [detoured_nets]]
  puts "eco: round $round, global route $route_figures"
  # Routed again whole, the level takes other detours than at the route stage, and the slews
  # on them would be seen only by the next extraction. So the round repairs slew once more on
  # its own global route, with the changed nets routed incrementally, before the wires are
  # routed in detail.
  if {$eco_route_all && $eco_route_slew_margin > 0} {
    estimate_parasitics -global_routing
    reread_constraints
    unset_case_analysis [get_ports scan_en]
    set slew_before [sta::max_slew_violation_count]
    set guide_cells [cell_snapshot]
    global_route -start_incremental -congestion_report_file [congestion_report $results/reports/5_eco.congestion_${round}_slew.rpt]
    repair_design -slew_margin $eco_route_slew_margin
    # Slew repair knows no timing. It can put repeaters on a path with little setup room, and it
    # resizes a weak driver first, which makes plain buffers of delay cells on long wires and
    # takes hold margin away. Setup and hold are therefore repaired again here, on the same
    # parasitics, as at the route stage.
    repair_timing -setup -setup_margin $eco_setup_margin -sequence "unbuffer,sizeup,swap,buffer"
    unset_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
    set_dont_use [get_lib_cells [lmap pattern $hold_cells {string cat */ $pattern}]]
    restore_clocked_masters $guide_cells
    set guide_changed [legalize_changed $guide_cells]
    check_placement -verbose
    global_connect
    utl::teeStringBegin
    global_route -end_incremental -allow_congestion -congestion_iterations $route_iterations -verbose \
      -congestion_report_file [congestion_report $results/reports/5_eco.congestion_${round}_slew.rpt]
    set slew_route_figures [overflow_figures [utl::teeStringEnd]]
    set missed {}
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getITermCount] + [$net getBTermCount] > 1 &&
          [llength [$net getGuides]] == 0} {
        lappend missed [$net getName]
      }
    }
    fail_on "nets without guides after the round's slew repair" $missed
    estimate_parasitics -global_routing
    reread_constraints
    unset_case_analysis [get_ports scan_en]
    puts "eco: round $round, slew repair on its global route: [llength $guide_changed] cells new or\
      resized, slew misses $slew_before to [sta::max_slew_violation_count], overflow\
      [dict get $slew_route_figures overflow]"
    dict set route_figures overflow [expr {[dict get $route_figures overflow] + [dict get $slew_route_figures overflow]}]
    set changed [concat $changed $guide_changed]
    set_case_analysis 0 [get_ports scan_en]
  }
  if {$eco_route_all} {
    puts "eco: round $round, [restore_guides $saved_clock_guides] guides of\
      [dict size $saved_clock_guides] clock nets given back"
    set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
    # Every net keeps its guides and loses its wire, and the router routes the whole level
    # again, because given kept wires at the top it breaks them ("checkConnectivity break").
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  } else {
    set kept 0
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getWire] ne "NULL"} {
        $net clearGuides
        incr kept
      }
    }
  }
  puts "eco: round $round, $destroyed wires destroyed, $kept nets keep their wires"
  detailed_route -output_drc $results/reports/5_eco.drc_$round.rpt \
    -droute_end_iter $route_end_iteration -verbose 1
  set markers [marker_count $results/reports/5_eco.drc_$round.rpt]
  # The nets that the last markers name are routed again on their own, as in the route stage
  for {set attempt 1} {$attempt <= 2 && $markers > 0} {incr attempt} {
    set names [marker_nets $results/reports/5_eco.drc_$round.rpt]
    puts "eco: $markers violations, nets [lrange $names 0 19] routed again"
    file copy -force $results/reports/5_eco.drc_$round.rpt $results/reports/5_eco.drc_${round}_$attempt.rpt
    set markers [reroute_nets $names $results/reports/5_eco.drc_$round.rpt 20]
  }
  # The clock nets are routed again from the route stage's guides, so they get the route
  # stage's repair of the wires off their layers as well, after the marker nets as there
  set clock_repair_rounds [expr {[info exists clock_layer_repair_rounds] ? $clock_layer_repair_rounds : 3}]
  set clock_guide_growth [expr {[info exists clock_guide_growth_um] ? $clock_guide_growth_um : 1.2}]
  set clock_repair_figures {}
  if {$markers == 0 && $clock_repair_rounds > 0} {
    set clock_repair_figures [repair_clock_layers $clock_trunk_layers $grade::clock_leaf_layers $clock_repair_rounds \
                                [ord::microns_to_dbu $clock_guide_growth] $results/reports/5_eco.drc_$round.rpt 20]
    puts "eco: round $round, clock layer repair $clock_repair_figures"
    set markers [dict get $clock_repair_figures clock_repair_violations]
  }
  if {$markers > 0} {
    write_db $results/5_eco.failed.odb
  }
  gate_router_violations $results/reports/5_eco.drc_$round.rpt
  write_routed_db $results/5_eco.odb

  set previous [dict get $figures misses]
  extract_corners
  set figures [dict merge [eco_figures] [dict create cells_changed [llength $changed] \
                 nets_changed [llength $nets] overflow [dict get $route_figures overflow] \
                 detoured_nets [dict get $route_figures detoured_nets] router_violations $markers] \
                 $clock_repair_figures]
  puts "eco: round $round $figures"
  lappend history [list $round $figures]
  if {[dict get $figures misses] >= $previous} {
    puts "eco: misses went from $previous to [dict get $figures misses], no further round"
    break
  }
}

# Slew misses left on the extracted wires: each driver takes the SLVT twin of its cell, which
# keeps its place, outline and pins and so every wire and all parasitics but its own pins'.
# The final stage's extraction, of the database read back, differs from this session's by a
# few ps, so the swaps aim eco_swap_slew_margin percent under the limit.
# A twin that brings a hold path through the cell within eco_swap_hold_room ps of a miss, with
# the scan enable free, takes its old cell back. This session's database has lost the wires'
# patches to extraction, so the swaps go to 5_eco.swaps and the final stage makes them on the
# database written before it.
set swapped {}
unset_case_analysis [get_ports scan_en]
for {set pass 1} {$pass <= 2} {incr pass} {
  set drivers {}
  foreach pin [slew_miss_pins $eco_swap_slew_margin] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      dict set drivers [$inst getName] [list $cell $inst]
    }
  }
  set count 0
  dict for {name objects} $drivers {
    lassign $objects cell inst
    if {[$inst isDoNotTouch]} {
      continue
    }
    set twin [slvt_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
      continue
    }
    lappend swapped [list $cell $inst [[$inst getMaster] getName]]
    replace_cell $cell [lindex [get_lib_cells */[$twin getName]] 0]
    incr count
  }
  if {$count == 0} {
    break
  }
}
set reverted 0
foreach entry $swapped {
  lassign $entry cell inst master
  set worst INF
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {$worst ne "INF" && $worst < $eco_swap_hold_room} {
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    incr reverted
  }
}
set_case_analysis 0 [get_ports scan_en]
if {[llength $swapped] > 0} {
  set figures [dict merge $figures [eco_figures]]
  puts "eco: [llength $swapped] slew drivers given their SLVT twin, $reverted of them back for hold: $figures"
  lappend history [list swap $figures]
}
set handle [open $results/5_eco.swaps w]
foreach entry $swapped {
  lassign $entry cell inst master
  if {[[$inst getMaster] getName] ne $master} {
    puts $handle [list [$inst getName] $master [[$inst getMaster] getName]]
  }
}
close $handle
dict set figures slvt_swaps [expr {[llength $swapped] - $reverted}]

foreach object [concat $clock_nets $tree_cells] {
  $object setDoNotTouch 0
}
report_stage_timing 5_eco
set handle [open $results/reports/5_eco.rounds w]
foreach entry $history {
  lassign $entry round round_figures
  puts $handle "round $round $round_figures"
}
close $handle
set figures [dict merge $figures [utilization_figures] [clock_latency_figures] [clock_slew_figures] \
               [dict create eco_rounds [llength [lsearch -all -regexp [lmap entry $history {lindex $entry 0}] {^[1-9]}]]]]
puts "eco: $figures"
write_figures 5_eco $figures
if {[llength $history] == 1} {
  file copy -force $results/5_route.odb $results/5_eco.odb
}
