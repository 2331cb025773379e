# Sessions and figures of the stages from the clock tree to the final database

source flow/lib/clock_nets.tcl

# SS and FF in one session, for setup and hold repair. The SDC is then read once, at the slow
# role. Its derates for hold (early data, late capture clock) are the same at both roles.
proc read_platform_corners {corners} {
  global platform_dir block_lefs block_libs
  namespace eval ::platform {}
  source $platform_dir/platform.tcl
  suppress_message STA 1212

  define_corners {*}$corners
  read_lef $platform::tech_lef
  foreach lef [concat $platform::cell_lefs $platform::macro_lefs $block_lefs] {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat [dict get $platform::libs $corner] $platform::macro_libs [dict get $block_libs $corner]] {
      read_liberty -corner $corner $lib
    }
  }
}

# Setup at SS and hold at FF, in ps
proc corner_timing_figures {} {
  set ss [sta::find_scene SS]
  set ff [sta::find_scene FF]
  return [dict create \
            setup_wns_ps [sta::format_time [sta::worst_slack_scene $ss max] 1] \
            setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1] \
            hold_wns_ps [sta::format_time [sta::worst_slack_scene $ff min] 1] \
            hold_ss_wns_ps [sta::format_time [sta::worst_slack_scene $ss min] 1] \
            hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 1]]
}

# The signal layers' derate for the global router, with the level's own figure for single
# layers where it names one (route_layer_overrides, a dict of layer and derate)
proc set_signal_adjustment {adjustment} {
  global routing_layers route_layer_overrides
  set_global_routing_layer_adjustment [join $routing_layers -] $adjustment
  if {[info exists route_layer_overrides] && $adjustment > 0} {
    dict for {layer value} $route_layer_overrides {
      set_global_routing_layer_adjustment $layer $value
    }
  }
}

# Routing figures of the global router's report and the detailed router's markers
proc overflow_figures {output} {
  set figures {}
  foreach line [split $output \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+(\S+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> usage overflow]} {
      dict set figures route_usage_pct $usage
      dict set figures overflow $overflow
    }
    if {[regexp {Total wirelength: (\d+) um} $line -> length]} {
      dict set figures global_wire_length_um $length
    }
  }
  if {![dict exists $figures overflow]} {
    error "global route printed no congestion table"
  }
  return $figures
}

proc marker_count {report} {
  set handle [open $report]
  set count 0
  foreach line [split [read $handle] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

# Trunk or leaf, as the trunk-layer check takes it (clock_net_kinds). The kinds are traced
# once a session with its clocks defined, and a clock net outside the traced network, which
# has no register clock pin to route to, is routed as a trunk.
proc trunk_clock_net {net} {
  if {![info exists ::clock_kinds]} {
    set ::clock_kinds [clock_net_kinds]
  }
  set name [$net getName]
  return [expr {![dict exists $::clock_kinds $name] || [lindex [dict get $::clock_kinds $name] 0] eq "trunk"}]
}

# Clock route guides by layer, trunk and leaf apart (um of guide length)
proc clock_guide_figures {} {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set kind [expr {[trunk_clock_net $net] ? "trunk" : "leaf"}]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set key clock_${kind}_[[$guide getLayer] getName]_um
      set length [ord::dbu_to_microns [expr {max([$box dx], [$box dy])}]]
      dict set lengths $key [expr {[dict exists $lengths $key] ? [dict get $lengths $key] + $length : $length}]
    }
  }
  return [dict map {key value} $lengths {format %.0f $value}]
}

# Cells without signal pins (taps, fill, decaps), which the netlist leaves out
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal && ![$master isBlock]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Stage gates. Each stops the stage with an error that names what failed.

# No overflow left in the given passes of the global router
proc gate_overflow {figures passes} {
  set faults {}
  foreach pass $passes {
    if {![dict exists $figures overflow_$pass]} {
      lappend faults "$pass: no overflow figure"
    } elseif {[dict get $figures overflow_$pass] > 0} {
      lappend faults "$pass: [dict get $figures overflow_$pass] overflow"
    }
  }
  fail_on "global route overflow" $faults
}

