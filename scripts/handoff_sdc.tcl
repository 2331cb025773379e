# Stand-alone SDC of one level, mode and corner for the hand-off

source flow/lib/session.tcl
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM)
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

# The top's setup loops over the corners with this name, so it is set afterwards
set corner $::env(CORNER)
set mode $::env(MODE)
set sdc [dict get $constraints $mode]
set database $results/6_final.odb

# The kit's clock gates give their falling-only CLK to GCLK arc the condition
# (ENA) + (!ENA * SE), which is true with scan_en held high in shift and then disables the
# rising arc, so the gated registers drop out of the mean clock arrival. Sign-off reads a
# copy of the Liberty without that condition, and so does this session, so that it picks
# the same registers as sign-off in shift too.
file mkdir $results/handoff_liberty
rename read_liberty handoff_read_liberty
proc read_liberty {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count > 0} {
    set file $::results/handoff_liberty/[file tail $file]
    set handle [open $file.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $file.[pid] $file
  }
  handoff_read_liberty $file
}

# Layout and parasitics go in before the SDC, as in sign-off, because the register nearest
# the mean clock arrival is picked while the SDC is read and depends on the wires
read_platform $corner
rename read_liberty {}
rename handoff_read_liberty read_liberty
read_db $database
read_spef $results/6_final.spef

# Recorder of the constraint commands that the SDC runs, with the line of the SDC each one
# comes from. Commands that run inside another one (the SDC procs call each other) are not
# recorded again.
namespace eval handoff {
  variable records {}
  variable depth 0
  variable top_level_tcl {set lappend append unset incr for foreach if source global}
  variable commands {
    create_clock create_generated_clock delete_clock delete_generated_clock group_path
    set_case_analysis unset_case_analysis set_clock_gating_check set_clock_groups unset_clock_groups
    set_clock_latency unset_clock_latency set_clock_sense set_sense set_clock_transition
    unset_clock_transition set_clock_uncertainty unset_clock_uncertainty set_data_check
    unset_data_check set_disable_timing unset_disable_timing set_drive set_driving_cell
    set_false_path set_multicycle_path set_max_delay set_min_delay unset_path_exceptions
    set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
    unset_input_delay set_output_delay unset_output_delay set_input_transition set_load
    set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance
    set_min_capacitance set_max_fanout set_max_transition set_max_time_borrow
    set_min_pulse_width set_operating_conditions set_port_fanout_number set_propagated_clock
    unset_propagated_clock set_resistance set_timing_derate unset_timing_derate set_units
    set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
    set_wire_load_selection_group set_voltage set_assigned_delay set_assigned_check
    set_assigned_transition
  }
}

proc handoff::enter {command op} {
  variable depth
  variable records
  if {$depth == 0} {
    if {[info script] ne [file nativename $::sdc]} {
      error "[lindex $command 0] runs from [info script], not from $::sdc, and would be lost"
    }
    set name [namespace tail [lindex $command 0]]
    lappend records [list $::sta::include_line [list $name {*}[lrange $command 1 end]]]
  }
  incr depth
}

proc handoff::leave {args} {
  variable depth
  incr depth -1
}

proc handoff::traced {} {
  variable commands
  set found {}
  foreach name $commands {
    if {[info commands ::sta::$name] ne ""} {
      lappend found ::sta::$name
    }
  }
  return $found
}

# Read the SDC as sign-off does
foreach command [handoff::traced] {
  trace add execution $command enter handoff::enter
  trace add execution $command leave handoff::leave
}
set ::clock_tree_built 1
read_constraints $sdc $mode $corner
foreach command [handoff::traced] {
  trace remove execution $command enter handoff::enter
  trace remove execution $command leave handoff::leave
}

# Slack with the project SDC, for comparison with the written one
set_propagated_clock [all_clocks]
puts "Project SDC $sdc, $mode at $corner:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Object lists are written by name. A list that holds exactly the inputs, the outputs or the
# clocks of the design is written as all_inputs, all_outputs or all_clocks.
proc handoff::object_kind {word} {
  if {[llength $word] == 0} {
    return ""
  }
  set kinds {}
  foreach item $word {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> kind]} {
      return ""
    }
    lappend kinds $kind
  }
  set kinds [lsort -unique $kinds]
  if {[llength $kinds] > 1} {
    error "a list of [join $kinds {, }] objects has no single SDC query"
  }
  return $kinds
}

