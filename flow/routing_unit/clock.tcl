# Clock trees of the routing unit top level

# clk comes in at the middle of the south edge and runs up the south arm to the centre. There
# it splits into a partition side, which drives a buffer beside each partition's clock pin, and
# a register side, which drives a branch for each arm and one for the centre square. Along an
# arm the branch feeds an inner, a middle and an outer level, each the same number of stages
# down, and a level drives the clock gates near it and a chain down to a tap for the plain
# registers. The tree builder then builds the leaves below the taps and the gates. ring_clk
# takes the same route from the south-west corner, along the south channel first. Registers
# that talk to a partition must be clocked as late as the partition's own registers, so
# whichever side is shorter gets pad buffers right after the centre.

set block [ord::get_db_block]
set centre [expr {$die_size / 2}]
set inner [expr {($die_size - $arm_width) / 2}]
set outer [expr {($die_size + $arm_width) / 2}]
set regfile_width [ord::dbu_to_microns [[[ord::get_db] findMaster $regfile_master] getWidth]]
set arm_lane [expr {($inner + $macro_halo + $regfile_width + $outer) / 2}]

# Insertion of a partition clock pin at SS from the partition view, in ps
proc partition_insertion {pin kind} {
  global block_libs
  set handle [open [lindex [dict get $block_libs SS] 0]]
  set text [read $handle]
  close $handle
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock: no pin $pin in the partition view"
  }
  set body [string range $text $start [string first "pin(" $text [expr {$start + 4}]]]
  set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE]+)"}]
  if {![regexp $pattern $body -> value]} {
    error "clock: no ${kind}_clock_tree_path on $pin in the partition view"
  }
  return $value
}

# Place along an arm, d um out from the centre square, on the arm's logic lane
proc arm_point {arm distance} {
  global centre inner outer arm_lane
  switch $arm {
    east   {return [list [expr {$outer + $distance}] $centre]}
    west   {return [list [expr {$inner - $distance}] $centre]}
    north  {return [list $arm_lane [expr {$outer + $distance}]]}
    south  {return [list $arm_lane [expr {$inner - $distance}]]}
    centre {return [list $centre $centre]}
  }
}

# Consecutive stages of a chain step across their arm between three spots clock_stage_hop um
# apart, so that every net between two of them is a trunk hop long enough for M6 and M7.
# Between cells placed side by side the router took the net on M2 to M4 whatever its guides.
# The walk's step counts the stages; a negative step walks the other way.
proc walk_spot {place step} {
  global clock_stage_hop
  lassign $place arm x y
  set offset [expr {[lindex {-1 0 1 0} [expr {$step % 4}]] * $clock_stage_hop}]
  if {$arm in {east west}} {
    return [list $x [expr {$y + $offset}]]
  }
  return [list [expr {$x + $offset}] $y]
}

proc buffer_chain {prefix count master place net stepVar {direction 1}} {
  upvar $stepVar step
  for {set k 1} {$k <= $count} {incr k} {
    incr step $direction
    set net [add_clock_buffer ${prefix}_$k $master [walk_spot $place $step] $net]
  }
  return $net
}

# Registers on the nearest tap and gates on the nearest level, each {net x y}
proc split_clock_pins {pins gate_drivers register_taps} {
  set gates {}
  set registers {}
  foreach iterm $pins {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[is_clock_gate $iterm]} {
      lappend gates $iterm
    } else {
      lappend registers $iterm
    }
  }
  return [list [share_clock_pins $gates $gate_drivers] [share_clock_pins $registers $register_taps]]
}

# Repeaters between a branch at from um and a level at to um, so that no run is longer than
# the spine spacing
proc spine_repeaters {from to} {
  global clock_spine_spacing
  return [expr {max(0, int(ceil(($to - $from) / $clock_spine_spacing)) - 1)}]
}