# Setup and hold after global route no further below zero than the floor (ps)
proc gate_slack_floor {figures floor} {
  set faults {}
  foreach key {setup_wns_ps hold_wns_ps} {
    if {![dict exists $figures $key] || ![string is double -strict [dict get $figures $key]]} {
      lappend faults "$key: no figure"
    } elseif {[dict get $figures $key] < -$floor} {
      lappend faults "$key: [dict get $figures $key] below -$floor"
    }
  }
  fail_on "timing after global route is far off" $faults
}

# No marker in the detailed router's report
proc gate_router_violations {report} {
  if {![file exists $report]} {
    error "detailed route wrote no report $report"
  }
  set markers [marker_count $report]
  if {$markers > 0} {
    error "detailed route left $markers violations ($report)"
  }
  return $markers
}

# No routed clock net among the nets that repair changed
proc gate_clock_nets {changed clock_names} {
  set touched {}
  foreach name $changed {
    if {[dict exists $clock_names $name]} {
      lappend touched $name
    }
  }
  fail_on "clock nets changed by repair" $touched
}

# Signal nets named by the markers of a detailed router report
proc marker_nets {report} {
  set block [ord::get_db_block]
  set names {}
  set handle [open $report]
  foreach line [split [read $handle] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names $name 1
      }
    }
  }
  close $handle
  return [dict keys $names]
}

# Guides of the named nets, by net name, and their return. A net's guides are saved whole
# (layer, via layer, box and flags) and given back as they were.
proc saved_guides {names} {
  set block [ord::get_db_block]
  set saved {}
  foreach name $names {
    set guides {}
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
                        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set saved $name $guides
  }
  return $saved
}

proc restore_guides {saved} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set count 0
  dict for {name guides} $saved {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is gone"
    }
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via xl yl xh yh congested term jumper
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      set created [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer \
                     [odb::Rect x $xl $yl $xh $yh] $congested]
      $created setIsConnectedToTerm $term
      $created setIsJumper $jumper
      incr count
    }
  }
  return $count
}

# Clock guides on the layers of their kind: trunks on the trunk layers and leaves on the leaf
# layers. The global router takes one range for the clock nets that drive no register and one
# for the rest, so at the top, where the range reaches down to the partitions' M5 clock pins,
# it runs trunks on M5 and sends some leaves of the register files up to M6. A guide that runs
# along more than one gcell on a layer outside its kind's range moves to the nearest layer of
# the range with the same direction, and every gcell where it meets another guide of its net,
# and its two ends, get the guides of the layers between, so that its connections stay. Guides
# of a single gcell (pin access and via stacks) stay where they are. Returns the guides moved
# and their length by kind (um).
proc legalize_clock_guides {trunk_layers leaf_layers} {
  # Each kind's range is given by its lowest and highest layer
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set step [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
  set ranges {}
  foreach kind {trunk leaf} ends [list $trunk_layers $leaf_layers] {
    set low [[$tech findLayer [lindex $ends 0]] getRoutingLevel]
    set high [[$tech findLayer [lindex $ends end]] getRoutingLevel]
    set levels {}
    for {set level $low} {$level <= $high} {incr level} {
      lappend levels $level
    }
    dict set ranges $kind $levels
  }
  set figures [dict create trunk_moved 0 trunk_moved_um 0.0 leaf_moved 0 leaf_moved_um 0.0]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set kind [expr {[trunk_clock_net $net] ? "trunk" : "leaf"}]
    set allowed [dict get $ranges $kind]
    set guides [dict get [saved_guides [list [$net getName]]] [$net getName]]
    set kept {}
    set runs {}
    foreach guide $guides {
      lassign $guide layer via xl yl xh yh
      set level [[$tech findLayer $layer] getRoutingLevel]
      if {$level in $allowed || max($xh - $xl, $yh - $yl) <= $step} {
        lappend kept $guide
      } else {
        lappend runs $guide
      }
    }
    if {[llength $runs] == 0} {
      continue
    }
    set added {}
    foreach run $runs {
      lassign $run layer via xl yl xh yh congested term jumper
      set from [$tech findLayer $layer]
      set level [$from getRoutingLevel]
      set target ""
      foreach candidate [lsort -command [list level_distance $level] $allowed] {
        if {[[$tech findRoutingLayer $candidate] getDirection] eq [$from getDirection]} {
          set target $candidate
          break
        }
      }
      if {$target eq ""} {
        error "no $kind layer with the direction of $layer for [$net getName]"
      }
      set target_name [[$tech findRoutingLayer $target] getName]
      lappend added [list $target_name $target_name $xl $yl $xh $yh $congested $term $jumper]
      # Gcells where the run meets another guide of the net, and its ends
      set meets [list [list $xl $yl [expr {min($xh, $xl + $step)}] [expr {min($yh, $yl + $step)}]] \
                   [list [expr {max($xl, $xh - $step)}] [expr {max($yl, $yh - $step)}] $xh $yh]]
      foreach other [concat $kept $runs] {
        lassign $other - - oxl oyl oxh oyh
        if {$other ne $run && $oxl < $xh && $oxh > $xl && $oyl < $yh && $oyh > $yl} {
          # One gcell of the overlap: a guide along the run on a layer of its direction
          # overlaps it over many
          set mxl [expr {max($xl, $oxl)}]
          set myl [expr {max($yl, $oyl)}]
          lappend meets [list $mxl $myl [expr {min($xh, $oxh, $mxl + $step)}] [expr {min($yh, $oyh, $myl + $step)}]]
        }
      }
      set low [expr {min($level, $target)}]
      set high [expr {max($level, $target)}]
      foreach meet [lsort -unique $meets] {
        for {set stack $low} {$stack <= $high} {incr stack} {
          set name [[$tech findRoutingLayer $stack] getName]
          set above [[$tech findRoutingLayer [expr {min($stack + 1, $high)}]] getName]
          lappend added [list $name $above {*}$meet 0 0 0]
        }
      }
      dict incr figures ${kind}_moved
      dict set figures ${kind}_moved_um [expr {[dict get $figures ${kind}_moved_um] + \
                                               [ord::dbu_to_microns [expr {max($xh - $xl, $yh - $yl)}]]}]
    }
    restore_guides [dict create [$net getName] [concat $kept $added]]
  }
  dict set figures trunk_moved_um [format %.1f [dict get $figures trunk_moved_um]]
  dict set figures leaf_moved_um [format %.1f [dict get $figures leaf_moved_um]]
  return $figures
}

