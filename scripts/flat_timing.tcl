# Flat timing of both levels, one mode and corner per sta session

set mode [env_or MODE func]
set corner [env_or CORNER SS]
set top_dir [env_or TOP_DIR build/routing_unit]
set partition_dir [env_or PARTITION_DIR build/output_port]
set top_netlist [env_or TOP_NETLIST $top_dir/6_final.v]
set top_spef [env_or TOP_SPEF $top_dir/6_final.spef]
set partition_netlist [env_or PARTITION_NETLIST $partition_dir/6_final.v]
set partition_spef [env_or PARTITION_SPEF $partition_dir/6_final.spef]
set sdc [env_or SDC flow/routing_unit/$mode.sdc]
set out_dir [env_or OUT_DIR $top_dir/reports/flat_timing]
set skew_limit [env_or SKEW_LIMIT 100]
set insertion_limit [env_or INSERTION_LIMIT 595]

file mkdir $out_dir
set report [open $out_dir/${mode}_$corner.rpt w]
puts $report "Flat timing, mode $mode, corner $corner"
puts $report "top $top_netlist, $top_spef"
puts $report "partition $partition_netlist, $partition_spef"
puts $report ""

# Netlists, linked through the partition's own module
read_corner_libs $corner
read_verilog [need_file $partition_netlist]
read_verilog [need_file $top_netlist]
link_design routing_unit

# Parasitics of the top, then of each copy of the partition
set partitions [get_cells -filter "ref_name == output_port" *]
set partition_names [lsort [lmap cell $partitions {get_full_name $cell}]]
puts $report "partition copies: $partition_names"
expect "partition copies linked" {[llength $partitions] > 0} "the top netlist instantiates no output_port"

set spef_output [captured [list read_spef [need_file $top_spef]]]
foreach name $partition_names {
  append spef_output [captured [list read_spef -path $name [need_file $partition_spef]]]
}
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_output]
foreach line $spef_warnings {
  puts $report "  $line"
}
expect "parasitics match the netlists" {[llength $spef_warnings] == 0} \
  "[llength $spef_warnings] SPEF warnings, listed in the report"

read_mode_sdc $sdc $mode $corner

# Every driven net has its parasitics. An output with no net or no load (an unused output,
# a dummy load of the tree) has nothing to annotate, so it is left out of the count.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
puts $report $annotation
set unannotated {}
set partial -1
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line]} {
    set section whole
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      lappend unannotated $name
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend unannotated $name
    }
  }
}
expect "parasitics cover every net" {$partial == 0 && [llength $unannotated] == 0} \
  "[llength $unannotated] driven nets without parasitics and [expr {max($partial, 0)}] partly annotated, listed in the report"

# Setup and hold
set results [dict create mode $mode corner $corner]
foreach {check side} {setup max hold min} {
  set worst [ps [sta::worst_slack_cmd $side]]
  set total [ps [sta::total_negative_slack_cmd $side]]
  dict set results ${check}_wns_ps [format %.1f [expr {min($worst, 0.0)}]]
  dict set results ${check}_worst_slack_ps [format %.1f $worst]
  dict set results ${check}_tns_ps [format %.1f $total]
  expect "$check slack" {$worst >= 0} [format "worst %.1f ps, total %.1f ps" $worst $total]
}
puts $report ""
puts $report [captured {report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}]
puts $report [captured {report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1}]

# Insertion delay and skew at the registers of both levels, late arrivals
set latest {}
set earliest {}
set counts {}
foreach pin [register_clock_pins] {
  dict for {clock time} [pin_latency $pin max] {
    dict incr counts $clock
    set name [get_full_name $pin]
    if {![dict exists $latest $clock] || $time > [lindex [dict get $latest $clock] 0]} {
      dict set latest $clock [list $time $name]
    }
    if {![dict exists $earliest $clock] || $time < [lindex [dict get $earliest $clock] 0]} {
      dict set earliest $clock [list $time $name]
    }
  }
}
puts $report "Clock latency from the clock pin to the registers (late, ps)"
puts $report [format "%-10s %8s %10s %10s %8s  %s" clock registers earliest latest skew "latest pin"]
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
  if {![dict exists $counts $clock]} {
    expect "$clock reaches registers" 0 "no register clock pin has a propagated $clock arrival"
    continue
  }
  set source [source_arrival $clock]
  lassign [dict get $latest $clock] late late_pin
  lassign [dict get $earliest $clock] early early_pin
  set late [expr {$late - $source}]
  set early [expr {$early - $source}]
  set skew [expr {$late - $early}]
  puts $report [format "%-10s %8d %10.1f %10.1f %8.1f  %s" $clock [dict get $counts $clock] $early $late $skew $late_pin]
  puts $report [format "%-10s %8s %10s %10s %8s  earliest %s" "" "" "" "" "" $early_pin]
  dict set results ${clock}_insertion_ps [format %.1f $late]
  dict set results ${clock}_skew_ps [format %.1f $skew]
  expect "$clock insertion delay" {$late <= $insertion_limit} [format "%.1f ps at %s, over %s ps" $late $late_pin $insertion_limit]
  expect "$clock skew" {$skew <= $skew_limit} [format "%.1f ps (%s to %s), over %s ps" $skew $early_pin $late_pin $skew_limit]
}

dict set results failed $failed
puts $report ""
puts $report "result $results"
close $report

set handle [open $out_dir/${mode}_$corner.result w]
puts $handle $results
close $handle
puts "flat timing $mode $corner: $results"