# One tree from the register side. Each arm has a branch buffer 6 um out, and each level is
# reached through repeaters along the arm. Levels nearer the centre get pad stages at their
# place instead, so that every level input sits as many stages below the branch as the
# farthest one. A level input drives the clock gates near it, and the level then feeds a hang
# stage, where the register files go after the tree is built, and two more stages to the tap
# that the tree builder takes. The gates sit three stages above the taps because their own
# trees are a level deeper and the gate is slower than a buffer. A level without registers
# stops at its hang stage. The centre's branch continues the walk of the register side, which
# ends at step start at centre_place. Returns the gate drivers, each {net x y}, and the taps,
# each {net x y step arm}, and leaves the hang stages in hang_points.
proc build_clock_tree {clock source arms centre_place start registers} {
  global clock_trunk_cell hang_points
  set branch_distance 6.0
  set depth 0
  foreach {arm distances} $arms {
    foreach distance $distances {
      set depth [expr {max($depth, [spine_repeaters $branch_distance $distance])}]
    }
  }

  set gate_drivers {}
  set taps {}
  foreach {arm distances} $arms {
    set from [expr {$arm eq "centre" ? 0.0 : $branch_distance}]
    set step [expr {$arm eq "centre" ? $start + 1 : 0}]
    set branch_point [expr {$arm eq "centre" ? [walk_spot [list centre {*}$centre_place] $step] : [arm_point $arm $from]}]
    set branch [add_clock_buffer ${clock}_${arm}_branch $clock_trunk_cell $branch_point $source]
    foreach distance $distances part {inner middle outer} {
      if {$distance eq ""} {
        continue
      }
      set point [expr {$arm eq "centre" ? $centre_place : [arm_point $arm $distance]}]
      set place [list $arm {*}$point]
      set net $branch
      set repeaters [spine_repeaters $from $distance]
      for {set k 1} {$k <= $repeaters} {incr k} {
        set along [expr {$from + ($distance - $from) * $k / ($repeaters + 1.0)}]
        set net [add_clock_buffer ${clock}_${arm}_${part}_spine_$k $clock_trunk_cell [arm_point $arm $along] $net]
      }
      if {$arm ne "centre"} {
        set step -1
      }
      set net [buffer_chain ${clock}_${arm}_${part}_pad [expr {$depth - $repeaters}] $clock_trunk_cell $place $net step]
      lappend gate_drivers [list $net {*}$point]
      set level [add_clock_buffer ${clock}_${arm}_$part $clock_trunk_cell [walk_spot $place [incr step]] $net]
      set hang [add_clock_buffer ${clock}_${arm}_${part}_hang $clock_trunk_cell [walk_spot $place [incr step]] $level]
      lappend hang_points [list $hang {*}$point]
      if {[lsearch -exact $registers [list $arm $part]] < 0} {
        continue
      }
      set net [add_clock_buffer ${clock}_${arm}_${part}_step $clock_trunk_cell [walk_spot $place [incr step]] $hang]
      set tap [add_clock_buffer ${clock}_${arm}_${part}_tap $clock_trunk_cell [walk_spot $place [incr step]] $net]
      lappend taps [list $tap {*}$point $step $arm]
    }
  }
  return [list $gate_drivers $taps]
}

# Levels that registers would take, each {arm part}: a register goes to the nearest level
proc register_levels {pins arms} {
  set points {}
  foreach {arm distances} $arms {
    foreach distance $distances part {inner middle outer} {
      if {$distance ne ""} {
        lappend points [list [list $arm $part] {*}[arm_point $arm $distance]]
      }
    }
  }
  set levels {}
  foreach iterm $pins {
    if {[[[$iterm getInst] getMaster] isBlock] || [is_clock_gate $iterm]} {
      continue
    }
    lassign [pin_location $iterm] x y
    set best ""
    set best_length 1e9
    foreach point $points {
      set length [expr {abs($x - [lindex $point 1]) + abs($y - [lindex $point 2])}]
      if {$length < $best_length} {
        set best [lindex $point 0]
        set best_length $length
      }
    }
    if {[lsearch -exact $levels $best] < 0} {
      lappend levels $best
    }
  }
  return $levels
}

