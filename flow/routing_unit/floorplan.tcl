# Partitions, register files, keep-outs and pins of the routing unit top level

set block [ord::get_db_block]
set centre [expr {$die_size / 2}]
set inner [expr {$centre - $arm_width / 2}]
set outer [expr {$centre + $arm_width / 2}]
set near $edge_channel
set far [expr {$die_size - $edge_channel}]
set core_low $core_margin
set core_high [expr {$die_size - $core_margin}]

proc masters_of {name} {
  lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $name} continue
    $inst getName
  }]
}

# Partitions, one a quadrant, each turned so that its own north-west corner faces the centre.
# place_macro puts the mirrored copies on the routing tracks, moving them by less than a pitch.
set placements {
  u_port_east  R0   {outer near}
  u_port_north MX   {outer outer}
  u_port_west  R180 {near outer}
  u_port_south MY   {near near}
}
if {[llength [masters_of $partition_master]] != 4} {
  error "expected 4 partitions of $partition_master"
}
foreach {name orientation corner} $placements {
  set x [set [lindex $corner 0]]
  set y [set [lindex $corner 1]]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# Register files, four along each arm. In the east and west arms they stand in a row across
# the middle with their pins towards the centre, 18 um apart so that the rows between them
# are long enough for taps. In the north and south arms they stack against the side of the
# arm, pins facing the open side, so that no short row is left beside them.
set regfile [[ord::get_db] findMaster $regfile_master]
set regfile_width [ord::dbu_to_microns [$regfile getWidth]]
set regfile_height [ord::dbu_to_microns [$regfile getHeight]]
set grid 2.16
proc on_grid {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set row_length [expr {4 * $regfile_width + 3 * $regfile_gap}]
set arm_length [expr {$far - $outer}]
set row_y [on_grid [expr {$centre - $regfile_height / 2}] $grid]
set stack_gap [expr {$grid * ceil(($regfile_height + 6.0) / $grid) - $regfile_height}]
set stack_length [expr {4 * $regfile_height + 3 * $stack_gap}]

foreach direction {east west north south} {
  set names [masters_of $regfile_master]
  set names [lsearch -all -inline $names u_input_$direction.*]
  if {[llength $names] != 4} {
    error "expected 4 register files in u_input_$direction, found [llength $names]"
  }
  for {set k 0} {$k < 4} {incr k} {
    switch $direction {
      east {
        set x [expr {$outer + ($arm_length - $row_length) / 2 + $k * ($regfile_width + $regfile_gap)}]
        set location [list $x $row_y]
        set orientation R0
      }
      west {
        set x [expr {$inner - ($arm_length - $row_length) / 2 - $regfile_width - $k * ($regfile_width + $regfile_gap)}]
        set location [list $x $row_y]
        set orientation MY
      }
      north {
        set y [on_grid [expr {$outer + ($arm_length - $stack_length) / 2 + $k * ($regfile_height + $stack_gap)}] $grid]
        set location [list [expr {$inner + $macro_halo}] $y]
        set orientation MY
      }
      south {
        set y [on_grid [expr {$inner - ($arm_length - $stack_length) / 2 - $regfile_height - $k * ($regfile_height + $stack_gap)}] $grid]
        set location [list [expr {$inner + $macro_halo}] $y]
        set orientation MY
      }
    }
    place_macro -macro_name [lindex $names $k] -location $location -orientation $orientation -exact
    [$block findInst [lindex $names $k]] setPlacementStatus FIRM
  }
}

# The edge channel carries the east and west links and the ring, so the placer keeps logic to
# the arms; repair buffers may still go there
foreach region [list \
  [list $core_low $core_low $inner $near] [list $outer $core_low $core_high $near] \
  [list $core_low $far $inner $core_high] [list $outer $far $core_high $core_high] \
  [list $core_low $near $near $inner] [list $core_low $outer $near $far] \
  [list $far $near $core_high $inner] [list $far $outer $core_high $far]] {
  create_blockage -region $region -soft
}

# Input links at the mouth of their own arm. The south mouth also takes clk and rst_n in the
# middle and the scan pins at its sides, so that the scan wires run up the arm to the centre,
# where every chain starts and ends, instead of across the south-west partition.
set mouth_low [expr {$inner + 1.0}]
set mouth_high [expr {$outer - 1.0}]
foreach direction {east west north} {
  set layers [expr {$direction in {east west} ? $east_west_layers : $north_south_layers}]
  place_pin_row [port_names ${direction}_in_valid ${direction}_in_credit ${direction}_in_cell*] \
    $direction $mouth_low $mouth_high $layers
}
set pins [port_names south_in_valid south_in_credit south_in_cell*]
set half [expr {[llength $pins] / 2}]
set scan_width 6.0
place_pin_row [port_names scan_en scan_in*] south $mouth_low [expr {$mouth_low + $scan_width}] $north_south_layers
place_pin_row [lrange $pins 0 [expr {$half - 1}]] south [expr {$mouth_low + $scan_width}] [expr {$centre - 1.0}] $north_south_layers
place_pin_row [port_names clk rst_n] south [expr {$centre - 1.0}] [expr {$centre + 1.0}] {M5}
place_pin_row [lrange $pins $half end] south [expr {$centre + 1.0}] [expr {$mouth_high - $scan_width}] $north_south_layers
place_pin_row [port_names scan_out*] south [expr {$mouth_high - $scan_width}] $mouth_high $north_south_layers

# Output links on their own edge beside the corner where the partition's link pins come out.
# North and south pins stand straight across from the partition's pins. East and west pins
# turn the corner in the edge channel in reverse order, so that a bit that leaves the
# partition far from the corner lands near it and every run is about the same length.
proc place_link_pins {direction} {
  global die_size edge_channel east_west_layers north_south_layers
  set block [ord::get_db_block]
  set partition u_port_$direction
  set pins {}
  foreach name [port_names ${direction}_out_valid ${direction}_out_credit ${direction}_out_cell*] {
    set inner [string map [list ${direction}_out_ link_] $name]
    lappend pins [list $name {*}[center_of [[$block findITerm $partition/$inner] getBBox]]]
  }
  set start [expr {$edge_channel + 2.0}]
  switch $direction {
    north - south {
      set index 0
      foreach pin [lsort -real -index 1 $pins] {
        lassign $pin name x
        set layer [lindex $north_south_layers [expr {[incr index] % 2}]]
        set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        set y [expr {$direction eq "north" ? $die_size : 0}]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width 0.2] -force_to_die_boundary
      }
    }
    east - west {
      set distances [lmap pin $pins {
        expr {$direction eq "east" ? $die_size - [lindex $pin 1] : [lindex $pin 1]}
      }]
      set farthest [tcl::mathfunc::max {*}$distances]
      set index 0
      foreach pin $pins distance $distances {
        set along [expr {$start + $farthest - $distance}]
        set y [expr {$direction eq "east" ? $along : $die_size - $along}]
        set x [expr {$direction eq "east" ? $die_size : 0}]
        set layer [lindex $east_west_layers [expr {[incr index] % 2}]]
        set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
        place_pin -pin_name [lindex $pin 0] -layer $layer -location [list $x $y] -pin_size [list 0.2 $width] -force_to_die_boundary
      }
    }
  }
}
foreach direction {north south east west} {
  place_link_pins $direction
}

# Ring at the south-west corner
place_pin_row [port_names ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*] west \
  [expr {$core_low + 0.5}] [expr {$near - 0.5}] $east_west_layers
