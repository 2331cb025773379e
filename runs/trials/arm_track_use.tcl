# Track use of M2 to M4 over a window of a routed database, a row of bins a line, and the
# segments of leaf clock nets above M4, for runs/trials/track_use_picture.py.
# Environment: DATABASE, WINDOW (x0 y0 x1 y1 in um), OUT_FILE.
source flow/lib/clock_nets.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
lassign $::env(WINDOW) x0 y0 x1 y1
set bin 1.08
set columns [expr {int(ceil(($x1 - $x0) / $bin))}]
set rows [expr {int(ceil(($y1 - $y0) / $bin))}]
set layers {M2 M3 M4}

# Track capacity of one bin, in um of wire
set capacity 0.0
foreach name $layers {
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $name] getPitch]]
  set capacity [expr {$capacity + $bin / $pitch * $bin}]
}

set strays {}
set use [lrepeat [expr {$columns * $rows}] 0.0]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  # A clock net is a leaf where it reaches anything but a buffer, an inverter, a clock gate or
  # a partition, whose clock pin starts a tree of its own
  set leaf 0
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|CKINV|ICG|output_port$)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
      }
    }
  }
  foreach segment [wire_segments $net] {
    lassign $segment layer length xl yl xh yh
    if {$leaf && $layer ni $layers && $length > 1.0} {
      set box [lmap value [list $xl $yl $xh $yh] {ord::dbu_to_microns $value}]
      lassign $box left bottom right top
      if {$right > $x0 && $left < $x1 && $top > $y0 && $bottom < $y1} {
        lappend strays $box
      }
    }
    if {$layer ni $layers} {
      continue
    }
    set xl [expr {[ord::dbu_to_microns $xl] - $x0}]
    set xh [expr {[ord::dbu_to_microns $xh] - $x0}]
    set yl [expr {[ord::dbu_to_microns $yl] - $y0}]
    set yh [expr {[ord::dbu_to_microns $yh] - $y0}]
    set horizontal [expr {$xh - $xl >= $yh - $yl}]
    set low [expr {$horizontal ? $xl : $yl}]
    set high [expr {$horizontal ? $xh : $yh}]
    set across [expr {$horizontal ? ($yl + $yh) / 2 : ($xl + $xh) / 2}]
    set lane [expr {int(floor($across / $bin))}]
    if {$lane < 0 || $lane >= ($horizontal ? $rows : $columns)} {
      continue
    }
    for {set cell [expr {max(0, int(floor($low / $bin)))}]} \
      {$cell < ($horizontal ? $columns : $rows) && $cell * $bin < $high} {incr cell} {
      set overlap [expr {min($high, ($cell + 1) * $bin) - max($low, $cell * $bin)}]
      set index [expr {$horizontal ? $lane * $columns + $cell : $cell * $columns + $lane}]
      lset use $index [expr {[lindex $use $index] + $overlap}]
    }
  }
}

set out [open $::env(OUT_FILE) w]
puts $out "grid $columns $rows $x0 $y0 $bin"
for {set row 0} {$row < $rows} {incr row} {
  puts $out [join [lmap value [lrange $use [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]] {
    format %.2f [expr {$value / $capacity}]
  }] " "]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $out "macro [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]"
  }
}
foreach stray $strays {
  puts $out "stray $stray"
}
close $out
