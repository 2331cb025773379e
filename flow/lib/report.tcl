# Stage figures: a readable report and a figures file of key value lines

proc utilization_figures {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set cells 0.0
  set macros 0.0
  set taps 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
      set taps [expr {$taps + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
  }
  return [dict create core_area_um2 [format %.1f $core_area] cell_area_um2 [format %.1f $cells] \
            macro_area_um2 [format %.1f $macros] tap_area_um2 [format %.1f $taps] \
            utilization_pct [format %.2f [expr {100.0 * ($cells + $macros) / $core_area}]] \
            instances [llength [$block getInsts]]]
}

# Global route with the level's layers, for the overflow only; the routes are dropped again.
# Ten rounds of rip-up are enough for an estimate, and a congested top takes 40 minutes for fifty.
proc congestion_figures {report} {
  utl::teeStringBegin
  global_route -allow_congestion -verbose -congestion_iterations 10 -congestion_report_file $report
  set output [utl::teeStringEnd]
  set figures {}
  foreach line [split $output \n] {
    if {[regexp {^Total\s+\d+\s+\d+\s+(\S+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> usage overflow]} {
      dict set figures route_usage_pct $usage
      dict set figures overflow $overflow
    }
    if {[regexp {Total wirelength: (\d+) um} $line -> length]} {
      dict set figures wire_length_um $length
    }
  }
  if {![dict exists $figures overflow]} {
    error "global route printed no congestion table"
  }
  grt::clear_route_guides
  return $figures
}

# In the library time unit, ps for this kit
proc timing_figures {} {
  return [dict create \
            setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 1] \
            setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 1] \
            hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 1]]
}

proc write_figures {stage figures} {
  global results
  set handle [open $results/reports/$stage.figures w]
  dict for {key value} $figures {
    puts $handle "$key $value"
  }
  close $handle
}

proc read_figures {stage} {
  global results
  set handle [open $results/reports/$stage.figures]
  set figures {}
  while {[gets $handle line] >= 0} {
    set split [string first " " $line]
    dict set figures [string range $line 0 [expr {$split - 1}]] [string range $line [expr {$split + 1}] end]
  }
  close $handle
  return $figures
}

proc report_stage_timing {stage} {
  global results
  utl::teeFileBegin $results/reports/$stage.timing.rpt
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input fanout} -format full_clock_expanded
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::teeFileEnd
}
