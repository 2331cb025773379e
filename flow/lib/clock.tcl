# Clock trunks built on the database ahead of the tree builder, and clock figures

proc clock_input_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_location {iterm} {
  return [center_of [$iterm getBBox]]
}

proc instance_pin {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  return $iterm
}

# A trunk buffer at x y (um) on the given net, with an output net of its own. The legalizer
# moves it onto a row later; until then the tree builder sees it where it was put.
proc add_clock_buffer {name master location input_net} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no cell $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  # A net named like an instance makes SPEF nodes such as clk_root:80 read as instance pins
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  return $output
}

proc move_pin {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Each pin goes to the nearest of the taps, each {net x y}
proc share_clock_pins {pins taps} {
  set counts {}
  foreach iterm $pins {
    set here [pin_location $iterm]
    set best ""
    set best_distance 1e9
    foreach tap $taps {
      lassign $tap tap_net x y
      set length [expr {abs([lindex $here 0] - $x) + abs([lindex $here 1] - $y)}]
      if {$length < $best_distance} {
        set best $tap_net
        set best_distance $length
      }
    }
    move_pin $iterm $best
    dict incr counts [$best getName]
  }
  return $counts
}

proc is_clock_gate {iterm} {
  return [string match ICG* [[[$iterm getInst] getMaster] getName]]
}

# Output nets of the clock gates driven from the given nets
proc gated_clock_nets {nets} {
  set gated {}
  foreach net $nets {
    foreach iterm [clock_input_pins $net] {
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated [[$inst findITerm GCLK] getNet]
      }
    }
  }
  return $gated
}

# Pins taken off the clock before the tree builder runs, each {pin net} to go back afterwards
proc detach_clock_pins {pins} {
  set held {}
  foreach name $pins {
    set iterm [instance_pin $name]
    lappend held [list $name [[$iterm getNet] getName]]
    $iterm disconnect
  }
  return $held
}

proc attach_clock_pins {held} {
  set block [ord::get_db_block]
  foreach pair $held {
    lassign $pair name net_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "clock net $net_name is gone"
    }
    [instance_pin $name] connect $net
  }
}

# Register clock pins by the clock that reaches them, with the latency that sign-off takes
# (midway between early and late) at each corner, in ps
proc clock_latency_figures {} {
  set figures {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner seconds} $corners {
        dict lappend times $corner [expr {$seconds * 1e12}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      dict set figures ${clock}_${corner}_latency_min_ps [format %.1f $low]
      dict set figures ${clock}_${corner}_latency_max_ps [format %.1f $high]
      dict set figures ${clock}_${corner}_latency_mean_ps [format %.1f $mean]
      dict set figures ${clock}_${corner}_skew_ps [format %.1f [expr {$high - $low}]]
    }
  }
  return $figures
}

# Worst clock slew at a register or macro clock pin over the loaded corners, in ps
proc clock_slew_figures {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [dict create clock_slew_ps [format %.1f $worst] clock_slew_pin $worst_pin]
}

# Instance boxes of the macros in um, {xl yl xh yh} each
proc macro_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  return $boxes
}

proc inside_box {boxes point margin} {
  lassign $point x y
  foreach box $boxes {
    lassign $box xl yl xh yh
    if {$x > $xl - $margin && $x < $xh + $margin && $y > $yl - $margin && $y < $yh + $margin} {
      return 1
    }
  }
  return 0
}

