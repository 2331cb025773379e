# Aging derates of one level's SDC at one mode and corner, as the timer receives them

set level [env_or LEVEL output_port]
set mode [env_or MODE func]
set corner [env_or CORNER SS]
set level_dir [env_or LEVEL_DIR build/$level]
set netlist [env_or NETLIST $level_dir/6_final.v]
set sdc [env_or SDC flow/$level/$mode.sdc]
set out_dir [env_or OUT_DIR build/$level/reports/derates]

file mkdir $out_dir
set report [open $out_dir/${mode}_$corner.rpt w]
puts $report "Global derates of $sdc at $corner"

read_corner_libs $corner
if {$level eq "routing_unit"} {
  read_liberty [need_file [env_or PARTITION_VIEWS build/output_port/views]/output_port_$corner.lib]
}
read_verilog [need_file $netlist]
link_design $level

# OpenSTA has no query for derates, so every global one is recorded on its way in
set ::derates {}
rename ::sta::set_timing_derate_cmd ::sta::set_timing_derate_recorded
proc ::sta::set_timing_derate_cmd {type path_type transition side value} {
  set transitions [expr {$transition eq "rise_fall" ? {rise fall} : [list $transition]}]
  set sides [expr {$side eq "min_max" ? {early late} : [list [dict get {min early max late early early late late} $side]]}]
  foreach one $transitions {
    foreach edge $sides {
      dict set ::derates [list $type $path_type $edge $one] $value
    }
  }
  ::sta::set_timing_derate_recorded $type $path_type $transition $side $value
}

set ::clock_tree_built 0
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
read_sdc [need_file $sdc]

foreach key [lsort [dict keys $::derates]] {
  puts $report [format "  %-40s %s" $key [dict get $::derates $key]]
}

# Late cell derate each corner must carry: OCV alone, or OCV and 6% aging
set expected [dict get {
  SS {clk 1.11 data 1.11}
  TT {clk 1.05 data 1.05}
  FF {clk 1.11 data 1.05}
} $corner]
set results [dict create level $level mode $mode corner $corner]
dict for {path_type value} $expected {
  set found {}
  foreach transition {rise fall} {
    set key [list cell_delay $path_type late $transition]
    lappend found [expr {[dict exists $::derates $key] ? [dict get $::derates $key] : "none"}]
  }
  set found [lsort -unique $found]
  dict set results late_cell_${path_type} [join $found /]
  expect "late $path_type cell derate at $corner" {[llength $found] == 1 && $found ne "none" && abs($found - $value) < 1e-6} \
    "[join $found /], expected $value"
}

dict set results failed $failed
puts $report "result $results"
close $report

set handle [open $out_dir/${mode}_$corner.result w]
puts $handle $results
close $handle