# A tap with only a few registers gets no tree below it from the tree builder, so it gets
# two more stages of its own in front, and the tap goes beside its registers, where its leaf
# net is short. The stages continue the level's walk from the tap's spot.
proc deepen_light_taps {taps counts} {
  global clock_trunk_cell clock_tree_min_sinks clock_stage_hop
  foreach tap $taps {
    lassign $tap net x y step arm
    set name [$net getName]
    if {[dict get $counts $name] >= $clock_tree_min_sinks} {
      continue
    }
    set tap [[net_driver $net] getInst]
    set input [$tap findITerm A]
    set source [$input getNet]
    $input disconnect
    incr step -1
    set source [buffer_chain [$tap getName]_deep 2 $clock_trunk_cell [list $arm $x $y] $source step]
    $input connect $source
    set xs [lmap iterm [clock_input_pins $net] {lindex [pin_location $iterm] 0}]
    set ys [lmap iterm [clock_input_pins $net] {lindex [pin_location $iterm] 1}]
    set beside [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                  [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    lassign [walk_spot [list $arm $x $y] $step] last_x last_y
    set spot [walk_spot [list $arm $x $y] [incr step]]
    if {abs([lindex $beside 0] - $last_x) + abs([lindex $beside 1] - $last_y) > $clock_stage_hop} {
      set spot $beside
    }
    $tap setLocation {*}[lmap value $spot {ord::microns_to_dbu $value}]
  }
}

# A driver of its own for each partition clock pin, inside the centre square and far enough
# from the pin for the router to take the net up to the trunk layers
proc drive_partition_pins {clock pin source} {
  global block partition_master clock_trunk_cell centre clock_stage_hop
  set offset [expr {0.75 * $clock_stage_hop}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set iterm [$inst findITerm $pin]
    lassign [pin_location $iterm] x y
    set point [list [expr {$x + ($x < $centre ? $offset : -$offset)}] [expr {$y + ($y < $centre ? $offset : -$offset)}]]
    set name ${clock}_[string map {u_port_ {}} [$inst getName]]
    move_pin $iterm [add_clock_buffer $name $clock_trunk_cell $point $source]
  }
}

# Pad stages on the register side (positive) or the partition side (negative). Our registers
# are balanced against the partition's latest registers, the link registers at its outer
# corner, which meet our output ports, and never come later than those. The skew across both
# levels runs from a partition's earliest register to our latest, so a pad too many adds to
# it in full. Both sides are compared late at SS, so the view's insertion takes the late
# derate that our cells see.
proc balance_pads {clock pin} {
  global clock_register_depth_ps clock_pad_stage_ps
  set insertion [expr {[partition_insertion $pin max] * (1 + $grade::ocv + $grade::aging_late)}]
  set stages [expr {int(floor(($insertion - [dict get $clock_register_depth_ps $pin]) / $clock_pad_stage_ps))}]
  puts "clock: $clock partition insertion [format %.1f $insertion] ps late, [expr {abs($stages)}] pad stages\
        on the [expr {$stages >= 0 ? "register" : "partition"}] side"
  return $stages
}

# Partition and register sides below a trunk end at step 0 of the walk at place. Each side
# ends in a trunk buffer of its own, after its pad stages, so that the trunk end and every
# pad drive one pin. The sides walk away from the trunk end in opposite directions. Returns
# the register side and its last step.
proc split_sides {clock trunk_end pin place} {
  global clock_trunk_cell clock_pad_cell
  set pads [balance_pads $clock $pin]
  set walk [list centre {*}$place]
  set step 0
  set partition_side [buffer_chain ${clock}_partition_pad [expr {max(0, -$pads)}] $clock_pad_cell $walk $trunk_end step -1]
  drive_partition_pins $clock $pin [add_clock_buffer ${clock}_partitions $clock_trunk_cell \
                                      [walk_spot $walk [incr step -1]] $partition_side]
  set step 0
  set register_side [buffer_chain ${clock}_register_pad [expr {max(0, $pads)}] $clock_pad_cell $walk $trunk_end step]
  set registers [add_clock_buffer ${clock}_registers $clock_trunk_cell [walk_spot $walk [incr step]] $register_side]
  return [list $registers $step]
}

# Register file clock pins come off the tree and go back after it, each through a driver of
# its own on the nearest hang stage. A 25 fF macro pin needs about a BUFx12f to stay within
# the clock slew limit.
set regfile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $regfile_master} {
    foreach pin {wclk rclk} {
      lappend regfile_pins [$inst getName]/$pin
    }
  }
}
set regfile_pins [lsort -dictionary $regfile_pins]
set regfile_locations [lmap name $regfile_pins {pin_location [instance_pin $name]}]
detach_clock_pins $regfile_pins