# The tree builder puts its root buffer beside the clock gate that drives the tree, and the
# router took that short trunk on M2 to M4 whatever its guides. Each such gate steps back a
# hop from the root buffer towards its own driver, or else along the free axis that ends
# nearest the driver, clear of the macros. The gate's input net is long, so the wire moves
# from one net to the other and the tree's latency changes little. Moving the tree builder's
# own buffers instead shortened the nets below them, which then went off their layers.
# Returns the gates moved.
proc step_back_clock_gates {hop margin} {
  set block [ord::get_db_block]
  set macros [macro_boxes]
  set core [$block getCoreArea]
  set core [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set roots [clock_input_pins [[$inst findITerm GCLK] getNet]]
    set driver [net_driver [[$inst findITerm CLK] getNet]]
    if {[llength $roots] != 1 || $driver eq ""} {
      continue
    }
    lassign [center_of [[[lindex $roots 0] getInst] getBBox]] x y
    lassign [center_of [$inst getBBox]] gate_x gate_y
    if {abs($gate_x - $x) + abs($gate_y - $y) >= 0.75 * $hop} {
      continue
    }
    lassign [center_of [[$driver getInst] getBBox]] aim_x aim_y
    set candidates {}
    set dx [expr {$aim_x - $x}]
    set dy [expr {$aim_y - $y}]
    if {abs($dx) + abs($dy) > $hop} {
      set scale [expr {$hop / (abs($dx) + abs($dy))}]
      lappend candidates [list [expr {$x + $dx * $scale}] [expr {$y + $dy * $scale}]]
    }
    set steps {}
    foreach {step_x step_y} [list $hop 0 -$hop 0 0 $hop 0 -$hop] {
      set point [list [expr {$x + $step_x}] [expr {$y + $step_y}]]
      lappend steps [list [expr {abs($aim_x - [lindex $point 0]) + abs($aim_y - [lindex $point 1])}] $point]
    }
    lappend candidates {*}[lmap step [lsort -real -index 0 $steps] {lindex $step 1}]
    foreach candidate $candidates {
      lassign $candidate candidate_x candidate_y
      if {![inside_box $macros $candidate $margin] && $candidate_x > [lindex $core 0] + 1 &&
          $candidate_y > [lindex $core 1] + 1 && $candidate_x < [lindex $core 2] - 1 && $candidate_y < [lindex $core 3] - 1} {
        set box [$inst getBBox]
        $inst setLocation [ord::microns_to_dbu [expr {$candidate_x - [ord::dbu_to_microns [$box getDX]] / 2}]] \
          [ord::microns_to_dbu [expr {$candidate_y - [ord::dbu_to_microns [$box getDY]] / 2}]]
        incr moved
        break
      }
    }
  }
  return $moved
}

# True when a macro, grown by margin um, stands between two points along x or along y
proc across_macro {macros first second margin} {
  lassign $first x1 y1
  lassign $second x2 y2
  foreach macro $macros {
    lassign $macro xl yl xh yh
    if {min($x1, $x2) < $xl && max($x1, $x2) > $xh &&
        min($y1, $y2) > $yl - $margin && max($y1, $y2) < $yh + $margin} {
      return 1
    }
    if {min($y1, $y2) < $yl && max($y1, $y2) > $yh &&
        min($x1, $x2) > $xl - $margin && max($x1, $x2) < $xh + $margin} {
      return 1
    }
  }
  return 0
}

# A sink whose leaf buffer stands across a macro from it goes to the nearest leaf buffer of the
# same tree on its own side. The tree builder clusters sinks without regard to macros, and such
# a leaf net crossed the macro on M5 or M6. All leaves of a tree are at one depth, so the move
# costs the tree's balance only the change of load. Returns the sinks moved and the leaf
# buffers copied.
proc move_leaf_sinks {margin} {
  set block [ord::get_db_block]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
  set trees {}
  foreach net [$block getNets] {
    if {[regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
      dict lappend trees $root [list $net [center_of [[[net_driver $net] getInst] getBBox]]]
    }
  }

  set moved 0
  set left {}
  dict for {root leaves} $trees {
    foreach leaf $leaves {
      lassign $leaf net here
      foreach iterm [clock_input_pins $net] {
        set sink [pin_location $iterm]
        if {![across_macro $macros $here $sink $margin]} {
          continue
        }
        set best ""
        set best_length 1e9
        foreach other $leaves {
          lassign $other other_net there
          if {$other_net eq $net || [across_macro $macros $there $sink $margin]} {
            continue
          }
          set length [expr {abs([lindex $there 0] - [lindex $sink 0]) + abs([lindex $there 1] - [lindex $sink 1])}]
          if {$length < $best_length} {
            set best $other_net
            set best_length $length
          }
        }
        if {$best eq ""} {
          dict lappend left $net $iterm
        } else {
          move_pin $iterm $best
          incr moved
        }
      }
    }
  }

  # Sinks with no leaf of their tree on their side get a copy of their leaf buffer there
  dict for {net sinks} $left {
    set buffer [[net_driver $net] getInst]
    set xs [lmap iterm $sinks {lindex [pin_location $iterm] 0}]
    set ys [lmap iterm $sinks {lindex [pin_location $iterm] 1}]
    set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set copy [add_clock_buffer [$buffer getName]_side [[$buffer getMaster] getName] $location \
                [[$buffer findITerm A] getNet]]
    foreach iterm $sinks {
      move_pin $iterm $copy
    }
  }
  return [list $moved [dict size $left]]
}
