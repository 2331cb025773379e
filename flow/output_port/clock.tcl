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
set south [add_clock_buffer clk_south BUFx16f_ASAP7_75t_SL {38.0 56.0} $root]
set banks [add_clock_buffer clk_banks $trunk_cell {40.0 100.0} $root]

set taps [list \
  [add_clock_buffer clk_tap_northwest $trunk_cell {16.0 120.0} $north] 16.0 120.0 \
  [add_clock_buffer clk_tap_north $trunk_cell {60.0 124.2} $north] 60.0 124.2 \
  [add_clock_buffer clk_tap_west $trunk_cell {18.0 82.0} $west] 18.0 82.0 \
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
puts "clock: clk gates [share_clock_pins $gates [list [list $north 32.0 124.2] [list $west 12.0 95.0] [list $south 38.0 56.0]]]"
puts "clock: clk registers [share_clock_pins $registers $taps]"

# Each bank has a buffer beside its clock pin, fed from the branch, and is clocked ahead of
# the registers by the depth of the leaf tree. Every bank input then has that much hold
# margin, where the view asks for 50 ps. Each clock pin loads 25 fF.
set clock_hangs {}
foreach name $bank_clock_pins {
  lassign [pin_location [instance_pin $name]] x y
  set buffer clk_bank_[regsub -all {[^0-9]} [lindex [split $name /] 0] ""]
  set net [add_clock_buffer $buffer $trunk_cell [list [expr {$x - 2.5}] $y] $banks]
  lappend clock_hangs [list $name [$net getName]]
}

# ring_clk: one tap for the ring registers along the west edge, and the copy gate beside it
set ring_pins [clock_input_pins [port_net ring_clk]]
set ring_root [add_clock_buffer ring_root $trunk_cell {5.0 126.0} [port_net ring_clk]]
set ring_tap [add_clock_buffer ring_tap $trunk_cell {5.0 82.0} $ring_root]
foreach iterm $ring_pins {
  if {![is_clock_gate $iterm]} {
    move_pin $iterm $ring_tap
  } else {
    move_pin $iterm $ring_root
  }
}

set tree_nets [concat [lmap tap $taps {lindex $tap 0}] [list $ring_tap] \
                 [gated_clock_nets [list $north $west $south $ring_root]]]
