# Output port partition: sign-off configuration
include = "signoff/output_port.limits.toml"
design = "designs/output_port.json"

[vars]
level_dir = "build/output_port"

[files]
synth = "$level_dir/1_synth.v"
odb = "$level_dir/6_final.odb"
gds = "$level_dir/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/output_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/output_port/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["model/sram/fakeram7_64x256.sv"]

# The top's regfiles, for the bench that tests the partition where it stands
[[macro]]
name = "fakeregfile_64x64"
model = ["model/sram/fakeregfile_64x64.sv"]

# Clock-domain crossings between clk and ring_clk (specification, Register ring)

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_credit_limit.request", "u_ring_node.u_snapshot.acknowledge", "u_ring_node.u_snapshot.request"]
reason = "request and acknowledge of the ring crossings, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_credit_limit.held_value"]
to = ["credit_limit"]
reason = "the ring side holds the value before it raises the request, and the clk register loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_snapshot.snapshot"]
to = ["u_ring_node.copy_value"]
reason = "the clk side holds the snapshot from its acknowledge on, and the ring copy loads it only once the synchronized acknowledge equals the request"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan, stitched by location after global placement and again by clock leaf after the tree"

# Partition port budgets, derived from the top's in the specification
# (arbitration cycle 150/350/400 ps, link ports 750 ps, ring hop 2 ns)

[[timing.port]]
name = ["src_*"]
modes = ["func"]
input_ns = [0.0, 0.150]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["link_*"]
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["credit_level*", "rst_n", "ring_rst_core_n"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n", "core_rst_ring_n"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
