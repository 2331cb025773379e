# Table of one check's sessions, one row a mode and corner. A session that left no
# result counts as a miss.

lassign $argv out_dir title columns
set modes {func shift}
set corners {SS TT FF}

set report [open $out_dir.rpt w]
set missing 0
set failed 0
set header [format "%-6s %-6s" mode corner]
foreach column $columns {
  append header [format " %14s" [string map {_ps ""} $column]]
}
puts $report $title
puts $report ""
puts $report "$header  result"
foreach mode $modes {
  foreach corner $corners {
    set file $out_dir/${mode}_$corner.result
    set line [format "%-6s %-6s" $mode $corner]
    if {![file readable $file]} {
      puts $report "$line  FAIL: the session left no result, see its log"
      incr missing
      continue
    }
    set handle [open $file]
    set results [read $handle]
    close $handle
    foreach column $columns {
      append line [format " %14s" [expr {[dict exists $results $column] ? [dict get $results $column] : "-"}]]
    }
    set misses [dict get $results failed]
    append line [expr {$misses == 0 ? "  pass" : "  FAIL: $misses misses"}]
    puts $report $line
    incr failed $misses
  }
}
puts $report ""
puts $report "Details are in $out_dir/MODE_CORNER.rpt."
close $report

set handle [open $out_dir.rpt]
puts -nonewline [read $handle]
close $handle
exit [expr {$failed + $missing > 0}]
