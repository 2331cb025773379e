# Partition settings that break the floorplan targets: the bank channel narrowed to 20 um and
# signals allowed up to M7. check_floorplan must fail on both.
source flow/output_port/setup.tcl
set bank_channel 20.0
set routing_layers {M2 M7}
