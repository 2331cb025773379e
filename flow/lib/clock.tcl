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
