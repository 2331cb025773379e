# Specification targets of one level that sign-off does not measure

set level [env_or LEVEL output_port]
set level_dir [env_or LEVEL_DIR build/$level]
set database [env_or DATABASE $level_dir/6_final.odb]
set floorplan [env_or FLOORPLAN build/$level/2_floorplan.odb]
set derate_dir [env_or DERATE_DIR build/$level/reports/derates]
set bench_report [env_or BENCH_REPORT build/signoff/bench_routing_unit/report.json]
set out_file [env_or OUT_FILE build/$level/reports/targets.rpt]

set slvt_limit 35.0
set start_utilization 46.0
set start_tolerance 2.0
set channel_limit 12.0
set latency_limit 12

file mkdir [file dirname $out_file]
set report [open $out_file w]
puts $report "Targets of $level"
puts $report "final $database, floorplan $floorplan"
puts $report ""

proc open_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db [need_file $file]
  return [[$db getChip] getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc area_um2 {block box} {
  return [expr {[um $block [$box dx]] * [um $block [$box dy]]}]
}

proc physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Cells, taps and macros over the core, fill left out
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  return [expr {100.0 * $used / [area_um2 $block [$block getCoreArea]]}]
}

set final [open_block $database]

# SLVT share of the standard cells, by count, with the area share beside it
set cells 0
set slvt 0
set cell_area 0.0
set slvt_area 0.0
foreach inst [$final getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} {
    continue
  }
  set area [expr {[um $final [$master getWidth]] * [um $final [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
    set slvt_area [expr {$slvt_area + $area}]
  }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
puts $report [format "SLVT cells       %6d of %6d  %5.1f%% (area %5.1f%%)" $slvt $cells $share \
                [expr {$cell_area > 0 ? 100.0 * $slvt_area / $cell_area : 0.0}]]
expect "standard cells found" {$cells > 0} "$database holds no standard cell"
expect "SLVT share" {$share <= $slvt_limit} [format "%.1f%%, over %.0f%%" $share $slvt_limit]

# Utilization at the floorplan and in the final layout
set start [utilization [open_block $floorplan]]
set end [utilization $final]
puts $report [format "utilization      %5.1f%% at the floorplan, %5.1f%% final" $start $end]
if {$level eq "output_port"} {
  expect "starting utilization" {abs($start - $start_utilization) <= $start_tolerance} \
    [format "%.1f%%, not within %.0f points of %.0f%%" $start $start_tolerance $start_utilization]
}

# Aging derates, from the derate sessions of both modes at every corner
puts $report ""
puts $report "Late cell derates (clock, data)"
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set file $derate_dir/${mode}_$corner.result
    if {![file readable $file]} {
      expect "derates $mode $corner" 0 "$file is missing, so the session did not finish"
      continue
    }
    set handle [open $file]
    set results [read $handle]
    close $handle
    puts $report [format "  %-6s %-3s %6s %6s" $mode $corner [dict get $results late_cell_clk] [dict get $results late_cell_data]]
    expect "derates $mode $corner" {[dict get $results failed] == 0} "see $derate_dir/${mode}_$corner.rpt"
  }
}

if {$level eq "routing_unit"} {
  # Channels at the top. Each side of a partition faces the die edge or another partition
  # across a gap. A gap that holds a register file is an arm of logic, the others are plain
  # channels and may be at most 12 um wide.
  puts $report ""
  puts $report "Gaps beside the partitions (um)"
  set die [$final getDieArea]
  set boxes {}
  foreach inst [$final getInsts] {
    if {[[$inst getMaster] getName] eq "output_port"} {
      dict set boxes [$inst getName] [$inst getBBox]
    }
  }
  expect "four partitions" {[dict size $boxes] == 4} "found [dict size $boxes]"
  set regfiles {}
  foreach inst [$final getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
      lappend regfiles [$inst getBBox]
    }
  }

  # Gap from one side of a box to the nearest facing partition or the die edge, as a rectangle
  proc facing_gap {name box side boxes die} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    switch $side {
      west  {set gap [list [$die xMin] $y0 $x0 $y1]; set other die}
      east  {set gap [list $x1 $y0 [$die xMax] $y1]; set other die}
      south {set gap [list $x0 [$die yMin] $x1 $y0]; set other die}
      north {set gap [list $x0 $y1 $x1 [$die yMax]]; set other die}
    }
    dict for {other_name other_box} $boxes {
      if {$other_name eq $name} continue
      lassign [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]] u0 v0 u1 v1
      switch $side {
        west  {if {$u1 <= $x0 && $v0 < $y1 && $v1 > $y0 && $u1 > [lindex $gap 0]} {lset gap 0 $u1; set other $other_name}}
        east  {if {$u0 >= $x1 && $v0 < $y1 && $v1 > $y0 && $u0 < [lindex $gap 2]} {lset gap 2 $u0; set other $other_name}}
        south {if {$v1 <= $y0 && $u0 < $x1 && $u1 > $x0 && $v1 > [lindex $gap 1]} {lset gap 1 $v1; set other $other_name}}
        north {if {$v0 >= $y1 && $u0 < $x1 && $u1 > $x0 && $v0 < [lindex $gap 3]} {lset gap 3 $v0; set other $other_name}}
      }
    }
    return [list $other $gap]
  }

  set seen {}
  foreach name [lsort [dict keys $boxes]] {
    set box [dict get $boxes $name]
    foreach side {west east south north} {
      lassign [facing_gap $name $box $side $boxes $die] other gap
      set pair [lsort [list $name $other]]
      if {$other ne "die" && [dict exists $seen $pair]} {
        continue
      }
      dict set seen $pair 1
      lassign $gap g0 g1 g2 g3
      set width [um $final [expr {$side in {west east} ? $g2 - $g0 : $g3 - $g1}]]
      set holds 0
      foreach regfile $regfiles {
        if {[$regfile xMin] < $g2 && [$regfile xMax] > $g0 && [$regfile yMin] < $g3 && [$regfile yMax] > $g1} {
          incr holds
        }
      }
      set kind [expr {$holds > 0 ? "arm, $holds register files" : "plain"}]
      set label [expr {$other eq "die" ? "$name $side to the die edge" : "$name to $other"}]
      puts $report [format "  %-40s %7.2f  %s" $label $width $kind]
      if {$holds == 0} {
        expect "channel $label" {$width <= $channel_limit} [format "%.2f um, over %.0f um" $width $channel_limit]
      }
    }
  }

  # Latency from input link pin to output link pin without contention, from the bench run
  puts $report ""
  if {![file readable $bench_report]} {
    expect "bench latency" 0 "$bench_report is missing"
  } else {
    set handle [open $bench_report]
    set json [read $handle]
    close $handle
    if {![regexp {"top":\s*"routing_unit"} $json]} {
      expect "bench latency" 0 "$bench_report is not a run of routing_unit"
    } elseif {![regexp {"bench_latency_cycles":\s*([0-9.eE+-]+)} $json -> latency]} {
      expect "bench latency" 0 "$bench_report has no figure bench_latency_cycles"
    } else {
      puts $report "latency          $latency cycles, from $bench_report"
      expect "bench latency" {$latency <= $latency_limit} "$latency cycles, over $latency_limit"
    }
  }
}

puts $report ""
close $report
