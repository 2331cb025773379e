# Trial script of run P60w (runs/output_port_closure.rst, "Best round of the clock layer
# repair kept (P60 to P61e)"). It is not part of the flow and no make target calls it.
#
# It reads a routed database (IN) and checks that the clock layer repair takes back a round
# exactly. The clock nets off their layers are routed again once, as a repair round does, and
# then get back their wires and guides from the copies made before (saved_wires and
# restore_wires, saved_guides and restore_guides). Every net's wire is compared code by code
# with the database as read, and so are the guides and drt's DRC check of the whole block.
# The same round is then routed again on the restored database and must give the same wires
# and the same DRC report as the first time. The nets' wires right after the first round must
# differ from the database as read, or the comparison would prove nothing.
# The detailed router keeps its own copy of the design, read once a session, so before each
# route and each check it reads the design again (pin_access).
# Run from the repository with LEVEL, RESULTS, PLATFORM, THREADS and IN set, as
#   openroad -no_init -exit runs/trials/wire_restore.tcl

foreach part {session checks report clock route} {
  source flow/lib/$part.tcl
}
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM)
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

read_platform_corners {SS FF}
read_db $::env(IN)
read_constraints [dict get $constraints func] func SS
set_routing_layers -signal [join $routing_layers -] -clock [join $clock_trunk_layers -]
file mkdir $results/reports
set block [ord::get_db_block]

proc wire_codes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set codes {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  return $codes
}

proc all_wire_codes {} {
  set codes {}
  foreach net [[ord::get_db_block] getNets] {
    dict set codes [$net getName] [wire_codes $net]
  }
  return $codes
}

# The router and restore_guides give a net's guides back in another order, so each net's
# guides are compared as a sorted list
proc all_guides {} {
  set guides {}
  dict for {name list} [saved_guides [lmap net [[ord::get_db_block] getNets] {$net getName}]] {
    dict set guides $name [lsort $list]
  }
  return $guides
}

proc destroy_wires {names} {
  foreach name $names {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# Names whose entry differs between two snapshots
proc differing {before after} {
  set names {}
  dict for {name value} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $value} {
      lappend names $name
    }
  }
  return $names
}

# Markers of a DRC report as a sorted list, since the checker's threads write them in any order
proc markers_of {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set markers {}
  foreach record [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    lappend markers [string trim $record]
  }
  return [lsort $markers]
}

# One repair round on the given nets, as repair_clock_layers routes it
proc repair_round {found report} {
  global clock_trunk_layers
  set names [dict create trunk {} leaf {}]
  set obstructions {}
  dict for {name entry} $found {
    dict lappend names [lindex $entry 0] $name
    foreach segment [lindex $entry 2] {
      lassign $segment layer - xl yl xh yh
      lappend obstructions [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
                              $xl $yl $xh $yh]
    }
  }
  set growth [ord::microns_to_dbu 1.2]
  grow_guides [dict get $names trunk] [layer_span $clock_trunk_layers] $growth
  grow_guides [dict get $names leaf] [layer_span $grade::clock_leaf_layers] $growth
  destroy_wires [dict keys $found]
  pin_access
  set markers [reroute_nets [dict keys $found] $report 20]
  remove_obstructions $obstructions
  return $markers
}

set faults {}
set found [off_layer_clock_nets $clock_trunk_layers $grade::clock_leaf_layers 1.0]
set names [dict keys $found]
if {[llength $names] == 0} {
  error "no clock net is off its layers in $::env(IN)"
}
puts "restore: [llength $names] clock nets off their layers: $names"

drt::check_drc -output_file $results/reports/restore_read.drc.rpt
set nets_read [llength [$block getNets]]
set wires_read [all_wire_codes]
set guides_read [all_guides]

# First round, and its undo
set copies [saved_wires $names]
set guide_copies [saved_guides $names]
set markers_first [repair_round $found $results/reports/restore_first.drc.rpt]
set wires_first [all_wire_codes]
set changed [differing $wires_read $wires_first]
puts "restore: first round, $markers_first violations, [llength $changed] nets changed: [lrange $changed 0 9]"
set unchanged [lmap name $names {if {$name in $changed} continue; set name}]
if {[llength $unchanged] == [llength $names]} {
  lappend faults "the round changed none of the nets it routed"
}
restore_wires $copies
restore_guides $guide_copies

set wrong_wires [differing $wires_read [all_wire_codes]]
set wrong_guides [differing $guides_read [all_guides]]
puts "restore: after the undo, [llength $wrong_wires] wires and [llength $wrong_guides] guide sets differ from the\
  database as read: [lrange [concat $wrong_wires $wrong_guides] 0 9]"
if {[llength $wrong_wires] > 0 || [llength $wrong_guides] > 0} {
  lappend faults "undo left [llength $wrong_wires] wires and [llength $wrong_guides] guide sets changed"
}
if {[llength [$block getNets]] != $nets_read || [$block findNet clock_repair_scratch] ne "NULL"} {
  lappend faults "net count [llength [$block getNets]] against $nets_read after the undo"
}
pin_access
drt::check_drc -output_file $results/reports/restore_undone.drc.rpt
if {[markers_of $results/reports/restore_undone.drc.rpt] ne [markers_of $results/reports/restore_read.drc.rpt]} {
  lappend faults "DRC check after the undo differs from the database as read"
}
puts "restore: DRC check, [marker_count $results/reports/restore_read.drc.rpt] markers as read,\
  [marker_count $results/reports/restore_undone.drc.rpt] after the undo"

# Copies not taken back go with a scratch net
set spare [saved_wires $names]
discard_wires $spare
if {[llength [$block getNets]] != $nets_read || [differing $wires_read [all_wire_codes]] ne ""} {
  lappend faults "discarding copies changed the block"
}

# The same round again on the restored database
set markers_second [repair_round $found $results/reports/restore_second.drc.rpt]
set wrong_second [differing $wires_first [all_wire_codes]]
puts "restore: second round, $markers_second violations, [llength $wrong_second] wires differ from the first round's"
if {[llength $wrong_second] > 0} {
  lappend faults "the round routed again on the restored database gave [llength $wrong_second] other wires"
}
if {[markers_of $results/reports/restore_second.drc.rpt] ne [markers_of $results/reports/restore_first.drc.rpt]} {
  lappend faults "the round routed again on the restored database gave another DRC report"
}

foreach fault $faults {
  puts "restore: FAIL $fault"
}
puts "restore: [expr {[llength $faults] == 0 ? "PASS" : "FAIL"}]"
exit [expr {[llength $faults] > 0}]
