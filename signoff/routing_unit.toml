# Routing unit top level: sign-off configuration
include = "signoff/routing_unit.limits.toml"
design = "design.json"

# The top holds about 130,000 instances with fill, so every tool gets three times its time
patience = 3

[vars]
partition_views = "build/output_port/views"
partition_dir = "build/output_port"
top_dir = "build/routing_unit"

[files]
synth = "$top_dir/1_synth.v"
odb = "$top_dir/6_final.odb"
gds = "$top_dir/6_final.gds"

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
gds = "$partition_dir/6_final.gds"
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

# The partitions' chains pass straight from scan_in to the partitions' scan pins. In functional
# operation the tester holds scan_in and scan_en = 0 selects the data input of each chain's
# first flop inside the partition, so no value crosses there. The SDC bounds these inputs by
# a maximum delay only, which makes them asynchronous to the crossing search.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port_east.scan_in", "u_port_north.scan_in", "u_port_south.scan_in", "u_port_west.scan_in"]
modes = ["func"]
reason = "scan inputs held by the tester and deselected by scan_en = 0 at the partitions' first scan flops"

# Our own chains run from scan_in_top to scan_out_top, which the RTL leaves unread and tied low.
# The partitions' chains pass straight through on scan_in and scan_out, wired alike in the RTL
# and in the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in_top*", "scan_out_top*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan, stitched by location after global placement and again by clock leaf after the tree"

