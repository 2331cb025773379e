# Placed views of a partition for the level above, one corner a session

foreach part {session report} {
  source flow/lib/$part.tcl
}
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM)
set corner $::env(CORNER)
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

read_platform $corner
read_db $results/3_place.odb

# write_timing_model counts the driving cell of the clock port into every arc (about 25 ps),
# which makes hold at the top look better than it is, so the SDC is read without drivers
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints [dict get $constraints func] func $corner
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

source $platform::kit/setRC.tcl
estimate_parasitics -placement

file mkdir $results/views
set library $results/views/${level}_$corner.lib
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $library

# Before the tree is built our clocks are ideal, yet the model takes the delay through the
# unbuffered clock gates (about 400 ps at SS) as max_clock_tree_path, and the top's ideal
# timing subtracts it from every output arc. A placed view therefore carries no insertion.
set handle [open $library]
set text [read $handle]
close $handle
set count [regsub -all {(timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*} \
             $text {\10.00000\20.00000} text]
if {$count == 0} {
  error "no clock tree path found in $library"
}
set handle [open $library w]
puts -nonewline $handle $text
close $handle

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $results/views/$level.lef
}
