# Late latency at SS to the mean register and to the partition clock pins, from a routed
# database with extracted parasitics, for the balance settings of flow/routing_unit/setup.tcl.
# Environment: DATABASE, and LEVEL=routing_unit RESULTS PLATFORM as for a flow stage.
foreach part {session checks report clock route} {
  source flow/lib/$part.tcl
}
set level routing_unit
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM)
source flow/$level/setup.tcl
set_thread_count 4
read_platform_corners {SS}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_constraints [dict get $constraints func] func SS
set_propagated_clock [all_clocks]
source $platform::kit/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform::kit/rcx_patterns.rules
write_spef $results/balance.spef
read_spef -corner SS $results/balance.spef
reread_constraints

proc late_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set worst {}
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    dict set worst [lindex $key 0] $time
  }
  return $worst
}

sta::worst_slack_cmd max
foreach clock {clk ring_clk} {
  set registers {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    set late [late_arrival $pin]
    if {[dict exists $late $clock]} {
      lappend registers [dict get $late $clock]
    }
  }
  set partition_pins {}
  foreach inst [get_cells -filter "ref_name == output_port"] {
    set late [late_arrival [get_pins [get_full_name $inst]/$clock]]
    lappend partition_pins [dict get $late $clock]
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] * 1e12}]
  set pins [lmap value $partition_pins {format %.1f [expr {$value * 1e12}]}]
  set pin_mean [expr {[tcl::mathop::+ {*}$pins] / [llength $pins]}]
  puts "balance: $clock registers [llength $registers] mean late [format %.1f $mean] ps, partition pins $pins ps,\
    difference [format %.1f [expr {$mean - $pin_mean}]] ps"
}

# Netlist beside the SPEF, for scripts/flat_timing.tcl on this database
write_verilog -remove_cells [physical_only_masters] $results/balance.v