# clk trunk up the south arm
set hang_points {}
set clk_pins_net [port_net clk]
set clk_pins [clock_input_pins $clk_pins_net]
set net [add_clock_buffer clk_root $clock_trunk_cell [list $centre [expr {$edge_channel + 2.0}]] $clk_pins_net]
foreach height $clock_trunk_heights {
  set net [add_clock_buffer clk_trunk_[expr {round($height)}] $clock_trunk_cell [list $centre $height] $net]
}
set clk_place [arm_point centre 0]
set clk_centre [add_clock_buffer clk_centre $clock_trunk_cell [walk_spot [list centre {*}$clk_place] 0] $net]

lassign [split_sides clk $clk_centre clk $clk_place] register_side step
set arms [list centre {0.0} east $clock_arm_levels west $clock_arm_levels north $clock_arm_levels \
            south $clock_arm_levels]
lassign [build_clock_tree clk $register_side $arms $clk_place $step [register_levels $clk_pins $arms]] gate_drivers taps
set counts [split_clock_pins $clk_pins $gate_drivers $taps]
puts "clock: clk $counts"
deepen_light_taps $taps [lindex $counts 1]
set clk_taps $taps
set clk_gate_drivers $gate_drivers

# ring_clk along the south channel and up the south arm
set ring_pins_net [port_net ring_clk]
set ring_pins [clock_input_pins $ring_pins_net]
set net [add_clock_buffer ring_root $clock_trunk_cell [list [expr {$edge_channel / 2}] [expr {$edge_channel / 2}]] \
           $ring_pins_net]
foreach point $ring_trunk_points {
  set net [add_clock_buffer ring_trunk_[expr {round([lindex $point 0])}]_[expr {round([lindex $point 1])}] \
             $clock_trunk_cell $point $net]
}
# The ring's walk runs beside that of clk, so that the two do not crowd one spot
set ring_place [list $centre [expr {$centre + 1.5 * $clock_stage_hop}]]
set ring_centre [add_clock_buffer ring_centre $clock_trunk_cell [walk_spot [list centre {*}$ring_place] 0] $net]

lassign [split_sides ring $ring_centre ring_clk $ring_place] register_side step
lassign [build_clock_tree ring $register_side {centre {0.0}} $ring_place $step \
           [register_levels $ring_pins {centre {0.0}}]] gate_drivers taps
set counts [split_clock_pins $ring_pins $gate_drivers $taps]
puts "clock: ring_clk $counts"
deepen_light_taps $taps [lindex $counts 1]

# Nothing may stay on the port nets but the root buffers
foreach net [list $clk_pins_net $ring_pins_net] {
  set left [llength [clock_input_pins $net]]
  if {$left != 1} {
    error "clock: [$net getName] still drives $left pins"
  }
}

# Register file drivers, hung on the nearest hang stage of clk
set clock_hangs {}
foreach name $regfile_pins location $regfile_locations {
  set best ""
  foreach point $hang_points {
    lassign $point level_net x y
    set length [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {[string match clk_* [$level_net getName]] && ($best eq "" || $length < $best_length)} {
      set best $level_net
      set best_length $length
    }
  }
  set driver [string map {. _ / _} $name]_clock
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $clock_hang_cell] $driver]
  $inst setLocation {*}[lmap value $location {ord::microns_to_dbu $value}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${driver}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  [instance_pin $name] connect $output
  lappend clock_hangs [list $driver/A [$best getName]]
}

set tree_nets [concat [lmap tap $clk_taps {lindex $tap 0}] [lmap tap $taps {lindex $tap 0}] \
                 [gated_clock_nets [lmap driver [concat $clk_gate_drivers $gate_drivers] {lindex $driver 0}]]]

# Touches to the built tree once the register files are back on: leaf sinks to their own
# side of the register files, and clock gates a hop from the root buffers
proc finish_clock_tree {} {
  global macro_halo clock_stage_hop
  lassign [move_leaf_sinks $macro_halo] moved copied
  puts "clock: $moved leaf sinks moved to a leaf buffer on their side of a macro, $copied leaf buffers copied"
  puts "clock: [step_back_clock_gates $clock_stage_hop $macro_halo] clock gates stepped back from their root buffers"
}
