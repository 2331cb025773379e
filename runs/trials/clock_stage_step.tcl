# Trial T48 (routing_unit_closure.rst, Clock stages spread along the arm). Not part of the
# flow: these lines went into a copy of flow/routing_unit/clock.tcl, just above buffer_chain,
# and the copy's tree, repair and route stages ran on the placed top of a build of 5050f84.
# A clock cell placed where another already stands moves clock_stage_step um further each
# time, on alternate sides, along y in the north and south arms and along x elsewhere, so that
# no trunk joins two cells side by side
set clock_stage_step 2.0
set clock_spots {}
rename add_clock_buffer add_clock_buffer_at
proc add_clock_buffer {name master location input_net} {
  global clock_spots clock_stage_step centre arm_lane
  lassign $location x y
  set key [format %.3f_%.3f $x $y]
  set taken [expr {[dict exists $clock_spots $key] ? [dict get $clock_spots $key] : 0}]
  dict set clock_spots $key [expr {$taken + 1}]
  if {$taken > 0} {
    set shift [expr {(($taken + 1) / 2) * $clock_stage_step * ($taken % 2 ? 1 : -1)}]
    if {abs($x - $arm_lane) < 0.01 && abs($y - $centre) > 1.0} {
      set y [expr {$y + $shift}]
    } else {
      set x [expr {$x + $shift}]
    }
  }
  return [add_clock_buffer_at $name $master [list $x $y] $input_net]
}