proc level_distance {level a b} {
  return [expr {abs($a - $level) - abs($b - $level)}]
}

# Route the named nets again in detail and keep every other wire. The router routes each net
# that has guides, so the nets that keep their wires lose their guides first.
proc reroute_nets {names report end_iteration} {
  set block [ord::get_db_block]
  set unguided {}
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[llength [$net getGuides]] == 0} {
      lappend unguided $name
    }
  }
  # A net whose guides an earlier try took gets new ones from the global router, which routes
  # the listed nets on their own
  if {[llength $unguided] > 0} {
    set_nets_to_route [join $unguided " "]
    global_route -allow_congestion
    set missed {}
    foreach name $unguided {
      if {[llength [[$block findNet $name] getGuides]] == 0} {
        lappend missed $name
      }
    }
    fail_on "nets without guides before routing them again" $missed
  }
  # The clock nets get their guides back afterwards, since the ECO round routes them again
  # from the route stage's guides
  set clock_guides [saved_guides [lmap net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    $net getName
  }]]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      $net clearGuides
    }
  }
  detailed_route -output_drc $report -droute_end_iter $end_iteration -verbose 1
  restore_guides $clock_guides
  return [marker_count $report]
}

# Signal nets whose guides run much longer than the box around their pins (um of guide against
# half-perimeter: more than twice it and 40 um over)
proc detoured_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getGuides]] == 0} {
      continue
    }
    set xs {}
    set ys {}
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach bterm [$net getBTerms] {
      lappend boxes {*}[lmap bpin [$bterm getBPins] {$bpin getBBox}]
    }
    foreach box $boxes {
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set box [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                         [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set length 0.0
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] < 2} {
        continue
      }
      set length [expr {$length + [ord::dbu_to_microns [expr {max([[$guide getBox] dx], [[$guide getBox] dy])}]]}]
    }
    if {$length > 2 * $box + 40} {
      lappend names [$net getName]
    }
  }
  return $names
}

