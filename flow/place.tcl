# Placement stage of one level

foreach part {session checks scan report} {
  source flow/lib/$part.tcl
}
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM)
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

read_platform SS
read_db $results/2_floorplan.odb
read_constraints [dict get $constraints func] func SS
set_dont_use $grade::dont_use

source $platform::kit/setRC.tcl
set_routing_layers -signal [join $routing_layers -]
set_global_routing_layer_adjustment [join $routing_layers -] $layer_adjustment

# Global placement. Buffers come afterwards: placed with the rest, the port buffers and the
# placer's own repair buffers are kept out of the soft-blocked edge channel and end up far
# from the nets they serve, so the placer keeps none of its resizing.
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place_density -pad_left 1 -pad_right 1
buffer_ports

# Every constant pin gets a tie cell of its own beside it. One tie cell for many pins makes a
# net across the die, far over the slew limit at the top's reset synchronizers.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
  set tie_pins [get_lib_pins -quiet */$tie]
  if {[llength $tie_pins] > 0} {
    repair_tie_fanout -separation 0.5 -max_fanout 1 [lindex $tie_pins 0]
  }
}

# Scan chains by location, then the gate on what the SDC leaves untimed
stitch_scan_chains $scan_chains $scan_centre $scan_sweep_from $results/3_place.scan
check_constrained

# Partial blockages steer the global placer only. The legalizer takes them as full ones, so
# they are dropped here and the cells that repair adds may use the space.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# The SDC holds scan_en constant in both modes, so the resizer would never buffer its net,
# which reaches every flop. It is left free while repairing, as are the shift paths.
unset_case_analysis [get_ports scan_en]

# Steps of the level's own ahead of repair
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

# Repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer"
detailed_placement

# Legalization moves cells far enough to break a few slews; one more round mends them
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect
check_supply_pins {VDD VSS}

# Figures, with the SDC as written
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
file mkdir $results/reports
report_stage_timing 3_place
set figures [dict merge [utilization_figures] [timing_figures] \
               [congestion_figures $results/reports/3_place.congestion.rpt]]
puts "place: $figures"
write_figures 3_place $figures
write_db $results/3_place.odb