proc handoff::names {objects} {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

proc handoff::same_set {objects names} {
  return [expr {[lsort [handoff::names $objects]] eq [lsort $names]}]
}

proc handoff::object_query {word} {
  set kind [object_kind $word]
  if {$kind eq "Port" && [same_set $word [names [all_inputs]]]} {
    return {[all_inputs]}
  }
  if {$kind eq "Port" && [same_set $word [names [all_outputs]]]} {
    return {[all_outputs]}
  }
  if {$kind eq "Clock" && [same_set $word [names [all_clocks]]]} {
    return {[all_clocks]}
  }
  set query [dict get {
    Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets
    LibertyCell get_lib_cells LibertyPort get_lib_pins
  } $kind]
  set names {}
  foreach object $word {
    if {$kind eq "LibertyCell"} {
      set name [get_name [$object liberty_library]]/[get_name $object]
    } elseif {$kind eq "Clock"} {
      set name [get_name $object]
    } else {
      set name [get_full_name $object]
    }
    if {[regexp {[\s{}\\]} $name]} {
      error "object name '$name' can not be written inside braces"
    }
    lappend names $name
  }
  if {$kind eq "Port"} {
    set names [whole_buses $names]
  }

  # Long lists are wrapped at 90 characters
  set lines {}
  set line ""
  foreach name $names {
    if {$line ne "" && [string length "$line $name"] > 90} {
      lappend lines $line
      set line $name
    } else {
      set line [string trimleft "$line $name"]
    }
  }
  lappend lines $line
  set list [join $lines " \\\n    "]
  if {![regexp {^[\w./*]+$} $list]} {
    set list "{$list}"
  }
  return "\[$query $list\]"
}

# Ports that make up a whole bus are written as the bus, in the place of its first bit
proc handoff::whole_buses {names} {
  set bits {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend bits $bus $name
    }
  }
  set whole {}
  dict for {bus members} $bits {
    if {[same_set [get_ports -quiet "$bus\[*\]"] $members]} {
      lappend whole $bus
    }
  }
  set written {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus] && $bus in $whole} {
      if {"$bus\[*\]" ni $written} {
        lappend written "$bus\[*\]"
      }
    } else {
      lappend written $name
    }
  }
  return $written
}

proc handoff::word {word} {
  if {[object_kind $word] ne ""} {
    return [object_query $word]
  }
  if {[string is double -strict $word] && ![string is integer -strict $word]} {
    return [format %.12g $word]
  }
  return [list $word]
}

proc handoff::command_text {command} {
  set words [list [lindex $command 0]]
  set last [expr {[llength $command] - 1}]
  for {set index 1} {$index <= $last} {incr index} {
    set word [lindex $command $index]
    # current_design gives the design's name, which the limits take as their object
    if {$index == $last && $word eq [current_design] && [string match set_max_* [lindex $command 0]]} {
      lappend words {[current_design]}
    } else {
      lappend words [word $word]
    }
  }
  return [join $words]
}

# Register that each clock's port budgets count from
set references {}
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]+),(.*)$} $key -> clock pin
    dict set references $clock $pin
  }
}

# Commands of the SDC, split as read_sdc splits them: the last line of each is the line that
# the recorder saw
set handle [open $sdc]
set source_lines [split [read -nonewline $handle] \n]
close $handle
set chunks {}
set text ""
set number 0
foreach line $source_lines {
  incr number
  append text $line \n
  if {[string index $line end] ne "\\" && [info complete $text]} {
    lappend chunks [list $number $text]
    set text ""
  }
}

# The mean-arrival helper propagates the clocks one by one, which is written as one command
set written {}
foreach record $handoff::records {
  lassign $record number command
  if {[dict exists $written $number] && [llength $command] == 2 && [lindex $command 0] eq "set_propagated_clock"} {
    set previous [lindex [dict get $written $number] end]
    if {[llength $previous] == 2 && [lindex $previous 0] eq "set_propagated_clock"} {
      dict set written $number [lreplace [dict get $written $number] end end \
        [list set_propagated_clock [concat [lindex $previous 1] [lindex $command 1]]]]
      continue
    }
  }
  dict lappend written $number $command
}

# Comments and constraint commands in the order of the SDC. Tcl that only sets variables, and
# the source commands, are left out, and every value is written as the SDC received it.
set role [corner_role $corner]
set out_lines [list "# Written by scripts/handoff_sdc.tcl from $sdc and $database, $corner corner ($role)"]
foreach chunk $chunks {
  lassign $chunk number text
  set text [string trimright $text \n]
  regexp {^\s*(\S*)} $text -> first
  if {[string trim $text] eq "" || [string index [string trimleft $text] 0] eq "#"} {
    lappend out_lines $text
    continue
  }
  if {[dict exists $written $number]} {
    foreach command [dict get $written $number] {
      lappend out_lines [handoff::command_text $command]
    }
  } elseif {$first ni $handoff::top_level_tcl} {
    error "$sdc line $number: $first set no constraint that could be written"
  }
  foreach {-> clock} [regexp -all -inline {at_mean_arrival\s+([^\s\]]+)} $text] {
    if {[dict exists $references $clock]} {
      lappend out_lines "# Register nearest the mean arrival of $clock: [dict get $references $clock]"
    }
  }
}

# One blank line between groups
set lines {}
foreach line $out_lines {
  if {$line eq "" && ([llength $lines] == 0 || [lindex $lines end] eq "")} {
    continue
  }
  lappend lines $line
}
if {[lindex $lines end] eq ""} {
  set lines [lrange $lines 0 end-1]
}

file mkdir $results/views
set out $results/views/${level}_${mode}_$corner.sdc
set handle [open $out w]
puts $handle [join $lines \n]
close $handle
puts "Wrote $out, [llength $handoff::records] constraint commands"
