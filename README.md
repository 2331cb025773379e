# Fabric routing unit

The routing unit is a 4x4 cell switch for the mesh of a router fabric chip. It
takes 256-bit cells from its east, west, north and south neighbours, one cell
a cycle on each link under credit flow control, buffers 64 cells per input in
register files, and routes each cell (XY or north-last adaptive) through a
speedup-3 crossbar into a banked output queue that sends one cell a cycle.
The four links carry 1.024 Tb/s at 1.0 GHz. It is built on ASAP7 for the
long-life grade, in two levels: the top `routing_unit` and the partition
`output_port`, which is placed four times.

![Top level routed (run T11): four partition copies in the quadrants, register files and input ports in the cross arms, M3 to M7 shown](runs/routing_unit.png)

The specification is [doc/spec.rst](doc/spec.rst), the pins and the cell
format are in [doc/interface.rst](doc/interface.rst), the register ring in
[doc/registers.rst](doc/registers.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the notes for the level
above in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Both levels are routed to GDS at full size
(run P16 for the partition, T11 for the top), and a whole `signoff run` has
been made at each level in both modes. Every failing item stands in
[signoff/pending](signoff/pending) with its figure. The partition passes 24
checks and fails `ir`, `slack`, `electrical` and `record`. The top passes 22
and fails `equiv` and `rtl` (both `tool:` rows), `ir`, `slack`, `clocks`,
`electrical`, `levels` and `record`. The failing checks of both levels, run
again with the pending list (`--only`), read OPEN at every item, so every
miss is listed.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,024 Gb/s | 1,024 Gb/s | bench `workload`, whole sign-off of both levels |
| latency, pin to pin | at most 12 cycles | 8 cycles | bench `latency`, `make targets-routing_unit` |
| bench runs | all pass | 12 of 12 at both levels, on RTL and on the final netlists (gatesim) | whole sign-off, P16 and T11 |
| coverage (lines, branches) | 90% | 100% and 100% at both levels | whole sign-off |
| mutants | 85% of 30 and 70% of 20 in control logic | partition and top pass | whole sign-off |
| setup at SS, partition | no negative slack | -3.2 ps, 1 of 5,895 endpoints | sign-off, P16 |
| hold at FF, partition | no negative slack | -15.1 ps, 1 endpoint | sign-off, P16 |
| data slew, partition | at most 100 ps | 1,309 pins over at SS (worst 242 ps), 20 at TT, 9 at FF | sign-off, P16 |
| clock slew at every tree pin, partition | at most 60 ps | 38 pins over, worst 149.8 ps at a bank branch buffer input | `make clock-slew-output_port`, P16 |
| clock slew at register clock pins | at most 60 ps (at TT) | partition 30.8 ps, top 32.7 ps | sign-off `clocks`, P16 and T11 |
| static IR drop, partition | 0.5% (its share of 3%) | 0.66% | sign-off, P16 |
| DRC, LVS, routing, placement, grid | clean | clean | sign-off, P16 |
| scan shift, every chain | all pass | partition 12 of 12 | `make scan-shift-output_port`, P16 |
| control outputs after reset | never X | partition 7 of 7 known | `make xcheck-output_port`, P16 |
| clock trunk layers | trunks on M5/M6 (partition), M6/M7 (top), leaves on M2 to M4 | partition: 17 trunk nets with 213.5 um off, 9 leaf nets with 54.9 um off | `make clock-trunks-output_port`, P16 |
| SLVT share | at most 35% | partition 8.7%, top 5.3% | `make targets-LEVEL`, P16 and T11 |
| plain channels | at most 12 um | 9.96 to 10.03 um (edge channels; the 36.17 um arms hold register files) | `make targets-routing_unit`, T11 |
| power on the workload | (no limit) | partition 35.6 mW, top 312.6 mW with the partitions' own runs, estimates | sign-off `power` |
| partition start utilization | 46% | 46.3% (137.16 um square) | `make targets-output_port` |
| skew through the hierarchy | at most 100 ps | 131.9 ps at SS, 102.1 ps at FF | `make flat-timing`, T11 |
| insertion through the hierarchy | at most 595 ps | 391.1 ps at SS | `make flat-timing`, T11 |
| setup at SS, top | no negative slack | -56.1 ps at the output ports (512 of 1,097 endpoints), -33.1 ps inside (35 endpoints) | sign-off, T11 |
| hold at FF, top | no negative slack | -22.0 ps, 2 endpoints into `u_port_south/link_credit` | sign-off, T11 |
| flat timing across both levels | no negative slack | setup -14.6 ps at SS, hold -26.3 ps at FF | `make flat-timing`, T11 |
| data slew, top | at most 100 ps | 1,085 pins over at SS, worst 17 ns on one tie cell's net | sign-off, T11 |
| clock slew at every tree pin, top | at most 60 ps | 38 clk pins over, worst 241 ps at a trunk buffer input | `make clock-slew-routing_unit`, T11 |
| port skew, top | within 50 ps of the mean | 51.6 ps at SS | sign-off `clocks`, T11 |
| static IR drop, top | 2.5% (its share of 3%) | VDD 9.9%, VSS 8.0% | sign-off, T11 |
| DRC, LVS, routing, top | clean | clean (DRC 0 beyond the stock block's classes) | sign-off, T11 |
| scan shift, top | all pass | 48 of 48 chains | `make scan-shift-routing_unit`, T11 |
| control outputs after reset, top | never X | 9 of 9 known | `make xcheck-routing_unit`, T11 |
| clock trunk layers, top | trunks on M6/M7, leaves on M2 to M4 | 72 trunk nets with 1,566.5 um off, 69 leaf nets with 618.9 um off | `make clock-trunks-routing_unit`, T11 |
| die | square, fixed at RTL freeze | 330.48 um (see RTL freeze) | top floorplan |
| cells | about 98,000 | 78,438 at synthesis (SPEEDUP 3) | runs/cell_counts.rst |
| SRAMs | 32 | 32 (16 regfiles, 16 banks) | synthesis |

The figures come from the runs recorded in [runs/](runs/), on the commit that
adds this table. Timing through the SRAMs is an estimate, because the kit has
typical views only for them (10% derate), and the SRAMs have no layout in the
kit, so DRC and LVS see their abstracts only.

The first full pass was made from databases that `make` does not rebuild
exactly. P16 is the routed database of P15 with the 17 trunk nets that shared
their buffers' names renamed, and T11 is the top's routed database with 36
such ring nets renamed, each by a scratch step. The flow now names these nets
apart (`flow/lib/clock.tcl`, `flow/routing_unit/place.tcl`), so a rebuild
gives the same names. Neither pass went through the ECO stage.

## RTL freeze

The RTL is frozen at commit `f3a7858` (the last change under `rtl/`). No run,
review row or failing test of the first full pass calls for an RTL change:
every miss is in the layout. Later RTL changes need a reason from a report, a
review or a failing test.

The die outline follows from 46% starting utilization of the partition with
the full-size synthesis. The partition's cells, taps and four banks fill
46.3% of a 135.0 x 132.84 um core, which with its margins (1.08 um at the
sides, 2.16 um at top and bottom) makes a 137.16 um square. The top is two
partitions, the 36.16 um cross arm between them and a 10 um edge channel on
each side: 2 x 10 + 2 x 137.16 + 36.16 = 330.48 um, so the die is
330.48 x 330.48 um (109,217 um2).

## Required tools

- `signoff`, installed on the machine: it is the project's sign-off. Only
  SIGNOFF PASS counts as signed off.
- Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout with its Python module (`$PYTHON_EXE`), the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`, and `rumur` (Debian package) for
  `make model`.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the partition through placement, `signoff --early` on both levels, the floorplan check and its failing case |
| `make signoff` | every level from RTL to GDS, the hand-off views, the whole sign-off of the partition and then the top, and our own checks; fails on any miss |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC and trunk-layer reports in `build/handoff` |
| `make synth`, `make place` | synthesis at SS, then floorplan, power grid, scan swap and stitch, placement |
| `make cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL` | the back-end stages of one level |
| `make scan-shift-LEVEL`, `xcheck-LEVEL`, `flat-timing`, `clock-slew-LEVEL`, `clock-trunks-LEVEL`, `targets-LEVEL` | our own checks (doc/spec.rst, Own checks), each with a `test-*` target that shows it failing |
| `make model` | the Murphi models of the credit link and the output queue |

`make ci` is what `.ci/run` calls. `build/` is the work folder; every result
there is rebuilt from the committed files. `design.json` and
`designs/output_port.json` are written by `designs/generate.py`.

## Open items

- Partition timing (P16): one setup endpoint at -3.2 ps, one hold endpoint
  at -15.1 ps (`link_credit` to `u_arbiter.credit_q`, which hold repair gives
  up on), and 1,309 slew misses at SS, because the global-route repair
  misjudges the extracted wires. The ECO stage (`flow/eco.tcl`) repairs on
  extracted parasitics, but its only trial (P17) was stopped in detailed
  routing, and it has not run on P16.
- Partition IR drop 0.66% against its 0.5% share: the logic area's straps
  need a closer pitch.
- Clock slew at trunk buffer inputs up to 149.8 ps in the partition's bank
  branch. Sign-off judges register clock pins only, where the worst is 30.8 ps at TT.
- Clock wire off the trunk and leaf layers (both levels), mostly pin access
  and reroutes after repair.
- Top timing (T11): the output ports miss by 56 ps on the partitions' link
  outputs, 35 grant and credit endpoints by 33 ps, and two `link_credit`
  inputs of the south partition hold by 22 ps at FF. The grant-to-pop path of
  the arbitration loop took 580 ps from the grant pin at global route against
  its 400 ps budget (-51 ps), and the top's slack floor at global route was
  raised from 50 to 60 ps to let this pass reach detailed routing.
- Skew through the hierarchy is 131.9 ps at SS (flat timing): the top's own
  registers are clocked up to 120 ps apart, and its port registers 51.6 ps
  from their mean.
- Top IR drop 9.9% (VDD) and 8.0% (VSS) at the register files of the south
  input, with the grid fed over only 6 and 7 M9 pin shapes.
- Top data slew: one TIEHI cell drives the twelve constant pins of the reset
  synchronizers across the die (17 ns), so tie cells need one driver per
  load, and the extracted wires need the ECO as in the partition.
- `equiv` and `rtl` at the top fail on the 48 partition `scan_in` pins,
  which the scan stitching rewires. `[[inserted]]` names only top-level
  ports, so this stays open as a `tool:` row, and the scan shift simulation
  of every chain stands in.
- `runs/signoff.csv` is not recorded while the figures still move, so the
  `record` check fails at both levels.
- The planned total of about 98,000 cells is not met at `SPEEDUP` 3 (78,438
  at synthesis). `SPEEDUP` 4 would come to about 108,800, but its fourth write
  port could never be used, so it was not taken (doc/spec.rst, Speedup).
- Surviving mutants (run record *Mutant survivors and the ring run*, run M2,
  27 of 30 caught in the partition and 28 of 30 at the top). At the top, bit 0
  of an input FIFO's committed count stuck at 1 changes nothing, because the
  count is only compared against 3. The NODE_POSITION crossing with its
  synchronized request inverted into the edge detector loads one clk cycle
  later, inside the 8-period write bound. In the partition, the reset value
  of the CREDIT_LIMIT crossing's edge detector changes nothing, because the
  synchronizer in front of it is cleared by the same reset, and neither does
  the reset value of the credit compare, because the limit is back at 64 from
  the first reset edge. The counter copy with its acknowledge synchronizer
  inverted is renewed more often and valid one ring cycle sooner after a
  reset, inside the read-age and first-copy bounds.
- The flow's own stage gates (global-route overflow and slack floor, router
  violations, clock nets changed by the ECO) have not been seen to fail on a
  bad input.
