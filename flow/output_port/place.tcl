# Credit capture of the output port partition, moved beside its pin ahead of repair

# The incoming credit has 750 ps of its cycle outside the partition. Placed with the arbiter in
# the north strip, its register lies 130 um from the pin on the south side, and setup leaves
# hold repair no room (RSZ-0064). The input buffer and the capture register go beside the pin,
# and the register's output has a whole cycle to reach the arbiter.
set block [ord::get_db_block]
set credit_port [$block findBTerm link_credit]
lassign [center_of [[lindex [$credit_port getBPins] 0] getBBox]] pin_x pin_y
set capture_cells {}
foreach iterm [[$credit_port getNet] getITerms] {
  lappend capture_cells [$iterm getInst]
}
foreach inst [$block getInsts] {
  if {[string match u_arbiter.credit_q* [$inst getName]]} {
    lappend capture_cells $inst
  }
}
if {[llength $capture_cells] != 2} {
  error "expected the credit input buffer and u_arbiter.credit_q, found [lmap inst $capture_cells {$inst getName}]"
}
set offset 1.0
foreach inst $capture_cells {
  $inst setLocation [ord::microns_to_dbu [expr {$pin_x - $offset}]] [ord::microns_to_dbu [expr {$pin_y + 1.0}]]
  set offset [expr {$offset + 2.0}]
}
puts "place: [lmap inst $capture_cells {$inst getName}] beside link_credit at $pin_x $pin_y"
