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

proc buffer_chain {prefix count master location net} {
  for {set k 1} {$k <= $count} {incr k} {
    set net [add_clock_buffer ${prefix}_$k $master $location $net]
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
# trees are a level deeper and the gate is slower than a buffer. Returns the gate drivers and
# the taps, each {net x y}, and leaves the hang stages in hang_points.
proc build_clock_tree {clock source arms} {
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
    set branch [add_clock_buffer ${clock}_${arm}_branch $clock_trunk_cell [arm_point $arm $from] $source]
    foreach distance $distances part {inner middle outer} {
      if {$distance eq ""} {
        continue
      }
      set point [arm_point $arm $distance]
      set net $branch
      set repeaters [spine_repeaters $from $distance]
      for {set k 1} {$k <= $repeaters} {incr k} {
        set along [expr {$from + ($distance - $from) * $k / ($repeaters + 1.0)}]
        set net [add_clock_buffer ${clock}_${arm}_${part}_spine_$k $clock_trunk_cell [arm_point $arm $along] $net]
      }
      set net [buffer_chain ${clock}_${arm}_${part}_pad [expr {$depth - $repeaters}] $clock_trunk_cell $point $net]
      lappend gate_drivers [list $net {*}$point]
      set level [add_clock_buffer ${clock}_${arm}_$part $clock_trunk_cell $point $net]
      set hang [add_clock_buffer ${clock}_${arm}_${part}_hang $clock_trunk_cell $point $level]
      set step [add_clock_buffer ${clock}_${arm}_${part}_step $clock_trunk_cell $point $hang]
      lappend taps [list [add_clock_buffer ${clock}_${arm}_${part}_tap $clock_trunk_cell $point $step] {*}$point]
      lappend hang_points [list $hang {*}$point]
    }
  }
  return [list $gate_drivers $taps]
}

# A tap with only a few registers gets no tree below it from the tree builder, so it gets
# two more stages of its own in front
proc deepen_light_taps {taps counts} {
  global clock_trunk_cell clock_tree_min_sinks
  foreach tap $taps {
    lassign $tap net x y
    set name [$net getName]
    if {![dict exists $counts $name] || [dict get $counts $name] >= $clock_tree_min_sinks} {
      continue
    }
    set tap [[net_driver $net] getInst]
    set input [$tap findITerm A]
    set source [$input getNet]
    $input disconnect
    set source [buffer_chain [$tap getName]_deep 2 $clock_trunk_cell [list $x $y] $source]
    $input connect $source
  }
}

# A driver of its own for each partition clock pin, just inside the centre square
proc drive_partition_pins {clock pin source} {
  global block partition_master clock_trunk_cell centre
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    set iterm [$inst findITerm $pin]
    lassign [pin_location $iterm] x y
    set point [list [expr {$x + ($x < $centre ? 3.0 : -3.0)}] [expr {$y + ($y < $centre ? 3.0 : -3.0)}]]
    set name ${clock}_[string map {u_port_ {}} [$inst getName]]
    move_pin $iterm [add_clock_buffer $name $clock_trunk_cell $point $source]
  }
}

# Pad stages on the register side (positive) or the partition side (negative). Our registers
# are balanced against the partition's latest registers, the link registers at its outer
# corner, which meet our output ports. Both sides are compared late at SS, so the view's
# insertion takes the late derate that our cells see.
proc balance_pads {clock pin} {
  global clock_register_depth_ps clock_pad_stage_ps
  set insertion [expr {[partition_insertion $pin max] * (1 + $grade::ocv + $grade::aging_late)}]
  set stages [expr {round(($insertion - [dict get $clock_register_depth_ps $pin]) / $clock_pad_stage_ps)}]
  puts "clock: $clock partition insertion [format %.1f $insertion] ps late, [expr {abs($stages)}] pad stages\
        on the [expr {$stages >= 0 ? "register" : "partition"}] side"
  return $stages
}

# Partition and register sides below a trunk end. Each side ends in a trunk buffer of its own
# at the centre, after its pad stages, so that the trunk end and every pad drive one pin.
proc split_sides {clock trunk_end pin} {
  global clock_trunk_cell clock_pad_cell
  set pads [balance_pads $clock $pin]
  set here [arm_point centre 0]
  set partition_side [buffer_chain ${clock}_partition_pad [expr {max(0, -$pads)}] $clock_pad_cell $here $trunk_end]
  drive_partition_pins $clock $pin [add_clock_buffer ${clock}_partitions $clock_trunk_cell $here $partition_side]
  set register_side [buffer_chain ${clock}_register_pad [expr {max(0, $pads)}] $clock_pad_cell $here $trunk_end]
  return [add_clock_buffer ${clock}_registers $clock_trunk_cell $here $register_side]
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
set clk_centre [add_clock_buffer clk_centre $clock_trunk_cell [arm_point centre 0] $net]

set register_side [split_sides clk $clk_centre clk]
set arms [list centre {0.0} east $clock_arm_levels west $clock_arm_levels north $clock_arm_levels \
            south $clock_arm_levels]
lassign [build_clock_tree clk $register_side $arms] gate_drivers taps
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
set ring_centre [add_clock_buffer ring_centre $clock_trunk_cell [arm_point centre 0] $net]

set register_side [split_sides ring $ring_centre ring_clk]
lassign [build_clock_tree ring $register_side {centre {0.0}}] gate_drivers taps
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
