# Wire length of every clock net by layer, trunks against leaves, from the routed database

source flow/grade/grade.tcl

set level [env_or LEVEL output_port]
set level_dir [env_or LEVEL_DIR build/$level]
set database [env_or DATABASE $level_dir/6_final.odb]
set out_file [env_or OUT_FILE build/$level/reports/clock_trunks.rpt]
set access_limit [env_or ACCESS_LIMIT 1.0]

file mkdir [file dirname $out_file]
set report [open $out_file w]
puts $report "Clock trunks and leaves of $level, from $database"
puts $report ""

read_corner_libs TT
if {$level eq "routing_unit"} {
  read_liberty [need_file [env_or PARTITION_VIEWS build/output_port/views]/output_port_TT.lib]
}
read_db [need_file $database]

# The network is traced from the clock ports, so the clocks alone are defined
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set block [ord::get_db_block]
set layer_names {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [regexp {^M\d+$} [$layer getName]]} {
    lappend layer_names [$layer getName]
  }
}
proc layer_range {names low high} {
  return [lrange $names [lsearch $names $low] [lsearch $names $high]]
}
set trunk_layers [layer_range $layer_names {*}[dict get $grade::clock_trunk_layers $level]]
set leaf_layers [layer_range $layer_names {*}$grade::clock_leaf_layers]

# Nets of the clock network, trunks and leaves as the route stage takes them
set kinds {}
set clock_of {}
dict for {name entry} [clock_net_kinds] {
  dict set kinds $name [lindex $entry 0]
  dict set clock_of $name [lindex $entry 1]
}

# Each net's length by layer. A segment off the allowed layers no longer than the access
# limit is a pin access or a jog beside a pin: it is reported apart and does not fail.
set totals {}
set rows {}
set unrouted {}
foreach name [lsort [dict keys $kinds]] {
  set kind [dict get $kinds $name]
  set allowed [expr {$kind eq "trunk" ? $trunk_layers : $leaf_layers}]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "clock net $name is not in the database"
  }
  set segments [wire_segments $net]
  if {[llength $segments] == 0} {
    lappend unrouted $name
    continue
  }
  set by_layer {}
  set off 0.0
  set access 0.0
  foreach segment $segments {
    lassign $segment layer length
    dict set by_layer $layer [expr {[value_or $by_layer $layer 0.0] + $length}]
    dict set totals $kind $layer [expr {[value_or $totals [list $kind $layer] 0.0] + $length}]
    if {$layer ni $allowed} {
      if {$length <= $access_limit} {
        set access [expr {$access + $length}]
      } else {
        set off [expr {$off + $length}]
      }
    }
  }
  lappend rows [list $name $kind [dict get $clock_of $name] $by_layer $off $access]
}

set header [format "%-44s %-5s %-8s" net kind clock]
foreach layer $layer_names {
  append header [format " %8s" $layer]
}
append header [format " %8s %8s" off access]
foreach kind {trunk leaf} {
  puts $report "[string totitle $kind] nets (um)"
  puts $report $header
  set count 0
  set off_count 0
  set off_total 0.0
  foreach row $rows {
    lassign $row name row_kind clock by_layer off access
    if {$row_kind ne $kind} {
      continue
    }
    incr count
    set line [format "%-44s %-5s %-8s" $name $kind $clock]
    foreach layer $layer_names {
      append line [format " %8.1f" [value_or $by_layer $layer 0.0]]
    }
    append line [format " %8.1f %8.1f" $off $access]
    if {$kind eq "trunk" || $off > 0} {
      puts $report $line
    }
    if {$off > 0} {
      incr off_count
      set off_total [expr {$off_total + $off}]
    }
  }
  set line [format "%-44s %-5s %-8s" total $kind ""]
  foreach layer $layer_names {
    append line [format " %8.1f" [value_or $totals [list $kind $layer] 0.0]]
  }
  puts $report $line
  set allowed [expr {$kind eq "trunk" ? $trunk_layers : $leaf_layers}]
  puts $report "$count $kind nets, $off_count with [format %.1f $off_total] um off [join $allowed /]"
  puts $report ""
  expect "$kind nets found" {$count > 0} "no clock net is a $kind"
  expect "$kind layers" {$off_count == 0} \
    [format "%d nets with %.1f um off %s, listed above" $off_count $off_total [join $allowed /]]
}
puts $report "Leaf nets that keep to their layers are counted in the totals only."
expect "clock nets routed" {[llength $unrouted] == 0} "[llength $unrouted] without wires: [lrange $unrouted 0 9]"
close $report
