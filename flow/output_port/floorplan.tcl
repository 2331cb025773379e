# Banks, keep-outs and pins of the output port partition

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set die_top [lindex $die_area 3]

# Banks
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  $inst getName
}]]
if {[llength $banks] != 4} {
  error "expected 4 banks of $bank_master, found [llength $banks]"
}
set master [[ord::get_db] findMaster $bank_master]
set bank_width [ord::dbu_to_microns [$master getWidth]]
set bank_height [ord::dbu_to_microns [$master getHeight]]

# Two columns of two against the east side, every pin edge facing west. The eastern column
# faces the channel, which also holds the read mux, and the western one faces the logic.
# The columns stand on the link strip, and every corner of a bank lies on a row edge and an
# M4 track (2.16 um is 8 rows and 45 tracks).
set east_x [expr {$core_right - $bank_width}]
set west_x [expr {$east_x - $bank_channel - $bank_width}]
set lower_y [expr {$core_bottom + $link_strip}]
set upper_y [expr {$lower_y + $bank_height + $bank_gap}]
foreach name $banks x [list $west_x $west_x $east_x $east_x] y [list $lower_y $upper_y $lower_y $upper_y] {
  place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
}
set column_top [expr {$upper_y + $bank_height}]

# The channel between the columns carries 1,042 bank pins; keep the placer from filling it
create_blockage -region [list [expr {$west_x + $bank_width}] $lower_y $east_x $column_top] \
  -max_density [expr {int($channel_density * 100)}]

# The strip in front of the western column's face, where the repair buffers of the nets to the
# eastern column pile up
create_blockage -region [list [expr {$west_x - $face_strip}] $lower_y $west_x $column_top] \
  -max_density [expr {int($face_density * 100)}]

# Inner sides: the east and west source buses on the north side, the north and south ones on
# the west side, bit by bit, with requests, grants, clocks, resets, ring and scan at the corner
set north_pins [concat \
  [port_names clk rst_n ring_clk ring_rst_n core_rst_ring_n ring_rst_core_n] \
  [port_names src_east_request src_east_grant src_west_request src_west_grant] \
  [interleave [port_names src_east_cell*] [port_names src_west_cell*]]]
place_pin_row $north_pins north [expr {$core_left + 0.5}] [expr {$core_left + 0.5 + 0.096 * [llength $north_pins]}] $north_layers

set west_pins [concat \
  [port_names src_north_request src_north_grant src_south_request src_south_grant] \
  [port_names credit_level* scan_en scan_in* scan_out*] \
  [port_names ring_in_valid ring_in_data* ring_out_valid ring_out_data*] \
  [interleave [port_names src_north_cell*] [port_names src_south_cell*]]]
set west_length [expr {0.1 * [llength $west_pins]}]
place_pin_row [lreverse $west_pins] west [expr {$core_top - 0.5 - $west_length}] [expr {$core_top - 0.5}] $west_layers

# Link pins on the south side under the channel and the eastern column, where the read mux and
# the output link register sit in the strip below the banks. The pins stay spread, because
# packed near the outer corner they draw the read mux and the link register into that corner,
# and after repair the global route detours nets there.
set link_pins [port_names link_valid link_credit link_cell*]
place_pin_row $link_pins south [expr {$west_x + $bank_width}] [expr {$core_right - 1.0}] $south_layers
