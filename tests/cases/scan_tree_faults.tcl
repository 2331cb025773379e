# Bad input for the scan check after the tree: the partition's tree database with an
# inverter put ahead of the SI pin of the 30th flop of chain 2, and the SI pin of the 60th
# flop of chain 5 moved onto a net that nothing drives. The check must follow the inverter
# and fail on chain 5 alone. Run in openroad with SOURCE_DB, CHAIN_LIST and TARGET_DB.

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

proc chain_flop {chain position} {
  set handle [open $::env(CHAIN_LIST)]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] found_chain - found_position name
    if {$found_chain == $chain && $found_position == $position} {
      close $handle
      return [[ord::get_db_block] findInst $name]
    }
  }
  close $handle
  error "no flop at position $position of chain $chain"
}

# Inverter into chain 2
set scan_input [[chain_flop 2 30] findITerm SI]
set old_net [$scan_input getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] case_scan_inverter]
set inverted [odb::dbNet_create $block case_scan_inverted]
$scan_input disconnect
[$inverter findITerm A] connect $old_net
[$inverter findITerm Y] connect $inverted
$scan_input connect $inverted

# Chain 5 cut
set scan_input [[chain_flop 5 60] findITerm SI]
$scan_input disconnect
$scan_input connect [odb::dbNet_create $block case_scan_open]

puts "inverter put into chain 2, chain 5 cut at its 60th flop"
write_db $::env(TARGET_DB)
