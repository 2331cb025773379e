# The flow's stage gates on the bad inputs of tests/cases/stage_gates, each expected to stop
# with its error, and on a clean input each expected to pass

source flow/lib/checks.tcl
source flow/lib/route.tcl
set cases tests/cases/stage_gates

proc read_case {name} {
  global cases
  set handle [open $cases/$name]
  set text [string trim [read $handle]]
  close $handle
  return $text
}

set results {}
proc expect {outcome title script pattern} {
  global results
  set failed [catch {uplevel #0 $script} message]
  set ok [expr {$outcome eq "fail" ? $failed && [regexp -- $pattern $message] : !$failed}]
  puts [format "%-4s  %s (%s)" [expr {$ok ? "pass" : "FAIL"}] $title [lindex [split $message \n] 0]]
  lappend results $ok
}

set clock_names [dict create {*}[concat {*}[lmap name [read_case eco_clock.nets] {list $name 1}]]]

expect fail "overflow in the signal pass" {gate_overflow [read_case overflow.figures] {signal repair}} {signal: 9 overflow}
expect fail "setup below the slack floor" {gate_slack_floor [read_case slack.figures] 50} {setup_wns_ps: -71.4}
expect fail "one router marker" {gate_router_violations $cases/one_marker.drc} {left 1 violations}
expect fail "no router report" {gate_router_violations $cases/missing.drc} {no report}
expect fail "a clock net changed by repair" {gate_clock_nets [read_case eco_changed.nets] $clock_names} {clk_tap_west_upper_net}
expect pass "clean figures" {gate_overflow [read_case clean.figures] {signal repair}; gate_slack_floor [read_case clean.figures] 50} {}
expect pass "clean router report" {gate_router_violations $cases/clean.drc} {}
expect pass "data nets only" {gate_clock_nets {hold_net_1 _14520_} $clock_names} {}

if {0 in $results} {
  puts "FAIL  stage gates: [llength [lsearch -all $results 0]] of [llength $results] cases wrong"
  exit 1
}
puts "pass  stage gates: [llength $results] cases"
