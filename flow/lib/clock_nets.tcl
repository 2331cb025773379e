# Clock nets by kind, one definition for the route stage and the trunk-layer check

# Pins of each clock's network, {clock {pin ...}}: from the clock's source ports along nets
# and through combinational arcs (buffers, inverters, clock gates), up to register and
# macro clock pins
proc clock_network_pins {} {
  set found {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set queue {}
    set seen {}
    foreach source [$clock sources] {
      lappend queue [lindex [$source vertices] 0]
    }
    for {set next 0} {$next < [llength $queue]} {incr next} {
      set vertex [lindex $queue $next]
      set pin [$vertex pin]
      if {[dict exists $seen $pin]} {
        continue
      }
      dict set seen $pin 1
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] in {wire combinational}} {
          lappend queue [$edge to]
        }
      }
      $edges finish
    }
    dict set found $name [dict keys $seen]
  }
  return $found
}

# A load pin passes the clock on when a combinational arc leaves it. A partition's clock pin
# starts that partition's own tree, so it passes the clock on as well.
proc passes_clock {pin} {
  set instance [$pin instance]
  if {$instance ne "NULL" && [get_property $instance ref_name] eq "output_port"} {
    return 1
  }
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "combinational"} {
        $edges finish
        return 1
      }
    }
    $edges finish
  }
  return 0
}

# Kind and clock of every net of the clock network, {net {kind clock}}. A net is a leaf where
# it reaches a register or macro clock pin, and a trunk where every load passes the clock on.
proc clock_net_kinds {} {
  set kinds {}
  dict for {clock pins} [clock_network_pins] {
    foreach pin $pins {
      set net [$pin net]
      if {$net eq "NULL" || [$pin is_driver]} {
        continue
      }
      set name [[sta::sta_to_db_net $net] getName]
      set kind [expr {[dict exists $kinds $name] ? [lindex [dict get $kinds $name] 0] : "trunk"}]
      if {![passes_clock $pin]} {
        set kind leaf
      }
      dict set kinds $name [list $kind $clock]
    }
  }
  return $kinds
}

# Routed segments of a net, {layer length_um xl yl xh yh} each, the length along the centre
# line. Vias have no length here.
proc wire_segments {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    set previous [$path cget -point]
    while {[$paths getNextShape $path_shape]} {
      set point [$path_shape cget -point]
      set shape [$path_shape cget -shape]
      if {[$shape isSegment]} {
        set length [expr {double(abs([$point getX] - [$previous getX]) + abs([$point getY] - [$previous getY])) / $dbu}]
        lappend segments [list [[$path_shape cget -layer] getName] $length \
                            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
      set previous $point
    }
  }
  return $segments
}
