# Power grid of the routing unit top level

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 carry no resistance in the kit's technology, which stops the grid analysis;
# these are the values of the extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# Mesh phase. A strap's offset is its centre line from the core edge, and the VDD straps go
# through the centre of the VDD pads, so the VSS straps half a pitch on go through the VSS pads.
set mesh_offset [expr {fmod([dict get $bump_centre VDD] - $core_margin, $mesh_pitch)}]
set mesh_spacing [expr {$mesh_pitch / 2 - $mesh_width}]

# Rails and straps of our own logic in the cross and the edge channel, M7 over everything but
# the register files, and the M8 and M9 mesh over the whole die. V6 cuts come 78 nm apart and
# V8 cuts 114 nm apart, because the default arrays break the deck's cut spacing there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_strap_pitch -offset 1.2
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_strap_pitch -offset 1.5
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_width -pitch $m7_strap_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset $mesh_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: their M6 block pins take the M7 straps that cross them
define_pdn_grid -name partitions -macro -cells $partition_master -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# Register files: M4 supply bars crossed by M5 straps, and M6 and M7 straps of their own up to
# the mesh. M6 is held to twice the core's density, because over the register files it is the
# only layer left for the wires along the east and west arms and across the north and south
# ones. Denser M6 there made the global router overflow beside the register file pins. The M5
# offset keeps the straps off the ends of the M4 bars, where pdngen left slivers without vias.
define_pdn_grid -name regfiles -macro -cells $regfile_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid regfiles -layer M5 -width 0.216 -spacing 0.072 -pitch $regfile_m5_pitch -offset 0.75
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch $regfile_m6_pitch -offset 0.3
add_pdn_stripe -grid regfiles -layer M7 -width $m7_strap_width -spacing $m7_strap_width -pitch $regfile_m7_pitch -offset 0.5
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid regfiles -layers {M7 M8}

pdngen
