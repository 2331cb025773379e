# Fabric routing unit

The routing unit is a 4x4 cell switch for the mesh of a router fabric chip. It
takes 256-bit cells from its east, west, north and south neighbours, one cell
a cycle on each link under credit flow control, buffers 64 cells per input in
register files, and routes each cell (XY or north-last adaptive) through a
speedup-3 crossbar into a banked output queue that sends one cell a cycle.
The four links carry 1.024 Tb/s at 1.0 GHz. It is built on ASAP7 for the
long-life grade, in two levels: the top `routing_unit` and the partition
`output_port`, which is placed four times.

![Top level placed (run T6): four partition copies in the quadrants, register files and input ports in the cross arms](runs/routing_unit.png)

The specification is [doc/spec.rst](doc/spec.rst), the pins and the cell
format are in [doc/interface.rst](doc/interface.rst), the register ring in
[doc/registers.rst](doc/registers.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst).

## Status

The design is **not signed off**. The RTL, the testbench and the flow through
placement exist at full size. Clock trees, routing and GDS are not built yet,
so no whole `signoff run` has been made, and every layout, timing and decks
check is still open.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,024 Gb/s | 1,024 Gb/s | bench `workload` (signoff `--only bench`) |
| latency, pin to pin | at most 12 cycles | 8 cycles | bench `latency` |
| bench runs | all pass | 12 of 12 pass | `signoff run ... --only bench`, both levels |
| mutants | 85% of 30 and 70% of 20 in control logic | top 27 of 30 and 20 of 20, partition 26 of 30 and 20 of 20 | `make mutants` |
| coverage (lines, branches) | 90% | 100% and 100% at both levels | `make mutants` |
| partition placed WNS at SS | at least -50 ps (trial) | +17.0 ps, TNS 0 | `make place-output_port`, run P10 |
| top placed WNS at SS | at least -50 ps (trial) | +14.6 ps, TNS 0 | `make place-routing_unit`, run T6 |
| global-route overflow after placement | none | partition 0 (68 after 10 rounds), top 1,999 after 10 rounds | runs P10, T6 |
| partition start utilization | 46% | 45.9% (137.16 um square) | floorplan, run P10 |
| die | square | 330.48 um | top floorplan |
| cells | about 98,000 | 78,438 at synthesis (SPEEDUP 3) | runs/cell_counts.rst |
| SRAMs | 32 | 32 (16 regfiles, 16 banks) | synthesis |
| skew, insertion, clock slew, trunk layers | 100 ps, 595 ps, 60 ps | not measured (no clock tree yet) | |
| SLVT share | at most 35% | 0% at synthesis, not measured after repair | |
| static IR drop | 3% per rail | not measured | |
| setup and hold after routing | met at SS and FF | not measured | |

The figures are from the runs recorded in [runs/](runs/), on the commit that
adds this table. Timing that rests on the SRAM views is an estimate, because
the kit has typical views only for them (10% derate).

## Required tools

- `signoff`, installed on the machine: it is the project's sign-off. Only
  SIGNOFF PASS counts as signed off.
- Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`, and `rumur`
  (Debian package) for `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the partition through placement, `signoff --early` on both levels, the floorplan check and its failing case |
| `make synth` | grade platform and synthesis of both levels at SS |
| `make place` | floorplan, power grid, scan swap and stitch, placement of both levels |
| `make model` | the Murphi models of the credit link and the output queue |
| `make bench`, `make mutants`, `make early` | the parts of `make ci` |

`make ci` is what `.ci/run` calls. `build/` is the work folder; every result
there is rebuilt from the committed files. `design.json` and
`designs/output_port.json` are written by `designs/generate.py`.

## Open items

- Clock trees, routing, antenna repair, fill, GDS and the hand-off views
  after routing, and so the whole sign-off of both levels.
- The planned total of about 98,000 cells is not met at `SPEEDUP` 3 (78,438
  at synthesis). `SPEEDUP` 4 would come to about 108,800, nearer the figure,
  but its fourth write port could never be used, so it was not taken
  (doc/spec.rst, Speedup).
- Hold is not repaired at placement (about -8 ps at SS in the partition).
- The top's global route overflows (1,999 after 10 rounds in run T6, 75
  after 50 rounds); the top must reach no overflow before detailed routing.
  Most of it comes from the five ``ring_out`` wires of ``u_port_south``,
  whose repeaters are legalized on both sides of the south-west partition so
  that the wires between them cross it.
- The layout pictures in runs/ were rendered with KLayout from the placed
  DEF by a script that is not yet in the repository.
- The top is timed through the partition's placed abstract, so its figures
  are estimates until the partition's routed views exist.
- Surviving mutants that no short test reaches: at the top, a stuck bit of
  the input FIFO's committed count (only compared against 3, so it changes
  nothing), the NODE_POSITION write detector's reset value (the write lands
  one clk cycle later, inside the bound), and one row of the north
  partition's grant table, reached only when every bank but the one being
  read is full with south the lone requester. In the partition, four in the
  ring crossings' reset and handshake values, each hidden by the 40 ns
  minimum reset or the read-age bound.
