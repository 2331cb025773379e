# Bad input for clock-trunks: the partition's placed clock tree with every clock net wired
# on M2, a straight run from the driver to each load. Run in openroad with the placed
# database in SOURCE_DB and the database to write in TARGET_DB.

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M2]

proc centre {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [$term getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

set count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [centre $term]
    } else {
      lappend loads [centre $term]
    }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    set driver [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {$driver eq "" || [llength $loads] == 0} {
    continue
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  lassign $driver x0 y0
  foreach load $loads {
    lassign $load x1 y1
    $encoder newPath $layer ROUTED
    $encoder addPoint $x0 $y0
    $encoder addPoint $x1 $y0
    $encoder addPoint $x1 $y1
  }
  $encoder end
  incr count
}
puts "wired $count clock nets on M2"
write_db $::env(TARGET_DB)