# Power sources: the chip's bump pads (specification, Power), each fed at points along the
# M9 straps of its own rail under it. Written by scripts/bump_sites.tcl from the top's
# floorplan; run it again when the die, the bump rule or the mesh changes.
[power]
sources.VDD = [
  ["M9", 47.176, 46.740], ["M9", 47.176, 50.740], ["M9", 47.176, 54.740], ["M9", 47.176, 58.740],
  ["M9", 52.732, 46.740], ["M9", 52.732, 50.740], ["M9", 52.732, 54.740], ["M9", 52.732, 58.740],
  ["M9", 58.288, 46.740], ["M9", 58.288, 50.740], ["M9", 58.288, 54.740], ["M9", 58.288, 58.740],
  ["M9", 47.176, 96.740], ["M9", 47.176, 100.740], ["M9", 47.176, 104.740], ["M9", 47.176, 108.740],
  ["M9", 52.732, 96.740], ["M9", 52.732, 100.740], ["M9", 52.732, 104.740], ["M9", 52.732, 108.740],
  ["M9", 58.288, 96.740], ["M9", 58.288, 100.740], ["M9", 58.288, 104.740], ["M9", 58.288, 108.740],
  ["M9", 47.176, 146.740], ["M9", 47.176, 150.740], ["M9", 47.176, 154.740], ["M9", 47.176, 158.740],
  ["M9", 52.732, 146.740], ["M9", 52.732, 150.740], ["M9", 52.732, 154.740], ["M9", 52.732, 158.740],
  ["M9", 58.288, 146.740], ["M9", 58.288, 150.740], ["M9", 58.288, 154.740], ["M9", 58.288, 158.740],
  ["M9", 47.176, 196.740], ["M9", 47.176, 200.740], ["M9", 47.176, 204.740], ["M9", 47.176, 208.740],
  ["M9", 52.732, 196.740], ["M9", 52.732, 200.740], ["M9", 52.732, 204.740], ["M9", 52.732, 208.740],
  ["M9", 58.288, 196.740], ["M9", 58.288, 200.740], ["M9", 58.288, 204.740], ["M9", 58.288, 208.740],
  ["M9", 47.176, 246.740], ["M9", 47.176, 250.740], ["M9", 47.176, 254.740], ["M9", 47.176, 258.740],
  ["M9", 52.732, 246.740], ["M9", 52.732, 250.740], ["M9", 52.732, 254.740], ["M9", 52.732, 258.740],
  ["M9", 58.288, 246.740], ["M9", 58.288, 250.740], ["M9", 58.288, 254.740], ["M9", 58.288, 258.740],
  ["M9", 47.176, 296.740], ["M9", 47.176, 300.740], ["M9", 47.176, 304.740], ["M9", 47.176, 308.740],
  ["M9", 52.732, 296.740], ["M9", 52.732, 300.740], ["M9", 52.732, 304.740], ["M9", 52.732, 308.740],
  ["M9", 58.288, 296.740], ["M9", 58.288, 300.740], ["M9", 58.288, 304.740], ["M9", 58.288, 308.740],
  ["M9", 97.180, 46.740], ["M9", 97.180, 50.740], ["M9", 97.180, 54.740], ["M9", 97.180, 58.740],
  ["M9", 102.736, 46.740], ["M9", 102.736, 50.740], ["M9", 102.736, 54.740], ["M9", 102.736, 58.740],
  ["M9", 108.292, 46.740], ["M9", 108.292, 50.740], ["M9", 108.292, 54.740], ["M9", 108.292, 58.740],
  ["M9", 97.180, 96.740], ["M9", 97.180, 100.740], ["M9", 97.180, 104.740], ["M9", 97.180, 108.740],
  ["M9", 102.736, 96.740], ["M9", 102.736, 100.740], ["M9", 102.736, 104.740], ["M9", 102.736, 108.740],
  ["M9", 108.292, 96.740], ["M9", 108.292, 100.740], ["M9", 108.292, 104.740], ["M9", 108.292, 108.740],
  ["M9", 97.180, 146.740], ["M9", 97.180, 150.740], ["M9", 97.180, 154.740], ["M9", 97.180, 158.740],
  ["M9", 102.736, 146.740], ["M9", 102.736, 150.740], ["M9", 102.736, 154.740], ["M9", 102.736, 158.740],
  ["M9", 108.292, 146.740], ["M9", 108.292, 150.740], ["M9", 108.292, 154.740], ["M9", 108.292, 158.740],
  ["M9", 97.180, 196.740], ["M9", 97.180, 200.740], ["M9", 97.180, 204.740], ["M9", 97.180, 208.740],
  ["M9", 102.736, 196.740], ["M9", 102.736, 200.740], ["M9", 102.736, 204.740], ["M9", 102.736, 208.740],
  ["M9", 108.292, 196.740], ["M9", 108.292, 200.740], ["M9", 108.292, 204.740], ["M9", 108.292, 208.740],
  ["M9", 97.180, 246.740], ["M9", 97.180, 250.740], ["M9", 97.180, 254.740], ["M9", 97.180, 258.740],
  ["M9", 102.736, 246.740], ["M9", 102.736, 250.740], ["M9", 102.736, 254.740], ["M9", 102.736, 258.740],
  ["M9", 108.292, 246.740], ["M9", 108.292, 250.740], ["M9", 108.292, 254.740], ["M9", 108.292, 258.740],
  ["M9", 97.180, 296.740], ["M9", 97.180, 300.740], ["M9", 97.180, 304.740], ["M9", 97.180, 308.740],
  ["M9", 102.736, 296.740], ["M9", 102.736, 300.740], ["M9", 102.736, 304.740], ["M9", 102.736, 308.740],
  ["M9", 108.292, 296.740], ["M9", 108.292, 300.740], ["M9", 108.292, 304.740], ["M9", 108.292, 308.740],
  ["M9", 147.184, 46.740], ["M9", 147.184, 50.740], ["M9", 147.184, 54.740], ["M9", 147.184, 58.740],
  ["M9", 152.740, 46.740], ["M9", 152.740, 50.740], ["M9", 152.740, 54.740], ["M9", 152.740, 58.740],
  ["M9", 158.296, 46.740], ["M9", 158.296, 50.740], ["M9", 158.296, 54.740], ["M9", 158.296, 58.740],
  ["M9", 147.184, 96.740], ["M9", 147.184, 100.740], ["M9", 147.184, 104.740], ["M9", 147.184, 108.740],
  ["M9", 152.740, 96.740], ["M9", 152.740, 100.740], ["M9", 152.740, 104.740], ["M9", 152.740, 108.740],
  ["M9", 158.296, 96.740], ["M9", 158.296, 100.740], ["M9", 158.296, 104.740], ["M9", 158.296, 108.740],
  ["M9", 147.184, 146.740], ["M9", 147.184, 150.740], ["M9", 147.184, 154.740], ["M9", 147.184, 158.740],
  ["M9", 152.740, 146.740], ["M9", 152.740, 150.740], ["M9", 152.740, 154.740], ["M9", 152.740, 158.740],
  ["M9", 158.296, 146.740], ["M9", 158.296, 150.740], ["M9", 158.296, 154.740], ["M9", 158.296, 158.740],
  ["M9", 147.184, 196.740], ["M9", 147.184, 200.740], ["M9", 147.184, 204.740], ["M9", 147.184, 208.740],
  ["M9", 152.740, 196.740], ["M9", 152.740, 200.740], ["M9", 152.740, 204.740], ["M9", 152.740, 208.740],
  ["M9", 158.296, 196.740], ["M9", 158.296, 200.740], ["M9", 158.296, 204.740], ["M9", 158.296, 208.740],
  ["M9", 147.184, 246.740], ["M9", 147.184, 250.740], ["M9", 147.184, 254.740], ["M9", 147.184, 258.740],
  ["M9", 152.740, 246.740], ["M9", 152.740, 250.740], ["M9", 152.740, 254.740], ["M9", 152.740, 258.740],
  ["M9", 158.296, 246.740], ["M9", 158.296, 250.740], ["M9", 158.296, 254.740], ["M9", 158.296, 258.740],
  ["M9", 147.184, 296.740], ["M9", 147.184, 300.740], ["M9", 147.184, 304.740], ["M9", 147.184, 308.740],
  ["M9", 152.740, 296.740], ["M9", 152.740, 300.740], ["M9", 152.740, 304.740], ["M9", 152.740, 308.740],
  ["M9", 158.296, 296.740], ["M9", 158.296, 300.740], ["M9", 158.296, 304.740], ["M9", 158.296, 308.740],
  ["M9", 197.188, 46.740], ["M9", 197.188, 50.740], ["M9", 197.188, 54.740], ["M9", 197.188, 58.740],
  ["M9", 202.744, 46.740], ["M9", 202.744, 50.740], ["M9", 202.744, 54.740], ["M9", 202.744, 58.740],
  ["M9", 208.300, 46.740], ["M9", 208.300, 50.740], ["M9", 208.300, 54.740], ["M9", 208.300, 58.740],
  ["M9", 197.188, 96.740], ["M9", 197.188, 100.740], ["M9", 197.188, 104.740], ["M9", 197.188, 108.740],
  ["M9", 202.744, 96.740], ["M9", 202.744, 100.740], ["M9", 202.744, 104.740], ["M9", 202.744, 108.740],
  ["M9", 208.300, 96.740], ["M9", 208.300, 100.740], ["M9", 208.300, 104.740], ["M9", 208.300, 108.740],
  ["M9", 197.188, 146.740], ["M9", 197.188, 150.740], ["M9", 197.188, 154.740], ["M9", 197.188, 158.740],
  ["M9", 202.744, 146.740], ["M9", 202.744, 150.740], ["M9", 202.744, 154.740], ["M9", 202.744, 158.740],
  ["M9", 208.300, 146.740], ["M9", 208.300, 150.740], ["M9", 208.300, 154.740], ["M9", 208.300, 158.740],
  ["M9", 197.188, 196.740], ["M9", 197.188, 200.740], ["M9", 197.188, 204.740], ["M9", 197.188, 208.740],
  ["M9", 202.744, 196.740], ["M9", 202.744, 200.740], ["M9", 202.744, 204.740], ["M9", 202.744, 208.740],
  ["M9", 208.300, 196.740], ["M9", 208.300, 200.740], ["M9", 208.300, 204.740], ["M9", 208.300, 208.740],
  ["M9", 197.188, 246.740], ["M9", 197.188, 250.740], ["M9", 197.188, 254.740], ["M9", 197.188, 258.740],
  ["M9", 202.744, 246.740], ["M9", 202.744, 250.740], ["M9", 202.744, 254.740], ["M9", 202.744, 258.740],
  ["M9", 208.300, 246.740], ["M9", 208.300, 250.740], ["M9", 208.300, 254.740], ["M9", 208.300, 258.740],
  ["M9", 197.188, 296.740], ["M9", 197.188, 300.740], ["M9", 197.188, 304.740], ["M9", 197.188, 308.740],
  ["M9", 202.744, 296.740], ["M9", 202.744, 300.740], ["M9", 202.744, 304.740], ["M9", 202.744, 308.740],
  ["M9", 208.300, 296.740], ["M9", 208.300, 300.740], ["M9", 208.300, 304.740], ["M9", 208.300, 308.740],
  ["M9", 247.192, 46.740], ["M9", 247.192, 50.740], ["M9", 247.192, 54.740], ["M9", 247.192, 58.740],
  ["M9", 252.748, 46.740], ["M9", 252.748, 50.740], ["M9", 252.748, 54.740], ["M9", 252.748, 58.740],
  ["M9", 258.304, 46.740], ["M9", 258.304, 50.740], ["M9", 258.304, 54.740], ["M9", 258.304, 58.740],
  ["M9", 247.192, 96.740], ["M9", 247.192, 100.740], ["M9", 247.192, 104.740], ["M9", 247.192, 108.740],
  ["M9", 252.748, 96.740], ["M9", 252.748, 100.740], ["M9", 252.748, 104.740], ["M9", 252.748, 108.740],
  ["M9", 258.304, 96.740], ["M9", 258.304, 100.740], ["M9", 258.304, 104.740], ["M9", 258.304, 108.740],
  ["M9", 247.192, 146.740], ["M9", 247.192, 150.740], ["M9", 247.192, 154.740], ["M9", 247.192, 158.740],
  ["M9", 252.748, 146.740], ["M9", 252.748, 150.740], ["M9", 252.748, 154.740], ["M9", 252.748, 158.740],
  ["M9", 258.304, 146.740], ["M9", 258.304, 150.740], ["M9", 258.304, 154.740], ["M9", 258.304, 158.740],
  ["M9", 247.192, 196.740], ["M9", 247.192, 200.740], ["M9", 247.192, 204.740], ["M9", 247.192, 208.740],
  ["M9", 252.748, 196.740], ["M9", 252.748, 200.740], ["M9", 252.748, 204.740], ["M9", 252.748, 208.740],
  ["M9", 258.304, 196.740], ["M9", 258.304, 200.740], ["M9", 258.304, 204.740], ["M9", 258.304, 208.740],
  ["M9", 247.192, 246.740], ["M9", 247.192, 250.740], ["M9", 247.192, 254.740], ["M9", 247.192, 258.740],
  ["M9", 252.748, 246.740], ["M9", 252.748, 250.740], ["M9", 252.748, 254.740], ["M9", 252.748, 258.740],
  ["M9", 258.304, 246.740], ["M9", 258.304, 250.740], ["M9", 258.304, 254.740], ["M9", 258.304, 258.740],
  ["M9", 247.192, 296.740], ["M9", 247.192, 300.740], ["M9", 247.192, 304.740], ["M9", 247.192, 308.740],
  ["M9", 252.748, 296.740], ["M9", 252.748, 300.740], ["M9", 252.748, 304.740], ["M9", 252.748, 308.740],
  ["M9", 258.304, 296.740], ["M9", 258.304, 300.740], ["M9", 258.304, 304.740], ["M9", 258.304, 308.740],
  ["M9", 297.196, 46.740], ["M9", 297.196, 50.740], ["M9", 297.196, 54.740], ["M9", 297.196, 58.740],
  ["M9", 302.752, 46.740], ["M9", 302.752, 50.740], ["M9", 302.752, 54.740], ["M9", 302.752, 58.740],
  ["M9", 308.308, 46.740], ["M9", 308.308, 50.740], ["M9", 308.308, 54.740], ["M9", 308.308, 58.740],
  ["M9", 297.196, 96.740], ["M9", 297.196, 100.740], ["M9", 297.196, 104.740], ["M9", 297.196, 108.740],
  ["M9", 302.752, 96.740], ["M9", 302.752, 100.740], ["M9", 302.752, 104.740], ["M9", 302.752, 108.740],
  ["M9", 308.308, 96.740], ["M9", 308.308, 100.740], ["M9", 308.308, 104.740], ["M9", 308.308, 108.740],
  ["M9", 297.196, 146.740], ["M9", 297.196, 150.740], ["M9", 297.196, 154.740], ["M9", 297.196, 158.740],
  ["M9", 302.752, 146.740], ["M9", 302.752, 150.740], ["M9", 302.752, 154.740], ["M9", 302.752, 158.740],
  ["M9", 308.308, 146.740], ["M9", 308.308, 150.740], ["M9", 308.308, 154.740], ["M9", 308.308, 158.740],
  ["M9", 297.196, 196.740], ["M9", 297.196, 200.740], ["M9", 297.196, 204.740], ["M9", 297.196, 208.740],
  ["M9", 302.752, 196.740], ["M9", 302.752, 200.740], ["M9", 302.752, 204.740], ["M9", 302.752, 208.740],
  ["M9", 308.308, 196.740], ["M9", 308.308, 200.740], ["M9", 308.308, 204.740], ["M9", 308.308, 208.740],
  ["M9", 297.196, 246.740], ["M9", 297.196, 250.740], ["M9", 297.196, 254.740], ["M9", 297.196, 258.740],
  ["M9", 302.752, 246.740], ["M9", 302.752, 250.740], ["M9", 302.752, 254.740], ["M9", 302.752, 258.740],
  ["M9", 308.308, 246.740], ["M9", 308.308, 250.740], ["M9", 308.308, 254.740], ["M9", 308.308, 258.740],
  ["M9", 297.196, 296.740], ["M9", 297.196, 300.740], ["M9", 297.196, 304.740], ["M9", 297.196, 308.740],
  ["M9", 302.752, 296.740], ["M9", 302.752, 300.740], ["M9", 302.752, 304.740], ["M9", 302.752, 308.740],
  ["M9", 308.308, 296.740], ["M9", 308.308, 300.740], ["M9", 308.308, 304.740], ["M9", 308.308, 308.740],
]
sources.VSS = [
  ["M9", 22.174, 21.740], ["M9", 22.174, 25.740], ["M9", 22.174, 29.740], ["M9", 22.174, 33.740],
  ["M9", 27.730, 21.740], ["M9", 27.730, 25.740], ["M9", 27.730, 29.740], ["M9", 27.730, 33.740],
  ["M9", 33.286, 21.740], ["M9", 33.286, 25.740], ["M9", 33.286, 29.740], ["M9", 33.286, 33.740],
  ["M9", 22.174, 71.740], ["M9", 22.174, 75.740], ["M9", 22.174, 79.740], ["M9", 22.174, 83.740],
  ["M9", 27.730, 71.740], ["M9", 27.730, 75.740], ["M9", 27.730, 79.740], ["M9", 27.730, 83.740],
  ["M9", 33.286, 71.740], ["M9", 33.286, 75.740], ["M9", 33.286, 79.740], ["M9", 33.286, 83.740],
  ["M9", 22.174, 121.740], ["M9", 22.174, 125.740], ["M9", 22.174, 129.740], ["M9", 22.174, 133.740],
  ["M9", 27.730, 121.740], ["M9", 27.730, 125.740], ["M9", 27.730, 129.740], ["M9", 27.730, 133.740],
  ["M9", 33.286, 121.740], ["M9", 33.286, 125.740], ["M9", 33.286, 129.740], ["M9", 33.286, 133.740],
  ["M9", 22.174, 171.740], ["M9", 22.174, 175.740], ["M9", 22.174, 179.740], ["M9", 22.174, 183.740],
  ["M9", 27.730, 171.740], ["M9", 27.730, 175.740], ["M9", 27.730, 179.740], ["M9", 27.730, 183.740],
  ["M9", 33.286, 171.740], ["M9", 33.286, 175.740], ["M9", 33.286, 179.740], ["M9", 33.286, 183.740],
  ["M9", 22.174, 221.740], ["M9", 22.174, 225.740], ["M9", 22.174, 229.740], ["M9", 22.174, 233.740],
  ["M9", 27.730, 221.740], ["M9", 27.730, 225.740], ["M9", 27.730, 229.740], ["M9", 27.730, 233.740],
  ["M9", 33.286, 221.740], ["M9", 33.286, 225.740], ["M9", 33.286, 229.740], ["M9", 33.286, 233.740],
  ["M9", 22.174, 271.740], ["M9", 22.174, 275.740], ["M9", 22.174, 279.740], ["M9", 22.174, 283.740],
  ["M9", 27.730, 271.740], ["M9", 27.730, 275.740], ["M9", 27.730, 279.740], ["M9", 27.730, 283.740],
  ["M9", 33.286, 271.740], ["M9", 33.286, 275.740], ["M9", 33.286, 279.740], ["M9", 33.286, 283.740],
  ["M9", 72.178, 21.740], ["M9", 72.178, 25.740], ["M9", 72.178, 29.740], ["M9", 72.178, 33.740],
  ["M9", 77.734, 21.740], ["M9", 77.734, 25.740], ["M9", 77.734, 29.740], ["M9", 77.734, 33.740],
  ["M9", 83.290, 21.740], ["M9", 83.290, 25.740], ["M9", 83.290, 29.740], ["M9", 83.290, 33.740],
  ["M9", 72.178, 71.740], ["M9", 72.178, 75.740], ["M9", 72.178, 79.740], ["M9", 72.178, 83.740],
  ["M9", 77.734, 71.740], ["M9", 77.734, 75.740], ["M9", 77.734, 79.740], ["M9", 77.734, 83.740],
  ["M9", 83.290, 71.740], ["M9", 83.290, 75.740], ["M9", 83.290, 79.740], ["M9", 83.290, 83.740],
  ["M9", 72.178, 121.740], ["M9", 72.178, 125.740], ["M9", 72.178, 129.740], ["M9", 72.178, 133.740],
  ["M9", 77.734, 121.740], ["M9", 77.734, 125.740], ["M9", 77.734, 129.740], ["M9", 77.734, 133.740],
  ["M9", 83.290, 121.740], ["M9", 83.290, 125.740], ["M9", 83.290, 129.740], ["M9", 83.290, 133.740],
  ["M9", 72.178, 171.740], ["M9", 72.178, 175.740], ["M9", 72.178, 179.740], ["M9", 72.178, 183.740],
  ["M9", 77.734, 171.740], ["M9", 77.734, 175.740], ["M9", 77.734, 179.740], ["M9", 77.734, 183.740],
  ["M9", 83.290, 171.740], ["M9", 83.290, 175.740], ["M9", 83.290, 179.740], ["M9", 83.290, 183.740],
  ["M9", 72.178, 221.740], ["M9", 72.178, 225.740], ["M9", 72.178, 229.740], ["M9", 72.178, 233.740],
  ["M9", 77.734, 221.740], ["M9", 77.734, 225.740], ["M9", 77.734, 229.740], ["M9", 77.734, 233.740],
  ["M9", 83.290, 221.740], ["M9", 83.290, 225.740], ["M9", 83.290, 229.740], ["M9", 83.290, 233.740],
  ["M9", 72.178, 271.740], ["M9", 72.178, 275.740], ["M9", 72.178, 279.740], ["M9", 72.178, 283.740],
  ["M9", 77.734, 271.740], ["M9", 77.734, 275.740], ["M9", 77.734, 279.740], ["M9", 77.734, 283.740],
  ["M9", 83.290, 271.740], ["M9", 83.290, 275.740], ["M9", 83.290, 279.740], ["M9", 83.290, 283.740],
  ["M9", 122.182, 21.740], ["M9", 122.182, 25.740], ["M9", 122.182, 29.740], ["M9", 122.182, 33.740],
  ["M9", 127.738, 21.740], ["M9", 127.738, 25.740], ["M9", 127.738, 29.740], ["M9", 127.738, 33.740],
  ["M9", 133.294, 21.740], ["M9", 133.294, 25.740], ["M9", 133.294, 29.740], ["M9", 133.294, 33.740],
  ["M9", 122.182, 71.740], ["M9", 122.182, 75.740], ["M9", 122.182, 79.740], ["M9", 122.182, 83.740],
  ["M9", 127.738, 71.740], ["M9", 127.738, 75.740], ["M9", 127.738, 79.740], ["M9", 127.738, 83.740],
  ["M9", 133.294, 71.740], ["M9", 133.294, 75.740], ["M9", 133.294, 79.740], ["M9", 133.294, 83.740],
  ["M9", 122.182, 121.740], ["M9", 122.182, 125.740], ["M9", 122.182, 129.740], ["M9", 122.182, 133.740],
  ["M9", 127.738, 121.740], ["M9", 127.738, 125.740], ["M9", 127.738, 129.740], ["M9", 127.738, 133.740],
  ["M9", 133.294, 121.740], ["M9", 133.294, 125.740], ["M9", 133.294, 129.740], ["M9", 133.294, 133.740],
  ["M9", 122.182, 171.740], ["M9", 122.182, 175.740], ["M9", 122.182, 179.740], ["M9", 122.182, 183.740],
  ["M9", 127.738, 171.740], ["M9", 127.738, 175.740], ["M9", 127.738, 179.740], ["M9", 127.738, 183.740],
  ["M9", 133.294, 171.740], ["M9", 133.294, 175.740], ["M9", 133.294, 179.740], ["M9", 133.294, 183.740],
  ["M9", 122.182, 221.740], ["M9", 122.182, 225.740], ["M9", 122.182, 229.740], ["M9", 122.182, 233.740],
  ["M9", 127.738, 221.740], ["M9", 127.738, 225.740], ["M9", 127.738, 229.740], ["M9", 127.738, 233.740],
  ["M9", 133.294, 221.740], ["M9", 133.294, 225.740], ["M9", 133.294, 229.740], ["M9", 133.294, 233.740],
  ["M9", 122.182, 271.740], ["M9", 122.182, 275.740], ["M9", 122.182, 279.740], ["M9", 122.182, 283.740],
  ["M9", 127.738, 271.740], ["M9", 127.738, 275.740], ["M9", 127.738, 279.740], ["M9", 127.738, 283.740],
  ["M9", 133.294, 271.740], ["M9", 133.294, 275.740], ["M9", 133.294, 279.740], ["M9", 133.294, 283.740],
  ["M9", 172.186, 21.740], ["M9", 172.186, 25.740], ["M9", 172.186, 29.740], ["M9", 172.186, 33.740],
  ["M9", 177.742, 21.740], ["M9", 177.742, 25.740], ["M9", 177.742, 29.740], ["M9", 177.742, 33.740],
  ["M9", 183.298, 21.740], ["M9", 183.298, 25.740], ["M9", 183.298, 29.740], ["M9", 183.298, 33.740],
  ["M9", 172.186, 71.740], ["M9", 172.186, 75.740], ["M9", 172.186, 79.740], ["M9", 172.186, 83.740],
  ["M9", 177.742, 71.740], ["M9", 177.742, 75.740], ["M9", 177.742, 79.740], ["M9", 177.742, 83.740],
  ["M9", 183.298, 71.740], ["M9", 183.298, 75.740], ["M9", 183.298, 79.740], ["M9", 183.298, 83.740],
  ["M9", 172.186, 121.740], ["M9", 172.186, 125.740], ["M9", 172.186, 129.740], ["M9", 172.186, 133.740],
  ["M9", 177.742, 121.740], ["M9", 177.742, 125.740], ["M9", 177.742, 129.740], ["M9", 177.742, 133.740],
  ["M9", 183.298, 121.740], ["M9", 183.298, 125.740], ["M9", 183.298, 129.740], ["M9", 183.298, 133.740],
  ["M9", 172.186, 171.740], ["M9", 172.186, 175.740], ["M9", 172.186, 179.740], ["M9", 172.186, 183.740],
  ["M9", 177.742, 171.740], ["M9", 177.742, 175.740], ["M9", 177.742, 179.740], ["M9", 177.742, 183.740],
  ["M9", 183.298, 171.740], ["M9", 183.298, 175.740], ["M9", 183.298, 179.740], ["M9", 183.298, 183.740],
  ["M9", 172.186, 221.740], ["M9", 172.186, 225.740], ["M9", 172.186, 229.740], ["M9", 172.186, 233.740],
  ["M9", 177.742, 221.740], ["M9", 177.742, 225.740], ["M9", 177.742, 229.740], ["M9", 177.742, 233.740],
  ["M9", 183.298, 221.740], ["M9", 183.298, 225.740], ["M9", 183.298, 229.740], ["M9", 183.298, 233.740],
  ["M9", 172.186, 271.740], ["M9", 172.186, 275.740], ["M9", 172.186, 279.740], ["M9", 172.186, 283.740],
  ["M9", 177.742, 271.740], ["M9", 177.742, 275.740], ["M9", 177.742, 279.740], ["M9", 177.742, 283.740],
  ["M9", 183.298, 271.740], ["M9", 183.298, 275.740], ["M9", 183.298, 279.740], ["M9", 183.298, 283.740],
  ["M9", 222.190, 21.740], ["M9", 222.190, 25.740], ["M9", 222.190, 29.740], ["M9", 222.190, 33.740],
  ["M9", 227.746, 21.740], ["M9", 227.746, 25.740], ["M9", 227.746, 29.740], ["M9", 227.746, 33.740],
  ["M9", 233.302, 21.740], ["M9", 233.302, 25.740], ["M9", 233.302, 29.740], ["M9", 233.302, 33.740],
  ["M9", 222.190, 71.740], ["M9", 222.190, 75.740], ["M9", 222.190, 79.740], ["M9", 222.190, 83.740],
  ["M9", 227.746, 71.740], ["M9", 227.746, 75.740], ["M9", 227.746, 79.740], ["M9", 227.746, 83.740],
  ["M9", 233.302, 71.740], ["M9", 233.302, 75.740], ["M9", 233.302, 79.740], ["M9", 233.302, 83.740],
  ["M9", 222.190, 121.740], ["M9", 222.190, 125.740], ["M9", 222.190, 129.740], ["M9", 222.190, 133.740],
  ["M9", 227.746, 121.740], ["M9", 227.746, 125.740], ["M9", 227.746, 129.740], ["M9", 227.746, 133.740],
  ["M9", 233.302, 121.740], ["M9", 233.302, 125.740], ["M9", 233.302, 129.740], ["M9", 233.302, 133.740],
  ["M9", 222.190, 171.740], ["M9", 222.190, 175.740], ["M9", 222.190, 179.740], ["M9", 222.190, 183.740],
  ["M9", 227.746, 171.740], ["M9", 227.746, 175.740], ["M9", 227.746, 179.740], ["M9", 227.746, 183.740],
  ["M9", 233.302, 171.740], ["M9", 233.302, 175.740], ["M9", 233.302, 179.740], ["M9", 233.302, 183.740],
  ["M9", 222.190, 221.740], ["M9", 222.190, 225.740], ["M9", 222.190, 229.740], ["M9", 222.190, 233.740],
  ["M9", 227.746, 221.740], ["M9", 227.746, 225.740], ["M9", 227.746, 229.740], ["M9", 227.746, 233.740],
  ["M9", 233.302, 221.740], ["M9", 233.302, 225.740], ["M9", 233.302, 229.740], ["M9", 233.302, 233.740],
  ["M9", 222.190, 271.740], ["M9", 222.190, 275.740], ["M9", 222.190, 279.740], ["M9", 222.190, 283.740],
  ["M9", 227.746, 271.740], ["M9", 227.746, 275.740], ["M9", 227.746, 279.740], ["M9", 227.746, 283.740],
  ["M9", 233.302, 271.740], ["M9", 233.302, 275.740], ["M9", 233.302, 279.740], ["M9", 233.302, 283.740],
  ["M9", 272.194, 21.740], ["M9", 272.194, 25.740], ["M9", 272.194, 29.740], ["M9", 272.194, 33.740],
  ["M9", 277.750, 21.740], ["M9", 277.750, 25.740], ["M9", 277.750, 29.740], ["M9", 277.750, 33.740],
  ["M9", 283.306, 21.740], ["M9", 283.306, 25.740], ["M9", 283.306, 29.740], ["M9", 283.306, 33.740],
  ["M9", 272.194, 71.740], ["M9", 272.194, 75.740], ["M9", 272.194, 79.740], ["M9", 272.194, 83.740],
  ["M9", 277.750, 71.740], ["M9", 277.750, 75.740], ["M9", 277.750, 79.740], ["M9", 277.750, 83.740],
  ["M9", 283.306, 71.740], ["M9", 283.306, 75.740], ["M9", 283.306, 79.740], ["M9", 283.306, 83.740],
  ["M9", 272.194, 121.740], ["M9", 272.194, 125.740], ["M9", 272.194, 129.740], ["M9", 272.194, 133.740],
  ["M9", 277.750, 121.740], ["M9", 277.750, 125.740], ["M9", 277.750, 129.740], ["M9", 277.750, 133.740],
  ["M9", 283.306, 121.740], ["M9", 283.306, 125.740], ["M9", 283.306, 129.740], ["M9", 283.306, 133.740],
  ["M9", 272.194, 171.740], ["M9", 272.194, 175.740], ["M9", 272.194, 179.740], ["M9", 272.194, 183.740],
  ["M9", 277.750, 171.740], ["M9", 277.750, 175.740], ["M9", 277.750, 179.740], ["M9", 277.750, 183.740],
  ["M9", 283.306, 171.740], ["M9", 283.306, 175.740], ["M9", 283.306, 179.740], ["M9", 283.306, 183.740],
  ["M9", 272.194, 221.740], ["M9", 272.194, 225.740], ["M9", 272.194, 229.740], ["M9", 272.194, 233.740],
  ["M9", 277.750, 221.740], ["M9", 277.750, 225.740], ["M9", 277.750, 229.740], ["M9", 277.750, 233.740],
  ["M9", 283.306, 221.740], ["M9", 283.306, 225.740], ["M9", 283.306, 229.740], ["M9", 283.306, 233.740],
  ["M9", 272.194, 271.740], ["M9", 272.194, 275.740], ["M9", 272.194, 279.740], ["M9", 272.194, 283.740],
  ["M9", 277.750, 271.740], ["M9", 277.750, 275.740], ["M9", 277.750, 279.740], ["M9", 277.750, 283.740],
  ["M9", 283.306, 271.740], ["M9", 283.306, 275.740], ["M9", 283.306, 279.740], ["M9", 283.306, 283.740],
]
# End of the generated power sources
