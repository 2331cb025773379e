# Trial script of runs P51 to P58 and T46 (runs/output_port_closure.rst, "Clock nets routed
# again on their own after the ECO stage"; runs/routing_unit_closure.rst, the same title). It is
# not part of the flow and no make target calls it.
#
# It reads a routed database (IN), finds the clock nets whose wire runs off their kind's layers
# (trunks M5/M6 in the partition and M6/M7 at the top, leaves M2 to M4; segments of 1 um or
# less do not count, as in the own check), destroys their wires, keeps every other wire, and
# routes them again in detail. Options, by environment variable:
#   KINDS         trunk, leaf or both (default both)
#   BLOCK_STRAYS  obstructions over the destroyed wire's off-layer segments for this route
#   OBS_IN        further obstructions from an earlier round's OBS_OUT (layer and box a line)
#   OBS_OUT       writes every obstruction of this round
#   WIDEN         dbu by which the nets' guides on their own layers grow on every side
#   RANGE         the router's layer range (set_routing_layers) for this route
#   VIA_ACCESS    detailed_route -via_access_layer
# Run from the repository with LEVEL, RESULTS, PLATFORM, THREADS, IN and OUT set, as
#   openroad -no_init -exit runs/trials/clock_reroute.tcl
# Its own off-layer figure classes nets by their loads' masters (trunk_clock_net), so at the
# top it differs from the own check's; the figures in the records are the own check's.

foreach part {session checks report clock route} {
  source flow/lib/$part.tcl
}
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM)
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)
set in $::env(IN)
set out $::env(OUT)
set access_limit 1.0

read_platform SS
read_db $in

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc levels_of {ends} {
  set low [[$::tech findLayer [lindex $ends 0]] getRoutingLevel]
  set high [[$::tech findLayer [lindex $ends end]] getRoutingLevel]
  set levels {}
  for {set l $low} {$l <= $high} {incr l} {lappend levels $l}
  return $levels
}
set ranges [dict create trunk [levels_of $clock_trunk_layers] leaf [levels_of $grade::clock_leaf_layers]]

# Off-layer length of a net's wire (segments longer than the access limit)
proc off_length {net allowed} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {return 0.0}
  set off 0.0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    set previous [$path cget -point]
    while {[$paths getNextShape $shape]} {
      set point [$shape cget -point]
      if {[[$shape cget -shape] isSegment]} {
        set length [expr {double(abs([$point getX] - [$previous getX]) + abs([$point getY] - [$previous getY])) / $::dbu}]
        if {[[$shape cget -layer] getRoutingLevel] ni $allowed && $length > $::access_limit} {
          set off [expr {$off + $length}]
        }
      }
      set previous $point
    }
  }
  return $off
}

proc off_nets {} {
  set found {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set kind [expr {[trunk_clock_net $net] ? "trunk" : "leaf"}]
    set off [off_length $net [dict get $::ranges $kind]]
    if {$off > 0} {
      dict set found [$net getName] [list $kind $off]
    }
  }
  return $found
}
proc summary {found} {
  set s {}
  foreach kind {trunk leaf} {
    set n 0; set um 0.0
    dict for {name entry} $found {
      lassign $entry k off
      if {$k eq $kind} {incr n; set um [expr {$um + $off}]}
    }
    lappend s "$kind $n nets [format %.1f $um] um"
  }
  return [join $s ", "]
}

set kinds [expr {[info exists ::env(KINDS)] ? $::env(KINDS) : "trunk leaf"}]
set before {}
dict for {name entry} [off_nets] {
  if {[lindex $entry 0] in $kinds} {dict set before $name $entry}
}
puts "clock-reroute: before: [summary $before]"
dict for {name entry} $before {puts "  $name $entry guides [llength [[$block findNet $name] getGuides]]"}

# Obstructions over the off-layer segments of the nets to be routed again
set obstructions {}
if {[info exists ::env(BLOCK_STRAYS)]} {
  foreach name [dict keys $before] {
    set net [$block findNet $name]
    set kind [lindex [dict get $before $name] 0]
    set allowed [dict get $ranges $kind]
    set paths [odb::dbWirePathItr]
    $paths begin [$net getWire]
    set path [odb::dbWirePath]
    set pshape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $pshape]} {
        set shape [$pshape cget -shape]
        if {![$shape isSegment]} continue
        set layer [$pshape cget -layer]
        if {[$layer getRoutingLevel] in $allowed} continue
        set len [expr {max([$shape getDX], [$shape getDY]) / double($dbu)}]
        if {$len <= $access_limit} continue
        lappend obstructions [odb::dbObstruction_create $block $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  if {[info exists ::env(OBS_IN)] && [file exists $::env(OBS_IN)]} {
    set h [open $::env(OBS_IN)]
    foreach line [split [read $h] \n] {
      if {[llength $line] != 5} continue
      lassign $line ln xl yl xh yh
      lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $ln] $xl $yl $xh $yh]
    }
    close $h
  }
  if {[info exists ::env(OBS_OUT)]} {
    set h [open $::env(OBS_OUT) w]
    foreach o $obstructions {
      set b [$o getBBox]
      puts $h [list [[$b getTechLayer] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    }
    close $h
  }
  puts "clock-reroute: [llength $obstructions] obstructions over off-layer segments"
}
set unguided {}
foreach name [dict keys $before] {
  set net [$block findNet $name]
  odb::dbWire_destroy [$net getWire]
  if {[llength [$net getGuides]] == 0} {lappend unguided $name}
}
puts "clock-reroute: [llength $unguided] without guides: $unguided"
puts "clock-reroute: legalized [legalize_clock_guides $clock_trunk_layers $grade::clock_leaf_layers]"
# Guides on the allowed layers widened, so that the router finds a free track of the layer
# beside a supply strap that fills the guide's gcells
if {[info exists ::env(WIDEN)]} {
  set widen $::env(WIDEN)
  set die [$block getDieArea]
  set count 0
  foreach name [dict keys $before] {
    set kind [lindex [dict get $before $name] 0]
    set allowed [dict get $ranges $kind]
    set saved [dict get [saved_guides [list $name]] $name]
    set new {}
    foreach g $saved {
      lassign $g layer via xl yl xh yh c t j
      if {[[$tech findLayer $layer] getRoutingLevel] in $allowed} {
        set xl [expr {max([$die xMin], $xl - $widen)}]
        set yl [expr {max([$die yMin], $yl - $widen)}]
        set xh [expr {min([$die xMax], $xh + $widen)}]
        set yh [expr {min([$die yMax], $yh + $widen)}]
        incr count
      }
      lappend new [list $layer $via $xl $yl $xh $yh $c $t $j]
    }
    restore_guides [dict create $name $new]
  }
  puts "clock-reroute: $count guides widened by $widen"
}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {$net clearGuides}
}
set layer_options {}
if {[info exists ::env(RANGE)]} {set_routing_layers -signal $::env(RANGE) -clock $::env(RANGE)}
if {[info exists ::env(VIA_ACCESS)]} {lappend layer_options -via_access_layer $::env(VIA_ACCESS)}
puts "clock-reroute: detailed_route $layer_options"
detailed_route -output_drc $results/reports/clock_reroute.drc.rpt -droute_end_iter 30 -verbose 1 {*}$layer_options
puts "clock-reroute: markers [marker_count $results/reports/clock_reroute.drc.rpt]"
foreach o $obstructions {odb::dbObstruction_destroy $o}
set after [off_nets]
puts "clock-reroute: after: [summary $after]"
dict for {name entry} $after {puts "  $name $entry"}
write_db $out
