# Ring nets of the routing unit top level, bent into the channels ahead of repair

# The ring pins sit at the south-west corner and their far ends near the centre. repair_design
# spaces its repeaters on the straight line between a net's pins, which runs across the
# south-west partition, and legalization then puts neighbouring repeaters on either side of it,
# so the wire between them has to cross the partition on M2 to M6. A buffer at each bend of
# the channel route (south channel, then up the south arm) keeps every straight run off the
# partitions, and repair_design then buffers the runs where they lie.

set partition_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set box [$inst getBBox]
    lappend partition_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      ord::dbu_to_microns $value
    }]
  }
}

proc net_pin_location {net which} {
  set points {}
  foreach iterm [$net getITerms] {
    if {($which eq "driver") == [$iterm isOutputSignal]} {
      lappend points [center_of [$iterm getBBox]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {($which eq "driver") == ([$bterm getIoType] eq "INPUT")} {
      lappend points [center_of [[lindex [$bterm getBPins] 0] getBBox]]
    }
  }
  return $points
}

# A straight run that passes more than half a micron inside a partition
proc crosses_partition {from to} {
  global partition_boxes
  lassign $from x0 y0
  lassign $to x1 y1
  set steps [expr {max(1, int(hypot($x1 - $x0, $y1 - $y0)))}]
  for {set k 1} {$k < $steps} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / double($steps)}]
    foreach box $partition_boxes {
      lassign $box low_x low_y high_x high_y
      if {$x > $low_x + 0.5 && $x < $high_x - 0.5 && $y > $low_y + 0.5 && $y < $high_y - 0.5} {
        return 1
      }
    }
  }
  return 0
}

proc crosses_to_any {from points} {
  foreach point $points {
    if {[crosses_partition $from $point]} {
      return 1
    }
  }
  return 0
}

# Buffer the net at bends until every run from the driver is clear. Each time the bend taken
# is the one nearest the loads among those that the driver reaches in a straight run.
# The nets are named apart from the buffers, since SPEF reads a node NAME:N as a pin of NAME.
proc bend_net {net bends buffer_cell} {
  set driver [lindex [net_pin_location $net driver] 0]
  set loads [net_pin_location $net load]
  set used {}
  set count 0
  while {[crosses_to_any $driver $loads]} {
    set target [list [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 0}]] / [llength $loads]}] \
                     [expr {[tcl::mathop::+ {*}[lmap point $loads {lindex $point 1}]] / [llength $loads]}]]
    set best ""
    foreach bend $bends {
      if {$bend in $used || [crosses_partition $driver $bend]} {
        continue
      }
      if {$best eq "" || [distance $bend $target] < [distance $best $target]} {
        set best $bend
      }
    }
    if {$best eq ""} {
      error "ring: no bend clears [$net getName] from $driver"
    }
    lappend used $best
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -location $best \
                  -buffer_name ring_bend -net_name ring_bend_net]
    set net [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet]
    set driver $best
    incr count
  }
  return $count
}

# Net between the ring pin's port buffer and the logic
proc ring_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set pin [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
      return [[$inst findITerm $pin] getNet]
    }
  }
  return $net
}

source flow/lib/pins.tcl
set inner [expr {($die_size - $arm_width) / 2}]
set regfile_width [ord::dbu_to_microns [[[ord::get_db] findMaster $regfile_master] getWidth]]
set bend_x [expr {$inner + $macro_halo + $regfile_width + 2.5}]
set ring_bends [list [list $bend_x [expr {$edge_channel / 2}]] [list $bend_x [expr {$inner + 3.0}]]]
set bent 0
foreach port [port_names ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*] {
  incr bent [bend_net [ring_net $port] $ring_bends BUFx4f_ASAP7_75t_R]
}
puts "ring: $bent bend buffers at [lmap bend $ring_bends {format {(%.2f, %.2f)} {*}$bend}]"
