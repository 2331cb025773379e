# Routing unit top level: sign-off configuration
include = "signoff/routing_unit.limits.toml"
design = "design.json"

# The top holds about 130,000 instances with fill, so every tool gets three times its time
patience = 3

[vars]
partition_views = "build/output_port/views"

[files]
synth = "build/routing_unit/1_synth.v"
odb = "build/routing_unit/6_final.odb"
gds = "build/routing_unit/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/routing_unit/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/routing_unit/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

# Hardened partition, placed four times
[[macro]]
name = "output_port"
lef = "$partition_views/output_port.lef"
gds = "build/output_port/6_final.gds"
lib = { slow = "$partition_views/output_port_SS.lib", typical = "$partition_views/output_port_TT.lib", fast = "$partition_views/output_port_FF.lib" }

# Clock-domain crossings between clk and ring_clk (specification, Register ring)

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_node_position.request", "u_ring_node.u_route_mode.request", "u_ring_node.u_snapshot.acknowledge", "u_ring_node.u_snapshot.request"]
reason = "request and acknowledge of the ring crossings, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_node_position.held_value"]
to = ["node_x", "node_y"]
reason = "the ring side holds the value before it raises the request, and the clk registers load it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_route_mode.held_value"]
to = ["adaptive_enable"]
reason = "the ring side holds the value before it raises the request, and the clk register loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_snapshot.snapshot"]
to = ["u_ring_node.adaptive_copy", "u_ring_node.copy_value"]
reason = "the clk side holds the snapshot from its acknowledge on, and the ring copy loads it only once the synchronized acknowledge equals the request"

# Reset inputs, asserted asynchronously and released through the synchronizers of reset_control

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_control.u_core_into_core.u_first_stage", "u_reset_control.u_core_into_core.u_second_stage", "u_reset_control.u_core_into_ring.u_first_stage", "u_reset_control.u_core_into_ring.u_second_stage"]
modes = ["func"]
reason = "core reset pin, released into clk and ring_clk by two-flop reset synchronizers"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset_control.u_ring_into_core.u_first_stage", "u_reset_control.u_ring_into_core.u_second_stage", "u_reset_control.u_ring_into_ring.u_first_stage", "u_reset_control.u_ring_into_ring.u_second_stage"]
modes = ["func"]
reason = "ring reset pin, released into clk and ring_clk by two-flop reset synchronizers"

# Our own chains run from scan_in_top to scan_out_top, which the RTL leaves unread and tied low.
# The partitions' chains pass straight through on scan_in and scan_out, wired alike in the RTL
# and in the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_top*", "scan_out_top*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan, stitched by location after global placement and again by clock leaf after the tree"
