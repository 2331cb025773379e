# Steps of the routing unit top level between global placement and repair

# Head select of each input. The grants come back from the four partitions' inner corners late
# in the cycle, and the select that they make (take and pop) must then reach the 256 head
# register bits, which the placer spreads 90 um along the arm with the prefetch that feeds
# them. Synthesis buffers the select ten loads a buffer in a tree of its own, which the placer
# strings out along the arm, so that the select takes far more than its 400 ps from the grant
# pin to the head register. The logic that makes the select is drawn to the inner end of the
# arm, between the two partition corners there, and the select's buffer tree is replaced by one
# buffer for each group of nearby loads, so that the select crosses the arm in one net. The
# head register stays where it is placed, because drawn in as well it puts 1,024 prefetch and
# read nets along each arm and global routing overflows.

# Cells that the grant pins reach, as far as the registers
proc grant_cone {grant_pins} {
  set seen {}
  set cells {}
  set queue $grant_pins
  while {[llength $queue] > 0} {
    set queue [lassign $queue iterm]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {![$load isInputSignal] || [dict exists $seen [$inst getName]] || [$master isBlock] ||
          [$master isSequential]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue $output
        }
      }
    }
  }
  return $cells
}

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# Loads of a net through any buffers below it, and those buffers
proc buffer_tree {net} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers $inst
      lassign [buffer_tree [[$inst findITerm Y] getNet]] below more
      lappend loads {*}$below
      lappend buffers {*}$more
    } else {
      lappend loads $iterm
    }
  }
  return [list $loads $buffers]
}

# Cells of the cone that feed the given nets, within the cone
proc cone_fan_in {nets cone} {
  set members {}
  foreach inst $cone {
    dict set members [$inst getName] 1
  }
  set found {}
  set queue $nets
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set driver [net_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![dict exists $members [$inst getName]] || [dict exists $found [$inst getName]]} {
      continue
    }
    dict set found [$inst getName] $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
      }
    }
  }
  return [dict values $found]
}