# Obstructions over the supply straps of the given layers, each grown by a track pitch across
# its direction so that it also covers the gap of a pair. The clock passes of the global router
# take the tracks without the derate, and in a gcell row that an M6 supply pair fills they found
# a track in the pair's gap that the detailed router cannot use: a trunk guided there dropped
# to the M4 track below. Returns the obstructions, which the caller takes away again before
# the detailed route.
proc strap_obstructions {layers} {
  set block [ord::get_db_block]
  set made {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} {
          continue
        }
        set layer [$box getTechLayer]
        set pitch [$layer getPitch]
        if {[$layer getDirection] eq "HORIZONTAL"} {
          set edges [list [$box xMin] [expr {[$box yMin] - $pitch}] [$box xMax] [expr {[$box yMax] + $pitch}]]
        } else {
          set edges [list [expr {[$box xMin] - $pitch}] [$box yMin] [expr {[$box xMax] + $pitch}] [$box yMax]]
        }
        lappend made [odb::dbObstruction_create $block $layer {*}$edges]
      }
    }
  }
  return $made
}

proc remove_obstructions {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# Guides of the named nets on the given layers grown by growth dbu on every side, within the
# die, so that the detailed router may take the next free track beside a strap that fills a
# guide's gcells. Returns the number of guides grown.
proc grow_guides {names layers growth} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count 0
  dict for {name guides} [saved_guides $names] {
    set grown {}
    foreach guide $guides {
      lassign $guide layer via xl yl xh yh congested term jumper
      if {$layer in $layers} {
        set xl [expr {max([$die xMin], $xl - $growth)}]
        set yl [expr {max([$die yMin], $yl - $growth)}]
        set xh [expr {min([$die xMax], $xh + $growth)}]
        set yh [expr {min([$die yMax], $yh + $growth)}]
        incr count
      }
      lappend grown [list $layer $via $xl $yl $xh $yh $congested $term $jumper]
    }
    restore_guides [dict create $name $grown]
  }
  return $count
}

# Layer names of a range given by its ends
proc layer_span {ends} {
  set tech [ord::get_db_tech]
  set names {}
  for {set level [[$tech findLayer [lindex $ends 0]] getRoutingLevel]} \
    {$level <= [[$tech findLayer [lindex $ends end]] getRoutingLevel]} {incr level} {
    lappend names [[$tech findRoutingLayer $level] getName]
  }
  return $names
}

# Clock nets whose wire runs off their kind's layers, {net {kind off_um {segment ...}}}, with
# the trunk-layer check's rule: a segment of access_limit um or less is a pin access and
# does not count
proc off_layer_clock_nets {trunk_layers leaf_layers access_limit} {
  set allowed [dict create trunk [layer_span $trunk_layers] leaf [layer_span $leaf_layers]]
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set kind [expr {[trunk_clock_net $net] ? "trunk" : "leaf"}]
    set off 0.0
    set strays {}
    foreach segment [wire_segments $net] {
      lassign $segment layer length
      if {$layer ni [dict get $allowed $kind] && $length > $access_limit} {
        set off [expr {$off + $length}]
        lappend strays $segment
      }
    }
    if {$off > 0} {
      dict set found [$net getName] [list $kind $off $strays]
    }
  }
  return $found
}

# Off-layer figures by kind under the given suffix
proc off_layer_figures {found suffix} {
  set figures {}
  foreach kind {trunk leaf} {
    set count 0
    set length 0.0
    dict for {name entry} $found {
      if {[lindex $entry 0] eq $kind} {
        incr count
        set length [expr {$length + [lindex $entry 1]}]
      }
    }
    dict set figures clock_${kind}_off_nets_$suffix $count
    dict set figures clock_${kind}_off_um_$suffix [format %.1f $length]
  }
  return $figures
}

# Copies of the named nets' wires, {name copy}, and their return. A copy is a wire of the
# block on no net, so neither the router nor extraction sees it. Taking a copy back attaches it
# to its net in place of the net's wire, and a copy not taken back goes with a scratch net.
proc saved_wires {names} {
  set block [ord::get_db_block]
  set saved {}
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    set copy NULL
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
    }
    dict set saved $name $copy
  }
  return $saved
}

proc restore_wires {saved} {
  set block [ord::get_db_block]
  dict for {name copy} $saved {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$copy ne "NULL"} {
      $copy attach $net
    }
  }
}

proc discard_wires {saved} {
  set block [ord::get_db_block]
  dict for {name copy} $saved {
    if {$copy ne "NULL"} {
      set scratch [odb::dbNet_create $block clock_repair_scratch]
      $copy attach $scratch
      odb::dbNet_destroy $scratch
    }
  }
}

