# Sign-off's power sources for the top, from its floorplan (RESULTS, default build/routing_unit):
#   openroad -no_init -exit scripts/bump_sites.tcl

source flow/lib/session.tcl
set level routing_unit
set results [expr {[info exists ::env(RESULTS)] ? $::env(RESULTS) : "build/routing_unit"}]
source flow/$level/setup.tcl

read_db $results/2_floorplan.odb
set block [ord::get_db_block]
set die [$block getDieArea]
foreach size [list [$die dx] [$die dy]] {
  if {abs([ord::dbu_to_microns $size] - $die_size) > 0.001} {
    error "the floorplan's die is [ord::dbu_to_microns $size] um, the setup's $die_size um"
  }
}

# Pad centres of one rail along one axis, every pad wholly on the die
proc pad_centres {first} {
  global die_size bump_pitch bump_pad
  set centre [expr {$first - $bump_pitch * floor(($first - $bump_pad / 2) / $bump_pitch)}]
  set centres {}
  while {$centre + $bump_pad / 2 <= $die_size + 1e-6} {
    lappend centres $centre
    set centre [expr {$centre + $bump_pitch}]
  }
  return $centres
}

# Centre lines of a net's M9 straps
proc strap_centres {name} {
  set centres {}
  foreach wire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend centres [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                         [ord::dbu_to_microns [expr {[$box xMax] - [$box xMin]}]] \
                         [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $centres
}

# Four points on every strap of the pad's rail that lies wholly under the pad
set along {-6.0 -2.0 2.0 6.0}
set lines {}
lappend lines "# Power sources: the chip's bump pads (specification, Power), each fed at points along the"
lappend lines "# M9 straps of its own rail under it. Written by scripts/bump_sites.tcl from the top's"
lappend lines "# floorplan; run it again when the die, the bump rule or the mesh changes."
lappend lines "\[power\]"
foreach name {VDD VSS} {
  set straps [strap_centres $name]
  set pads [pad_centres [dict get $bump_centre $name]]
  lappend lines "sources.$name = \["
  foreach x $pads {
    foreach y $pads {
      set found 0
      foreach strap [lsort -real -index 0 $straps] {
        lassign $strap centre width low high
        if {abs($centre - $x) + $width / 2 > $bump_pad / 2 || $low > $y - $bump_pad / 2 || $high < $y + $bump_pad / 2} {
          continue
        }
        set points [lmap step $along { format {["M9", %.3f, %.3f]} $centre [expr {$y + $step}] }]
        lappend lines "  [join $points {, }],"
        incr found
      }
      if {$found == 0} {
        error "no $name strap on M9 lies under the pad at ($x, $y)"
      }
    }
  }
  lappend lines "\]"
  puts "bump_sites: $name [llength $pads] x [llength $pads] pads from [format %.3f [lindex $pads 0]] um"
}
lappend lines "# End of the generated power sources"

# Replace the old block in place, or add one at the end
set path signoff/routing_unit.toml
set handle [open $path]
set text [read $handle]
close $handle
set block_text "[join $lines \n]\n"
set start [string first "# Power sources: the chip's bump pads" $text]
if {$start >= 0} {
  set end_line "# End of the generated power sources\n"
  set end [string first $end_line $text $start]
  if {$end < 0} {
    error "$path: the generated block has no end line"
  }
  set text [string replace $text $start [expr {$end + [string length $end_line] - 1}] $block_text]
} else {
  set text "[string trimright $text \n]\n\n$block_text"
}
set handle [open $path w]
puts -nonewline $handle $text
close $handle
