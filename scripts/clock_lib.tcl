# Helpers shared by our own sta timing scripts

set passed 0
set failed 0
proc expect {name condition detail} {
  global passed failed report
  if {[uplevel 1 [list expr $condition]]} {
    set line "pass  $name"
    incr passed
  } else {
    set line "FAIL  $name: $detail"
    incr failed
  }
  puts $line
  if {[info exists report]} {
    puts $report $line
  }
}

# sta ends with status 0 after an error in its script, so the body runs under catch
proc run_guarded {body} {
  global failed report
  if {[catch {uplevel #0 $body} message]} {
    set line "FAIL  run: [lindex [split $message \n] 0]"
    puts $line
    puts stderr $message
    if {[info exists report]} {
      catch {puts $report $line}
      catch {close $report}
    }
    exit 2
  }
  exit [expr {$failed > 0}]
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc need_file {path} {
  if {![file readable $path]} {
    error "missing input $path"
  }
  return $path
}

# Cell and macro Liberty of one corner, as flow/lib/session.tcl reads them
proc read_corner_libs {corner} {
  # Every cell Liberty has arcs from output ports, which OpenSTA reports a few hundred times
  if {[info commands suppress_message] ne ""} {
    suppress_message STA 1212
  } else {
    suppress_msg 1212
  }
  namespace eval ::platform {}
  source [need_file [env_or PLATFORM build/platform]/platform.tcl]
  foreach lib [concat [dict get $platform::libs $corner] $platform::macro_libs] {
    read_liberty $lib
  }
}

# Run a command and return what it printed, so that warnings can be counted
proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    error "$message\n$output"
  }
  return $output
}

# The SDC of one mode at one corner, with the clock tree counted as built.
# OpenSTA only warns about names that match nothing, so those warnings stop the run.
proc read_mode_sdc {sdc mode corner} {
  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
  set output [captured [list read_sdc [need_file $sdc]]]
  puts -nonewline $output
  set unmatched [regexp -all -inline -line {^.*(not found|no valid objects).*$} $output]
  if {[llength $unmatched] > 0} {
    error "$sdc names objects that do not exist:\n[join $unmatched \n]"
  }
  set_propagated_clock [all_clocks]
}

proc value_or {values key default} {
  if {[dict exists $values {*}$key]} {
    return [dict get $values {*}$key]
  }
  return $default
}

proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

# Pin transition that clocks a register or latch
proc active_edge {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set name [[lindex [$edge timing_arcs] 0] from_edge_name]
        $edges finish
        return $name
      }
    }
    $edges finish
  }
  return ""
}

# Latency of a register's active clock edge, per clock: arrival at the pin less the time
# of the source edge, so that an inverted branch counts from the falling edge
proc pin_latency {pin side} {
  set edge [active_edge $pin]
  if {$edge eq ""} {
    return {}
  }
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
      continue
    }
    set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [ps [expr {[$path arrival] - [[sta::find_clock $clock] time $source_edge]}]]
    if {![dict exists $found $clock] || ($side eq "max" ? $time > [dict get $found $clock] : $time < [dict get $found $clock])} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Late arrival of a clock's rising edge at its source port. The SDC's driving cell adds its
# own delay there, which the insertion delay from the pin leaves out.
proc source_arrival {clock} {
  set clock [get_clocks $clock]
  set vertex [lindex [[lindex [$clock sources] 0] vertices] 0]
  set found 0.0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> name] && $name eq [get_name $clock]} {
      set found [expr {max($found, [ps [expr {[$path arrival] - [$clock time rise]}]])}]
    }
  }
  $paths finish
  return $found
}

# Register clock pins, without clock gates and macros
proc register_clock_pins {} {
  set macros {output_port fakeram7_64x256 fakeregfile_64x64}
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master] || $master in $macros} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

source flow/lib/clock_nets.tcl