# Clock nets off their layers after the detailed route are routed again on their own, with
# every other wire kept, behind obstructions over their stray segments and with their guides
# grown (see grow_guides). Stops when no net is off or the rounds are used.
# The detailed router reads the design once a session, so it does not see obstructions made
# after its first run, and a round gains only from routing the nets alone with grown guides.
# Reading the design again (pin_access) does not help, because on a routed database the
# router then stops on a scan flop's pin without access (DRT-1231).
# A round can also make things worse, so the stage keeps the best state, the one before
# round 1 included: fewest router markers, then least wire off its layers, then fewest nets
# off, and the later round of two equal ones. The rounds after it are undone in reverse
# order from copies of the wires and guides that each round replaced, and the report goes
# back to that state's markers. The state before round 1 is clean, so the repair never
# leaves a marker. The router's own copy of the design keeps the undone wires, so no
# detailed route may follow the repair in the same session.
proc repair_clock_layers {trunk_layers leaf_layers rounds growth report end_iteration} {
  set block [ord::get_db_block]
  set found [off_layer_clock_nets $trunk_layers $leaf_layers 1.0]
  set figures [off_layer_figures $found before]
  set obstructions {}
  set handle [open $report]
  set reports [list [read $handle]]
  close $handle
  set states [list [list 0 [marker_count $report] [off_layer_total $found] [dict size $found] $found]]
  report_strays $found
  set replaced {}
  for {set round 1} {$round <= $rounds && [dict size $found] > 0} {incr round} {
    set names [dict create trunk {} leaf {}]
    dict for {name entry} $found {
      dict lappend names [lindex $entry 0] $name
      foreach segment [lindex $entry 2] {
        lassign $segment layer - xl yl xh yh
        lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $xl $yl $xh $yh]
      }
    }
    lappend replaced [list [saved_wires [dict keys $found]] [saved_guides [dict keys $found]]]
    grow_guides [dict get $names trunk] [layer_span $trunk_layers] $growth
    grow_guides [dict get $names leaf] [layer_span $leaf_layers] $growth
    set markers [reroute_nets [dict keys $found] $report $end_iteration]
    set found [off_layer_clock_nets $trunk_layers $leaf_layers 1.0]
    set handle [open $report]
    lappend reports [read $handle]
    close $handle
    lappend states [list $round $markers [off_layer_total $found] [dict size $found] $found]
    puts "route: clock layer repair round $round, $markers violations, [off_layer_figures $found $round]"
    report_strays $found
  }
  remove_obstructions $obstructions

  # Best state, ranked by the last key first on a stable sort
  set ranked $states
  foreach {index order} {0 -decreasing 3 -increasing 2 -increasing 1 -increasing} {
    set ranked [lsort -real -index $index $order $ranked]
  }
  lassign [lindex $ranked 0] kept markers - - found

  for {set round [llength $replaced]} {$round > $kept} {incr round -1} {
    lassign [lindex $replaced [expr {$round - 1}]] wires guides
    restore_wires $wires
    restore_guides $guides
  }
  foreach entry [lrange $replaced 0 [expr {$kept - 1}]] {
    discard_wires [lindex $entry 0]
  }
  set handle [open $report w]
  puts -nonewline $handle [lindex $reports $kept]
  close $handle
  puts "route: clock layer repair keeps round $kept of [llength $replaced], $markers violations,\
    [off_layer_figures $found kept]"
  return [dict merge $figures [off_layer_figures $found after] \
            [dict create clock_repair_rounds [llength $replaced] clock_repair_kept_round $kept \
               clock_repair_violations $markers]]
}

# Wire off its layers in um, trunks and leaves together, to the figures' tenth of a um
proc off_layer_total {found} {
  set length 0.0
  dict for {name entry} $found {
    set length [expr {$length + [lindex $entry 1]}]
  }
  return [format %.1f $length]
}

# Stray segments of the nets off their layers, a line each (um)
proc report_strays {found} {
  dict for {name entry} $found {
    lassign $entry kind off strays
    foreach segment $strays {
      lassign $segment layer length xl yl xh yh
      puts [format "route:   %s %s %s %.2f um (%.3f %.3f) (%.3f %.3f)" $name $kind $layer $length \
              [ord::dbu_to_microns $xl] [ord::dbu_to_microns $yl] [ord::dbu_to_microns $xh] [ord::dbu_to_microns $yh]]
    }
  }
}
