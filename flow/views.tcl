# Routed views of one level for the level above, one corner a session

foreach part {session report} {
  source flow/lib/$part.tcl
}
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM)
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

# The top's setup loops over the corners with this name, so it is set afterwards
set corner $::env(CORNER)

read_platform $corner

# The placed views serve only the top's constraint checks before the partition is routed.
# Their clocks are ideal, so their arcs are estimates.
set placed [expr {[info exists ::env(PLACED)] && $::env(PLACED)}]
if {$placed} {
  read_db $results/3_place.odb
  set views $results/views_placed
} else {
  read_db $results/6_final.odb
  read_spef $results/6_final.spef
  set views $results/views
}

# write_timing_model counts the driving cell of the clock port into every arc (about 25 ps),
# which makes hold at the top look better than it is, so the SDC is read without drivers
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints [dict get $constraints func] func $corner
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
if {!$placed} {
  set_propagated_clock [all_clocks]
}

file mkdir $views
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib

# The kit's extraction rules hold one process corner, so the final stage extracts once and
# each corner's SPEF is that extraction under the corner's name
if {!$placed} {
  file copy -force $results/6_final.spef $views/${level}_$corner.spef
}

# Layout and netlist go with the slow view
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  if {!$placed} {
    foreach kind {v gds} {
      file copy -force $results/6_final.$kind $views/$level.$kind
    }
  }
}
