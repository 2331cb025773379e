# OpenSTA on a synthesized netlist, one mode at the slow corner, with ideal clocks
suppress_msg 1212
source $::env(PLATFORM)/platform.tcl
source flow/grade/grade.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow

foreach lib [concat [dict get $platform::libs SS] $platform::macro_libs $::env(BLOCK_VIEWS)] {
  read_liberty $lib
}
read_verilog $::env(RESULTS)/1_synth.v
link_design $level

source flow/$level/$mode.sdc
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Constraints
check_setup -verbose

# Worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
