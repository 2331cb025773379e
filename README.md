# Fabric routing unit

The routing unit is a 4x4 cell switch for the mesh of a router fabric chip. It
takes 256-bit cells from its east, west, north and south neighbours, one cell
a cycle on each link under credit flow control, buffers 64 cells per input in
register files, and routes each cell (XY or north-last adaptive) through a
speedup-3 crossbar into a banked output queue that sends one cell a cycle.
The four links carry 1.024 Tb/s at 1.0 GHz. It is built on ASAP7 for the
long-life grade, in two levels: the top `routing_unit` and the partition
`output_port`, which is placed four times.

![Top level routed (run S7): four partition copies in the quadrants, register files and input ports in the cross arms](runs/s7/routing_unit.png)

The specification is [doc/spec.rst](doc/spec.rst), the pins and the cell
format are in [doc/interface.rst](doc/interface.rst), the register ring in
[doc/registers.rst](doc/registers.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the notes for the level
above in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The latest complete run is S7: one
`make signoff THREADS=6` on a clean clone of commit `2be189d`, with an empty
build folder and no step outside `make`, which built both levels from RTL to
GDS, ran the whole sign-off of each and every own check, in 2 hours 54
minutes.
The partition misses SIGNOFF PASS by one pin: it passes 27 checks, `slack`,
`clocks`, `drc`, `lvs` and `ir` among them (setup +34.2 ps, outputs +31.6
ps, hold +8.9 ps), and the data slew limit is missed on 1 pin at SS (106.7
ps at `wire19308/A`, none at TT or FF; S6: 71, 3 and 0). `record` fails
there only because setup is now more than 20 ps better than the recorded
figure; the record runs on S7's build brought runs/signoff.csv up to date
(Run S7, below). The top reads SIGNOFF FAIL: it passes 26
checks, `drc`, `lvs`, `equiv`, `rtl`, `gatesim`, `clocks`, `ir`, `mutants`
and `routing` among them, meets hold (+12.5 ps) and the link outputs (+48.8
ps), but misses setup by 26.0 ps on 2 endpoints, the credit inputs
`south_out_credit` and `north_out_credit` into the partitions' `link_credit`
pins, and the slew limit on 1 pin at SS (109.7 ps at `wire38911/A`; S6: 35,
3 and 3); `record` fails on the setup figure, and `levels` waits for a
passing partition. Flat timing across both levels misses the same two paths
(-26.3 ps) and meets hold. The open slew items stand in
[signoff/pending](signoff/pending) with their figures and causes; the top's
setup miss has no pending row and fails the verdict.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,024 Gb/s | 1,024 Gb/s | bench `workload`, S7 |
| latency, pin to pin | at most 12 cycles | 8 cycles | bench `latency`, S7 |
| bench runs | all pass | 16 of 16 at both levels on RTL, 24 of 24 on each level's final netlist (gatesim) | S7 |
| coverage (lines, branches) | 90% | 100% and 100% at both levels | S7 |
| mutants | 85% of 30 and 70% of 20 in control logic | partition 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20 | S7 |
| setup at SS, partition | no negative slack | +34.2 ps on registers, +31.6 ps on outputs | S7 |
| hold at FF, partition | no negative slack | +8.9 ps | S7 |
| data slew, partition | at most 100 ps | 1 pin over at SS (106.7 ps), 0 at TT, 0 at FF | S7 |
| clock slew at every tree pin, partition | at most 60 ps | 3 pins over at SS, worst 73.8 ps at the link gate's clock pin; two bank clock pins at 60.5 ps | `make clock-slew-output_port`, S7 |
| port skew, partition | within 50 ps of the mean | 40.8 ps | sign-off `clocks`, S7 |
| static IR drop, partition | 0.5% (its share of 3%) | VDD 0.24%, VSS 0.38% (2.6 mV) | sign-off `ir`, S7 |
| DRC, LVS, routing, placement, grid, partition | clean | clean | S7 |
| clock trunk layers, partition | trunks on M5/M6, leaves on M2 to M4 | 10 trunk nets with 78.6 um off, 5 leaf nets with 53.5 um off | `make clock-trunks-output_port`, S7 |
| scan shift and four-state reset, partition | every chain, every control output known | 12 of 12 chains, 7 of 7 outputs | `make scan-shift-output_port`, `make xcheck-output_port`, S7 |
| setup at SS, top | no negative slack | **-26.0 ps** on 2 endpoints (credit inputs to the partitions' `link_credit`); link outputs +48.8 ps | S7 |
| hold at FF, top | no negative slack | +12.5 ps | S7 |
| data slew, top | at most 100 ps | 1 pin over at SS (109.7 ps), 0 at TT, 0 at FF | S7 |
| clock slew at every tree pin, top | at most 60 ps | worst 45.2 ps (clk) and 49.2 ps (ring_clk) at SS | `make clock-slew-routing_unit`, S7 |
| port skew, top | within 50 ps of the mean | 19.6 ps | sign-off `clocks`, S7 |
| static IR drop, top | 2.5% (its share of 3%) | VDD 1.23% (8.59 mV), VSS 1.16% (8.10 mV), fed at the 6 x 6 bump pads of each rail | sign-off `ir`, S7 |
| skew through the hierarchy | at most 100 ps | 93.5 ps at SS, 62.4 ps at FF | `make flat-timing`, S7 |
| insertion through the hierarchy | at most 595 ps | 407.9 ps at SS | `make flat-timing`, S7 |
| flat timing across both levels | no negative slack | **setup -26.3 ps at SS** (the same two paths); hold met at every corner | `make flat-timing`, S7 |
| clock trunk layers, top | trunks on M6/M7, leaves on M2 to M4 | 66 trunk nets with 961.7 um off, 65 leaf nets with 560.8 um off | `make clock-trunks-routing_unit`, S7 |
| equivalence and RTL, top | proved | pass | S7 |
| DRC, LVS, top | clean | clean (DRC 0 beyond the stock block's classes, 1,792 s) | S7 |
| routing, top | clean | clean | sign-off `routing`, S7 |
| scan shift and four-state reset, top | every chain, every control output known | 64 of 64 chains, 9 of 9 outputs | `make scan-shift-routing_unit`, `make xcheck-routing_unit`, S7 |
| power, estimate | none set | top 312.7 mW at TT on the workload, partition alone 35.6 mW | sign-off `power`, S7 |
| SLVT share | at most 35% | partition 8.4%, top 6.2% of cells | `make targets-LEVEL`, S7 |
| partition start utilization | 46% | 46.3% (137.16 um square) | `make targets-output_port`, S7 |
| die | square, fixed at RTL freeze | 330.48 um, partition 137.16 um (goals in the locked limits) | sign-off `goals`, S7 |
| cells | about 98,000 | 78,438 at synthesis (SPEEDUP 3) | runs/cell_counts.rst |
| plain channels | at most 12 um | 9.96 to 10.03 um (edge channels; the 36.17 um arms hold register files) | `make targets-routing_unit`, S7 |
| SRAMs | 32 | 32 (16 regfiles, 16 banks) | synthesis |

S7 is described below; its records are runs/output_port_closure.rst,
runs/routing_unit_closure.rst and runs/s7/. Timing through the SRAMs is an
estimate, because the kit has typical views only for them (10% derate), and
the SRAMs have no layout in the kit, so DRC and LVS see their abstracts only.
Power and IR drop rest on the same views and are estimates too.

### What S7 changed

S7 is the first whole run of commit `2be189d`. Most data slew misses had
been nets that the ECO round's own global route sent round the bank columns
(`wire18228` ran 123 um for 52.8 um between its pins): the round mended the
misses it saw on extracted wires and then routed every net again from a
fresh global route, whose detours lie elsewhere. The round now repairs slew
(20% under the limit), then setup and hold, on its own global route before
the detailed route, with the changed nets routed incrementally, and after
the round the drivers of the pins still within 10% of the limit take their
SLVT twin, which has the same outline and pin shapes, so that no wire
changes (the final stage makes the swaps listed in `5_eco.swaps`).

In the partition the misses after the round fell from 74 (S6) to 9, and to
4 after 41 swaps; sign-off counts 1 pin at SS and none at TT or FF, against
71, 3 and 0 in S6, with setup +34.2 ps and hold +8.9 ps. At the top the
round left 2 slew misses and 1 after 35 swaps (S6: 35), and met the
arbitration loop that S6 missed, but two credit inputs now miss setup by
up to 26.1 ps through delay cells of the round's hold repair
(runs/routing_unit_closure.rst, Run S7).

The records of the change and of the probes behind it are
runs/output_port_closure.rst (The round's own global route, Run S6's
partition, Run S7's partition) and runs/routing_unit_closure.rst (Run S6,
The ECO round's own global route at the top, Run S7).

### Open

- Setup at the top: in S7 the inputs `south_out_credit` and
  `north_out_credit` to the partitions' `link_credit` pins (-26.1 and -23.1
  ps at SS), through an HB4xp67 delay cell (109.6 ps) that the round's hold
  repair put there with setup room at the parasitics it read, lost after the
  detailed route. In S6 the arbitration loop missed by 12.8 ps instead.
- Data slew: 1 pin in the partition (`wire19308/A`, 106.7 ps at SS: a
  repeater net routed 86 um for 47.1 um between pins, the last miss in P40
  and P41 too) and 1 at the top (`wire38911/A`, 109.7 ps at SS). It stays in
  signoff/pending.
- Clock slew at every tree pin, partition: 3 pins over 60 ps in S7, the link gate's clock pin
  (73.8 ps) at the far end of the south branch buffer's 119 um net and two
  bank clock pins (60.5 and 60.4 ps). A
  repeater beside the link gate brought that pin within the limit in P42,
  where a buffer beside each bank clock pin left the eastern column's buffer
  inputs at 76.9 ps: the bank branch needs its own answer.
- Clock wire off the trunk and leaf layers at both levels (figures above).
  The detailed router leaves the guides near pins.
- The router's account of its own result and a fresh check of the same
  wires disagree by tens to hundreds of markers (T32). Sign-off found one
  such spot in S4's top and none in S5 to S7.
- `levels` at the top fails while the partition has no passing whole run.
- A marker that outlasts the detailed router in a crowded spot stops the
  route stage: routing the nets around it again, with every other wire kept,
  did not converge (S1, runs/output_port_closure.rst).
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

## Run S7

S7 ran in a fresh clone of `2be189d` with `build` linked to an empty folder,
as one `make signoff THREADS=6`, in 2 hours 54 minutes (the partition to its views
in 57 minutes, the top to the hand-off in 71, both sign-offs and the own
checks in 46). No step ran outside
`make` and no database came from elsewhere. The record runs on the same build,
with the same pending list, then wrote runs/signoff.csv.

| run | partition `output_port` | top `routing_unit` |
|---|---|---|
| `make signoff` (S7) | SIGNOFF FAIL: 27 passed; failed: record (setup 20.4 ps better than recorded); open: electrical | SIGNOFF FAIL: 26 passed, `drc` among them; failed: slack, record; open: electrical, levels |
| `signoff run --record` (S7, writes runs/signoff.csv) | SIGNOFF OPEN: 27 passed; open: electrical (`record` is not judged in a record run) | SIGNOFF FAIL: 26 passed; failed: slack; open: electrical, levels (`record` not judged) |
| own checks | scan shift 12 of 12 chains, four-state check 7 of 7 outputs, chain check, targets pass; clock slew and trunk layers fail (above) | scan shift 64 of 64 chains, four-state check 9 of 9 outputs, chain check, clock slew, targets pass; flat timing (setup) and trunk layers fail (above) |

The hand-off (`make handoff`, part of `make signoff`) wrote 28 files into
`build/handoff` with its manifest (runs/s7/handoff_manifest.txt). The
pictures runs/s7/output_port.png and runs/s7/routing_unit.png are S7's
final-stage pictures. S6, the run before, is described in the closure
records and runs/s6/: its partition read SIGNOFF OPEN on 71 slew pins and
its top missed setup on the arbitration loop by 12.8 ps.

## Release 1.0

Release 1.0 is the layout of run S2, made by the flow of commit `1678cf3`,
and its hand-off notes (doc/integration.rst) still give S2's figures. It is
not signed off. S2 was made in one clone with an empty build folder but in
two `make` invocations, since the partition's route stage had run first as
P28 on an uncommitted change, committed unaltered as `1678cf3`. Its
partition missed setup by 21.9 ps on 2 endpoints and the slew limit on 56
pins; its top met setup (+7.9 ps) and hold (+6.8 ps) and missed the slew
limit on 10 pins. The release runs read FAIL at both levels on those open
items. The release records are runs/s2/, runs/output_port.png and
runs/routing_unit.png, and the S2 sections of the closure records. S4 is not
a release: it closes the partition's setup nearly but misses setup and hold
at the top, where S2 met both. S5 to S7 are not releases either, since none is signed off.

## RTL freeze

The RTL is frozen at commit `f3a7858`. One change has been made since, at
commit `fc52abd`: the top's own scan chains moved onto new ports
`scan_in_top` and `scan_out_top`, and the partitions' chains stay wired port to
pin, because the stitched layout differed from the RTL at the 48 partition
scan pins and sign-off's `equiv` and `rtl` of the top failed on them (design
review, scan ports). Later RTL changes need a reason from a report, a review
or a failing test.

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
| `make ci` | the test command: bench, mutants and coverage at both levels, the partition through placement, `signoff --early` on both levels, the floorplan check and its failing case, the stage gates' test |
| `make signoff` | every level from RTL to GDS, the hand-off views, the whole sign-off of the partition and then the top, and our own checks; fails on any miss |
| `make handoff` | both levels' GDS, LEF, Liberty and SPEF per corner, netlists, the SDC of each mode, trunk-layer reports and the register map in `build/handoff`, with a manifest (file, run, commit, size); fails on a missing, empty or wrong-corner view |
| `make synth`, `make place` | synthesis at SS, then floorplan, power grid, scan swap and stitch, placement |
| `make cts-LEVEL`, `repair-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL` | the back-end stages of one level |
| `make scan-shift-LEVEL`, `xcheck-LEVEL`, `check-scan-LEVEL`, `flat-timing`, `clock-slew-LEVEL`, `clock-trunks-LEVEL`, `targets-LEVEL` | our own checks (doc/spec.rst, Own checks), each with a `test-*` target that shows it failing |
| `make test-gates`, `make test-handoff` | the flow's stage gates and the hand-off manifest, each seen to fail on bad inputs in tests/cases |
| `make model` | the Murphi models of the credit link and the output queue |

`make ci` is what `.ci/run` calls. `build/` is the work folder; every result
there is rebuilt from the committed files. A stage runs again only when the
content of its inputs or its command line changes, so a run keeps its thread
count (`THREADS`, 8 by default). `design.json` and `designs/output_port.json`
are written by `designs/generate.py`.
