# Floorplan stage of one level

foreach part {session checks pins scan report} {
  source flow/lib/$part.tcl
}
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM)
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

read_platform SS
read_verilog $netlist
link_design $level
read_constraints [dict get $constraints func] func SS

initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform::kit/openRoad/make_tracks.tcl

source flow/$level/floorplan.tcl
check_macros
check_pins_placed

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

swap_scan_flops scan_en

source flow/$level/power.tcl
check_supply_pins {VDD VSS}

file mkdir $results/reports
set figures [utilization_figures]
puts "floorplan: $figures"
write_figures 2_floorplan $figures
write_db $results/2_floorplan.odb
