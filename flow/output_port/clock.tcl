# Clock trunks of the output port partition

set block [ord::get_db_block]
set trunk_cell BUFx12f_ASAP7_75t_SL

# Bank clock pins wait for their own branch until the tree is built
set bank_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bank_master} {
    lappend bank_clock_pins [$inst getName]/clk
  }
}
set bank_clock_pins [lsort -dictionary $bank_clock_pins]
detach_clock_pins $bank_clock_pins

# Clock gates stand in for tap buffers, so they take the drive and threshold of one
set gate_cell [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_cell
  }
}

# clk: root at the pin and four branches. The north branch serves the crossbar capture
# registers and the arbiter along the north strip, the west one the west logic and the
# snapshot gate, the south one the link gate and the channel, and the last the banks.
# The link registers lie 190 um from the pin, and their branch spends about 40 ps more in
# wire than the others at SS. The north and west branches therefore pass through one more
# buffer near the root, which brings their registers to within 20 ps of the link's.
set clk_pins [clock_input_pins [port_net clk]]
set root [add_clock_buffer clk_root BUFx16f_ASAP7_75t_SL {6.0 129.6} [port_net clk]]
set upper [add_clock_buffer clk_upper $trunk_cell {14.0 118.0} $root]
set north [add_clock_buffer clk_north $trunk_cell {32.0 124.2} $upper]
set west [add_clock_buffer clk_west $trunk_cell {12.0 95.0} $upper]
# The south branch buffer lies 105 um of wire from the root, too far for the 60 ps clock slew
# limit, so a repeater halfway along feeds it.
set south_feed [add_clock_buffer clk_south_feed $trunk_cell {22.0 92.0} $root]
set south [add_clock_buffer clk_south BUFx16f_ASAP7_75t_SL {38.0 56.0} $south_feed]
set banks [add_clock_buffer clk_banks $trunk_cell {40.0 100.0} $root]
# The link gate stands at the south-east corner, 119 um of wire from the south branch buffer,
# so a repeater near it feeds it for the same reason.
set link_feed [add_clock_buffer clk_link_feed $trunk_cell {88.0 14.0} $south]

# The west logic has an upper and a lower tap. With one tap for its 256 registers in a 36 um
# band, the tree builder hangs 16 buffers on the tap's first net and their inputs break the
# clock slew limit.
set taps [list \
  [add_clock_buffer clk_tap_northwest $trunk_cell {16.0 120.0} $north] 16.0 120.0 \
  [add_clock_buffer clk_tap_north $trunk_cell {60.0 124.2} $north] 60.0 124.2 \
  [add_clock_buffer clk_tap_west_upper $trunk_cell {18.0 92.0} $west] 18.0 92.0 \
  [add_clock_buffer clk_tap_west_lower $trunk_cell {18.0 72.0} $west] 18.0 72.0 \
  [add_clock_buffer clk_tap_southwest $trunk_cell {18.0 48.0} $west] 18.0 48.0 \
  [add_clock_buffer clk_tap_channel $trunk_cell {90.0 62.0} $south] 90.0 62.0]
set taps [lmap {net x y} $taps {list $net $x $y}]

set gates {}
set registers {}
foreach iterm $clk_pins {
  if {[is_clock_gate $iterm]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
puts "clock: clk gates [share_clock_pins $gates [list [list $north 32.0 124.2] [list $west 12.0 95.0] [list $south 38.0 56.0] \
                                                   [list $link_feed 88.0 14.0]]]"
puts "clock: clk registers [share_clock_pins $registers $taps]"

# Each bank column has a buffer between its two clock pins, fed from the branch, and each
# clock pin a buffer of its own beside it on its west side; the pins lie at the top left
# corners of the banks, 47.5 um apart. The banks are clocked ahead of the registers by the
# depth of the leaf tree, so every bank input has that much hold margin, where the view asks
# for 50 ps. Each clock pin loads 25 fF. A buffer a bank on one branch net makes a star of up
# to 220 um, and one buffer a column driving both pins leaves about 24 um of leaf wire, held to
# M2 to M4, to each pin. Both break the 60 ps clock slew limit. With a buffer beside each pin
# the column net is a trunk on M5 and M6, and the leaf nets are short.
set clock_hangs {}
set columns {}
foreach name $bank_clock_pins {
  lassign [pin_location [instance_pin $name]] x y
  dict lappend columns [format %.2f $x] [list $name $y]
}
foreach x [lsort -real [dict keys $columns]] column {west east} {
  set pins [dict get $columns $x]
  if {[llength $pins] != 2} {
    error "expected two bank clock pins at x = $x, found [llength $pins]"
  }
  set middle [expr {([lindex $pins 0 1] + [lindex $pins 1 1]) / 2}]
  set column_net [add_clock_buffer clk_bank_$column $trunk_cell [list [expr {$x - 2.5}] $middle] $banks]
  foreach pin [lsort -real -index 1 $pins] row {lower upper} {
    lassign $pin name y
    set net [add_clock_buffer clk_bank_${column}_$row $trunk_cell [list [expr {$x - 2.5}] $y] $column_net]
    lappend clock_hangs [list $name [$net getName]]
  }
}

# ring_clk: one tap for the ring registers along the west edge. The copy gate hangs on the tap
# too, since the placer puts it beside its registers, 70 um from the root, which is too far for
# the clock slew limit.
set ring_pins [clock_input_pins [port_net ring_clk]]
set ring_root [add_clock_buffer ring_root $trunk_cell {5.0 126.0} [port_net ring_clk]]
set ring_tap [add_clock_buffer ring_tap $trunk_cell {5.0 82.0} $ring_root]
foreach iterm $ring_pins {
  move_pin $iterm $ring_tap
}

set tree_nets [concat [lmap tap $taps {lindex $tap 0}] [list $ring_tap] \
                 [gated_clock_nets [list $north $west $south $link_feed $ring_tap]]]
