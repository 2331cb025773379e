# Timing view of the synthesized partition at the slow corner, for the top's timing before the partition is placed
suppress_msg 1212
source $::env(PLATFORM)/platform.tcl
source flow/grade/grade.tcl

set level $::env(LEVEL)
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow

foreach lib [concat [dict get $platform::libs SS] $platform::macro_libs] {
  read_liberty $lib
}
read_verilog $::env(RESULTS)/1_synth.v
link_design $level

# write_timing_model counts the clock port's driving cell into every arc, so the SDC is read without drivers
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
source flow/$level/func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

write_timing_model -library_name ${level}_synth_SS -cell_name $level $::env(RESULTS)/1_synth_SS.lib
