# Libraries, netlist and constraints of one OpenROAD session

source flow/grade/grade.tcl

proc corner_role {corner} {
  return [dict get {SS slow TT typical FF fast} $corner]
}

# Cell and macro views of one corner, with the level's own blocks
proc read_platform {corner} {
  global platform_dir block_lefs block_libs
  namespace eval ::platform {}
  source $platform_dir/platform.tcl

  # Every cell Liberty has arcs from output ports, which OpenSTA reports a few hundred times
  suppress_message STA 1212

  read_lef $platform::tech_lef
  foreach lef [concat $platform::cell_lefs $platform::macro_lefs $block_lefs] {
    read_lef $lef
  }
  foreach lib [concat [dict get $platform::libs $corner] $platform::macro_libs] {
    read_liberty $lib
  }
  foreach lib [dict get $block_libs $corner] {
    read_liberty $lib
  }
}

# The port budgets of the SDC count from the register at the mean clock arrival, which the
# SDC picks as it is read. Read before the wires' parasitics, it picks another register than
# sign-off does, and hold on the inputs then reads about 19 ps better than at sign-off. A
# stage that loads new parasitics therefore reads the functional SDC again.
proc reread_constraints {} {
  read_constraints [dict get $::constraints func] func SS
  set_propagated_clock [all_clocks]
}

# The SDC of one mode at one corner, with sign-off's variables. A name in it that matches
# nothing only warns in OpenSTA, so the warnings are caught here and stop the stage.
proc read_constraints {sdc mode corner} {
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [corner_role $corner]

  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    error "$sdc: $message"
  }

  set unmatched {}
  foreach line [split $output \n] {
    if {[regexp {not found|no valid objects} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
}
