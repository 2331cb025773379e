# Final stage of one level: fill, databases, extraction, GDS and sign-off timing

foreach part {session checks report clock route} {
  source flow/lib/$part.tcl
}
set level $::env(LEVEL)
set results $::env(RESULTS)
set platform_dir $::env(PLATFORM)
source flow/$level/setup.tcl
set_thread_count $::env(THREADS)

read_platform_corners {SS FF}
read_db $results/5_eco.odb

# The ECO stage's threshold swaps, each onto a twin with the same outline and pins
if {![file exists $results/5_eco.swaps]} {
  error "$results/5_eco.swaps is missing"
}
set handle [open $results/5_eco.swaps]
set swaps 0
foreach line [split [read $handle] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "5_eco.swaps: cannot read \"$line\""
  }
  lassign $line name from to
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from || [[ord::get_db] findMaster $to] eq "NULL"} {
    error "5_eco.swaps: $name is not a $from, or $to is unknown"
  }
  $inst swapMaster [[ord::get_db] findMaster $to]
  incr swaps
}
close $handle
puts "final: $swaps threshold swaps of the ECO stage made"

# The filler needs cells of each threshold flavour, since each row segment keeps its implant
set fillers {}
foreach name $fill_cells {
  foreach flavour {L R SL} {
    lappend fillers [regsub {_[A-Z]+$} $name _$flavour]
  }
}
filler_placement [lsort -unique $fillers]
global_connect
check_placement -verbose
check_supply_pins {VDD VSS}

# Databases before extraction, which drops the router's patches
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog -remove_cells [physical_only_masters] $results/6_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform::kit/rcx_patterns.rules
write_spef $results/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $results/6_final.spef
}

# Timing at SS for setup and FF for hold, with the extracted wires
set ::clock_tree_built 1
read_constraints [dict get $constraints func] func SS
set_propagated_clock [all_clocks]
report_stage_timing 6_final
utl::teeFileBegin $results/reports/6_final.hold.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap input fanout} -format full_clock_expanded
utl::teeFileEnd
set figures [dict merge [utilization_figures] [corner_timing_figures] [clock_latency_figures] [clock_slew_figures]]
puts "final: $figures"
write_figures 6_final $figures

# GDS: the kit's cells merged into the DEF by klayout. Its technology file finds the LEFs
# relative to the DEF's folder, so it is written there.
set python $::env(PYTHON_EXE)
set scripts /opt/orfs/flow/util
if {![info exists block_gds]} {
  set block_gds {}
}
set lefs [concat $platform::tech_lef $platform::cell_lefs $platform::macro_lefs $block_lefs]
exec $python $scripts/generate_klayout_tech.py --template $platform::kit/KLayout/asap7.lyt \
  --output $results/6_final.lyt --lef-files {*}$lefs --reference-dir $results
set ::env(GDS_ALLOW_EMPTY) $gds_allow_empty
exec klayout -zz -rd design_name=$level -rd in_def=$results/6_final.def \
  -rd in_files=[join [concat $platform::gds $block_gds] " "] -rd seal_file= \
  -rd out_file=$results/6_final.gds -rd tech_file=$results/6_final.lyt -rd layer_map= \
  -r $scripts/def2stream.py >@ stdout 2>@ stderr

# Picture of the routed layout, from the GDS
exec $python scripts/layout_picture.py $results/6_final.gds $results/reports/6_final.png 500