# Inner end of an arm in um, {x0 y0 x1 y1}: across the arm between the partitions that flank
# it, and head_select_depth um out along the arm
proc select_box {direction} {
  global head_select_depth
  set block [ord::get_db_block]
  set flanks [dict get {east {u_port_east u_port_north} west {u_port_south u_port_west}
                        north {u_port_west u_port_north} south {u_port_south u_port_east}} $direction]
  lassign [lmap name $flanks {
    set box [[$block findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}
  }] first second
  set low [lindex $first [expr {$direction in {east west} ? 3 : 2}]]
  set high [lindex $second [expr {$direction in {east west} ? 1 : 0}]]
  set depth $head_select_depth
  switch $direction {
    east  {set start [lindex $first 0]; return [list $start $low [expr {$start + $depth}] $high]}
    west  {set start [lindex $first 2]; return [list [expr {$start - $depth}] $low $start $high]}
    north {set start [lindex $first 1]; return [list $low $start $high [expr {$start + $depth}]]}
    south {set start [lindex $first 3]; return [list $low [expr {$start - $depth}] $high $start]}
  }
}

# Map the instances' placed spread onto the box, so that their order is kept
proc gather {insts box} {
  lassign $box x0 y0 x1 y1
  set xs [lmap inst $insts {lindex [$inst getLocation] 0}]
  set ys [lmap inst $insts {lindex [$inst getLocation] 1}]
  set low_x [tcl::mathfunc::min {*}$xs]
  set low_y [tcl::mathfunc::min {*}$ys]
  set span_x [expr {max(1, [tcl::mathfunc::max {*}$xs] - $low_x)}]
  set span_y [expr {max(1, [tcl::mathfunc::max {*}$ys] - $low_y)}]
  set width [expr {[ord::microns_to_dbu $x1] - [ord::microns_to_dbu $x0]}]
  set height [expr {[ord::microns_to_dbu $y1] - [ord::microns_to_dbu $y0]}]
  foreach inst $insts x $xs y $ys {
    set master [$inst getMaster]
    set new_x [expr {[ord::microns_to_dbu $x0] + int(double($x - $low_x) / $span_x * ($width - [$master getWidth]))}]
    set new_y [expr {[ord::microns_to_dbu $y0] + int(double($y - $low_y) / $span_y * ($height - [$master getHeight]))}]
    $inst setLocation $new_x $new_y
  }
}

# One buffer for each run of loads along the arm, at most head_select_group loads and
# head_select_span um long, placed at its loads' centre
proc split_select {net direction} {
  global head_select_group head_select_span head_select_buffer
  lassign [buffer_tree $net] loads buffers
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    [$buffer findITerm A] disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  set along [expr {$direction in {east west} ? 0 : 1}]
  set loads [lsort -real -index 0 [lmap iterm $loads {list [lindex [center_of [$iterm getBBox]] $along] $iterm}]]
  set groups {}
  set group {}
  foreach entry $loads {
    lassign $entry position iterm
    if {[llength $group] > 0 && ([llength $group] >= $head_select_group ||
                                  $position - [lindex $group 0 0] > $head_select_span)} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
  }
  lappend groups $group
  foreach group $groups {
    set pins [lmap entry $group {lindex $entry 1}]
    set points [lmap iterm $pins {center_of [$iterm getBBox]}]
    set location [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                       [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
    set load_pins [lmap iterm $pins {get_pins [iterm_name $iterm]}]
    if {[llength $load_pins] != [llength $pins]} {
      error "place: a load of [$net getName] is not found by name"
    }
    insert_buffer -buffer_cell $head_select_buffer -load_pins $load_pins -location $location \
      -buffer_name head_select -net_name head_select_net
  }
  return [list [llength $buffers] [llength $groups] [llength $loads]]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set block [ord::get_db_block]
foreach direction {east west north south} {
  set grant_pins [lmap partition {east west north south} {
    [$block findInst u_port_$partition] findITerm src_${direction}_grant
  }]
  set cone [grant_cone $grant_pins]
  # The select nets: cone outputs whose buffer tree reaches head_select_fanout loads or more
  set selects {}
  foreach inst $cone {
    if {[is_buffer $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
          [llength [lindex [buffer_tree [$iterm getNet]] 0]] >= $head_select_fanout} {
        lappend selects [$iterm getNet]
      }
    }
  }
  if {[llength $selects] == 0} {
    error "place: no select net of $head_select_fanout loads or more below the grants of $direction"
  }
  set logic [cone_fan_in $selects $cone]
  gather $logic [select_box $direction]
  set report {}
  foreach net $selects {
    lappend report [$net getName] [split_select $net $direction]
  }
  puts "place: head select $direction, [llength $logic] cells drawn in, select nets {buffers removed,\
        groups, loads}: $report"
}

# Ring nets, bent into the channels ahead of repair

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

# Ring hops between partitions: a net from one partition's ring output straight to the next
# one's ring input, 51 um on M7 along the arm for the west to south hop, with no top cell.
# Repair leaves such nets unbuffered, and the partition's output, sized for the 10 fF of its
# SDC, cannot drive the 15.4 fF of that hop within the slew limit. A repeater at the middle of
# each such net halves the run.
set hops 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getBTermCount] > 0 || [$net getITermCount] != 2} {
    continue
  }
  set ends {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $partition_master} {
      lappend ends [[$iterm getMTerm] getName]
    }
  }
  if {[llength $ends] != 2 || ![string match ring_* [lindex $ends 0]] || ![string match ring_* [lindex $ends 1]]} {
    continue
  }
  lassign [net_pin_location $net driver] from
  lassign [net_pin_location $net load] to
  set middle [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets [$net getName]] -location $middle \
    -buffer_name ring_hop -net_name ring_hop_net
  incr hops
}
if {$hops == 0} {
  error "ring: no net runs from one partition's ring output to another's ring input"
}
puts "ring: $hops hop repeaters between partitions"

# Drivers of the east and west output links beside the partition's link pins. Those links run
# 50 to 70 um round the partition's outer corner to their own die edge. A driver of its own
# at the partition pin is faster than the two small repeaters that repair strings along the
# run, and the port buffer stays at the die pin, since moved to the partition pin it leaves
# the die pin over the slew limit.
set block [ord::get_db_block]
set drivers 0
foreach direction {east west} {
  set partition [$block findInst u_port_$direction]
  set box [$partition getBBox]
  foreach port [port_names ${direction}_out_valid ${direction}_out_cell*] {
    set buffer [[net_driver [[$block findBTerm $port] getNet]] getInst]
    set source [net_driver [[$buffer findITerm A] getNet]]
    if {![string match BUF* [[$buffer getMaster] getName]] || $source eq "" || [$source getInst] ne $partition} {
      error "place: $port has no port buffer next to u_port_$direction"
    }
    lassign [center_of [$source getBBox]] x y
    set edges [list [expr {$x - [ord::dbu_to_microns [$box xMin]]}] [expr {[ord::dbu_to_microns [$box xMax]] - $x}] \
                 [expr {$y - [ord::dbu_to_microns [$box yMin]]}] [expr {[ord::dbu_to_microns [$box yMax]] - $y}]]
    set outward [lindex {{-1 0} {1 0} {0 -1} {0 1}} [lsearch -exact $edges [tcl::mathfunc::min {*}$edges]]]
    set location [list [expr {$x + [lindex $outward 0] * $link_driver_offset}] \
                       [expr {$y + [lindex $outward 1] * $link_driver_offset}]]
    insert_buffer -buffer_cell $link_driver -load_pins [get_pins [$buffer getName]/A] -location $location \
      -buffer_name link_driver -net_name link_driver_net
    incr drivers
  }
}
puts "place: $drivers output link drivers beside their partition pins"
