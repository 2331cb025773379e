# Bad input for the top's pass-through chains: the top's tree database with the partition
# pin u_port_east/scan_in[3] moved onto the net of u_port_east/scan_in[4], and
# u_port_west/scan_out[8] moved onto a net of its own, so that it no longer reaches
# scan_out[20]. The scan check must fail on both and on no chain of the top's own.
# Run in openroad with SOURCE_DB and TARGET_DB.

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]

set moved [$block findITerm {u_port_east/scan_in[3]}]
set neighbour [[$block findITerm {u_port_east/scan_in[4]}] getNet]
$moved disconnect
$moved connect $neighbour

set moved [$block findITerm {u_port_west/scan_out[8]}]
$moved disconnect
$moved connect [odb::dbNet_create $block case_scan_out_open]

puts "u_port_east/scan_in\[3\] on [$neighbour getName], u_port_west/scan_out\[8\] on a net of its own"
write_db $::env(TARGET_DB)
