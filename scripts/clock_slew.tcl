# Slew at every pin of the clock network of one level, one mode and corner per sta session

set level [env_or LEVEL output_port]
set mode [env_or MODE func]
set corner [env_or CORNER SS]
set level_dir [env_or LEVEL_DIR build/$level]
set netlist [env_or NETLIST $level_dir/6_final.v]
set spef [env_or SPEF $level_dir/6_final.spef]
set sdc [env_or SDC flow/$level/$mode.sdc]
set out_dir [env_or OUT_DIR build/$level/reports/clock_slew]
set slew_limit [env_or SLEW_LIMIT 60]

file mkdir $out_dir
set report [open $out_dir/${mode}_$corner.rpt w]
puts $report "Clock network slew of $level, mode $mode, corner $corner"
puts $report "$netlist, $spef"
puts $report ""

read_corner_libs $corner
if {$level eq "routing_unit"} {
  read_liberty [need_file [env_or PARTITION_VIEWS build/output_port/views]/output_port_$corner.lib]
}
read_verilog [need_file $netlist]
link_design $level

set spef_output [captured [list read_spef [need_file $spef]]]
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_output]
foreach line $spef_warnings {
  puts $report "  $line"
}
expect "parasitics match the netlist" {[llength $spef_warnings] == 0} \
  "[llength $spef_warnings] SPEF warnings, listed in the report"

read_mode_sdc $sdc $mode $corner

# Worst slew of each pin, rise or fall, late
set results [dict create level $level mode $mode corner $corner]
set total_over 0
foreach {clock pins} [clock_network_pins] {
  set slews {}
  foreach pin $pins {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
  }
  set slews [lsort -real -decreasing -index 0 $slews]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $slew_limit} {
      incr over
    }
  }
  incr total_over $over
  set worst [lindex $slews 0 0]
  dict set results ${clock}_pins [llength $pins]
  dict set results ${clock}_worst_ps [format %.1f $worst]
  dict set results ${clock}_over $over

  puts $report "$clock: [llength $pins] pins, $over over $slew_limit ps, worst ten (ps):"
  foreach entry [lrange $slews 0 9] {
    puts $report [format "  %7.1f  %s" {*}$entry]
  }
  puts $report ""
  expect "$clock network reaches registers" {[llength $pins] > 1} "the clock drives nothing"
  expect "$clock slew" {$over == 0} [format "%d pins over %s ps, worst %.1f ps at %s" $over $slew_limit $worst [lindex $slews 0 1]]
}
dict set results over $total_over

dict set results failed $failed
puts $report "result $results"
close $report

set handle [open $out_dir/${mode}_$corner.result w]
puts $handle $results
close $handle
puts "clock slew $level $mode $corner: $results"
