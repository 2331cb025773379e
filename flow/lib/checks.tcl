# Checks that stop a stage

proc fail_on {title faults} {
  if {[llength $faults] > 0} {
    set shown [lrange $faults 0 49]
    error "$title: [llength $faults] found\n  [join $shown "\n  "]"
  }
}

# Macros inside the core, on the manufacturing grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set faults {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {![$inst isPlaced]} {
      lappend faults "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    foreach coordinate [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
      if {$coordinate % $grid != 0} {
        lappend faults "$name is off the manufacturing grid at [ord::dbu_to_microns $coordinate]"
        break
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lappend macros $inst
  }

  for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set second [[lindex $macros $j] getBBox]
      if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
          [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  fail_on "illegal macros" $faults
}

# Every supply pin on a net of its kind, and every supply net a connected grid
proc check_supply_pins {nets} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getSigType] ne $kind} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  fail_on "unconnected supply pins" $faults

  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      error "supply net $net: $message"
    }
  }
}

proc check_pins_placed {} {
  set faults {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend faults "[$bterm getName] has no place"
    }
  }
  fail_on "unplaced pins" $faults
}

proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set output [utl::teeStringEnd]
  if {[regexp {There (is|are) [0-9]+ unconstrained endpoints?} $output found]} {
    error "timing: $found"
  }
}
