# Pin rows along the die edges

# Port names that match the patterns, bits in order. A pattern that matches nothing stops the stage.
proc port_names {args} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $args {
    set found {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {[llength $found] == 0} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

# Bit k of every list, then bit k + 1
proc interleave {args} {
  set merged {}
  set length [tcl::mathfunc::max {*}[lmap list $args {llength $list}]]
  for {set k 0} {$k < $length} {incr k} {
    foreach list $args {
      if {$k < [llength $list]} {
        lappend merged [lindex $list $k]
      }
    }
  }
  return $merged
}

# Pins spread evenly between from and to (um along the side), the layers taken in turn
proc place_pin_row {names side from to layers} {
  set tech [ord::get_db_tech]
  set die [[ord::get_db_block] getDieArea]
  set count [llength $names]
  set step [expr {double($to - $from) / $count}]

  foreach layer $layers {
    set pitch [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]
    if {$step * [llength $layers] < $pitch} {
      error "$count pins do not fit on $side from $from to $to on $layers"
    }
  }

  # Every pin moves by up to half a pitch onto its track, which is expected here
  suppress_message PPL 70
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set along [expr {$from + ($index + 0.5) * $step}]
    set width [ord::dbu_to_microns [[$tech findLayer $layer] getWidth]]
    switch $side {
      north {
        set location [list $along [ord::dbu_to_microns [$die yMax]]]
        set size [list $width 0.2]
      }
      south {
        set location [list $along [ord::dbu_to_microns [$die yMin]]]
        set size [list $width 0.2]
      }
      east {
        set location [list [ord::dbu_to_microns [$die xMax]] $along]
        set size [list 0.2 $width]
      }
      west {
        set location [list [ord::dbu_to_microns [$die xMin]] $along]
        set size [list 0.2 $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}
