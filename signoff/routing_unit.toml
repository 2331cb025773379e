# Routing unit top level: sign-off configuration
include = "signoff/routing_unit.limits.toml"
design = "design.json"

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
lef = "build/output_port/views/output_port.lef"
gds = "build/output_port/6_final.gds"
lib = { slow = "build/output_port/views/output_port_SS.lib", typical = "build/output_port/views/output_port_TT.lib", fast = "build/output_port/views/output_port_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"
