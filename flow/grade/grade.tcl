# Long-life grade over the ASAP7 kit, read by the SDC of every level and mode and by the flow

namespace eval grade {
  # Platform copy
  variable corners {SS TT FF}
  variable flavours {LVT RVT SLVT}
  variable typical_view_macros {fakeram7_64x256 fakeregfile_64x64}

  # DFFHQx4 has no scan twin, so synthesis maps to DFFHQN and the scan swap finds one for every flop
  variable dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

  # Slew limits in ps
  variable max_transition_data 100
  variable max_transition_clock 60

  # Derates, as fractions of the delay
  variable ocv 0.05
  variable aging_late 0.06
  variable hold_clock_late 0.06
  variable typical_view 0.10

  # Routing layers
  variable signal_layers {output_port {M2 M6} routing_unit {M2 M7}}
  variable clock_trunk_layers {output_port {M5 M6} routing_unit {M6 M7}}
  variable clock_leaf_layers {M2 M4}
  variable supply_only_layers {M8 M9}
}

# The session's corner role, as sign-off sets it: slow, typical or fast
proc grade::role {} {
  if {[info exists ::SIGNOFF_ROLE]} {
    set role $::SIGNOFF_ROLE
  } elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
  } else {
    error "grade: SIGNOFF_ROLE is not set, so the corner's derates are unknown"
  }
  if {$role ni {slow typical fast}} {
    error "grade: SIGNOFF_ROLE is $role, not slow, typical or fast"
  }
  return $role
}

# Slew limits and derates of one corner, after the clocks exist
proc grade::constrain {} {
  variable max_transition_data
  variable max_transition_clock
  variable ocv
  variable aging_late
  variable hold_clock_late
  variable typical_view
  variable typical_view_macros

  set role [role]

  set_max_transition $max_transition_data [current_design]
  set_max_transition -clock_path $max_transition_clock [all_clocks]

  # OCV on cells and nets, clock and data
  set_timing_derate -early [expr {1 - $ocv}]
  set_timing_derate -late [expr {1 + $ocv}]

  # Aging at SS slows every cell late; at FF it slows the capture clock of hold checks
  set aging 0
  if {$role eq "slow"} {
    set aging $aging_late
    set_timing_derate -late -cell_delay [expr {1 + $ocv + $aging_late}]
  } elseif {$role eq "fast"} {
    set_timing_derate -late -cell_delay -clock [expr {1 + $ocv + $hold_clock_late}]
  }

  # The SRAM views are typical only, so their derate replaces OCV and aging adds to it at SS.
  # An empty cell list would derate the whole design, so a macro that is not loaded is skipped.
  foreach name $typical_view_macros {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] == 0} {
      continue
    }
    set_timing_derate -early -cell_delay [expr {1 - $typical_view}] $cells
    set_timing_derate -late -cell_delay [expr {1 + $typical_view + $aging}] $cells
  }
}
