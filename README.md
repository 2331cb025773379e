# Fabric routing unit

The routing unit is a 4x4 cell switch for the mesh of a router fabric chip. It
takes 256-bit cells from its east, west, north and south neighbours, one cell
a cycle on each link under credit flow control, buffers 64 cells per input in
register files, and routes each cell (XY or north-last adaptive) through a
speedup-3 crossbar into a banked output queue that sends one cell a cycle.
The four links carry 1.024 Tb/s at 1.0 GHz. It is built on ASAP7 for the
long-life grade, in two levels: the top `routing_unit` and the partition
`output_port`, which is placed four times.

![Top level routed (run S2): four partition copies in the quadrants, register files and input ports in the cross arms, M3 to M7 shown](runs/routing_unit.png)

The specification is [doc/spec.rst](doc/spec.rst), the pins and the cell
format are in [doc/interface.rst](doc/interface.rst), the register ring in
[doc/registers.rst](doc/registers.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the notes for the level
above in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. Release 1.0 is the output of run S2 (below): both
levels from RTL to GDS by `make signoff`, with every own check run. Neither
level reads SIGNOFF PASS. The partition passes 27 checks of its whole
sign-off, `drc`, `lvs`, `routing`, `equiv`, `rtl`, `gatesim`, `clocks`, `ir`,
`mutants`, `record` and the outline goals among them, and reads OPEN on two:
`slack` (setup -21.9 ps on 2 of 5,895 endpoints) and `electrical` (56 pins
over the slew limit at SS). The top passes 26 checks, `drc`, `lvs`, `routing`,
`equiv`, `rtl`, `gatesim`, `clocks`, `ir`, `bench`, `mutants` and the outline
goals among them, meets setup (+7.9 ps) and hold (+6.8 ps), and reads OPEN on
`electrical` (10 slew pins at SS) and on `levels`, which waits for a passing
partition. In `make signoff`'s own run of the top, `slack` and `record` failed
on two rows of the earlier pending list under which nothing failed any more
(setup and record, which S2 met and recorded); the list was brought up to
date while that run was under way. Every miss stands in
[signoff/pending](signoff/pending) with its figure and cause, and the release
run (`signoff run --release`) fails on them, as it must while any row stays.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,024 Gb/s | 1,024 Gb/s | bench `workload`, sign-off S2 |
| latency, pin to pin | at most 12 cycles | 8 cycles | bench `latency`, sign-off S2 |
| bench runs | all pass | 16 of 16 at both levels on RTL, 24 of 24 on each level's final netlist (gatesim) | sign-off S2 |
| coverage (lines, branches) | 90% | 100% and 100% at both levels | sign-off S2 |
| mutants | 85% of 30 and 70% of 20 in control logic | partition 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20 | sign-off S2 |
| setup at SS, partition | no negative slack | -21.9 ps, 2 of 5,895 endpoints | sign-off S2 |
| hold at FF, partition | no negative slack | +7.5 ps | sign-off S2 |
| data slew, partition | at most 100 ps | 56 pins over at SS (worst 135.4 ps), 1 at TT | sign-off S2 |
| clock slew at every tree pin, partition | at most 60 ps | 11 pins over at SS, worst 82.7 ps at `clk_south/A` | `make clock-slew-output_port`, S2 |
| static IR drop, partition | 0.5% (its share of 3%) | 0.35% (2.43 mV) | sign-off `ir`, S2 |
| DRC, LVS, routing, placement, grid, partition | clean | clean | sign-off S2 |
| clock trunk layers, partition | trunks on M5/M6, leaves on M2 to M4 | 7 trunk nets with 67.3 um off, 8 leaf nets with 60.0 um off | `make clock-trunks-output_port`, S2 |
| scan shift and four-state reset, partition | every chain, every control output known | 12 of 12 chains, 7 of 7 outputs | `make scan-shift-output_port`, `make xcheck-output_port`, S2 |
| setup at SS, top | no negative slack | +7.9 ps | sign-off S2 |
| hold at FF, top | no negative slack | +6.8 ps | sign-off S2 |
| data slew, top | at most 100 ps | 10 pins over at SS (worst 123.3 ps) | sign-off S2 |
| clock slew at every tree pin, top | at most 60 ps | worst 52.7 ps (clk) and 44.1 ps (ring_clk) at SS | `make clock-slew-routing_unit`, S2 |
| port skew, top | within 50 ps of the mean | 22.5 ps | sign-off `clocks`, S2 |
| static IR drop, top | 2.5% (its share of 3%) | VDD 1.22% (8.55 mV), VSS 1.16% (8.1 mV), fed at the 6 x 6 bump pads of each rail | sign-off `ir`, S2 |
| skew through the hierarchy | at most 100 ps | 76.9 ps at SS, 47.5 ps at FF | `make flat-timing`, S2 |
| insertion through the hierarchy | at most 595 ps | 396.0 ps at SS | `make flat-timing`, S2 |
| flat timing across both levels | no negative slack | setup -21.9 ps at SS, the partition's own path in each copy; every path across the levels met; hold met | `make flat-timing`, S2 |
| clock trunk layers, top | trunks on M6/M7, leaves on M2 to M4 | 72 trunk nets with 857.9 um off, 65 leaf nets with 577.6 um off | `make clock-trunks-routing_unit`, S2 |
| equivalence and RTL, top | proved | pass | sign-off S2 |
| DRC, LVS, routing, top | clean | clean (DRC 0 beyond the stock block's classes) | sign-off S2 |
| scan shift and four-state reset, top | every chain, every control output known | 64 of 64 chains, 9 of 9 outputs | `make scan-shift-routing_unit`, `make xcheck-routing_unit`, S2 |
| power, estimate | none set | top 311.9 mW at TT on the workload, partition alone 35.4 mW | sign-off `power`, S2 |
| SLVT share | at most 35% | partition 8.0%, top 6.4% of cells | `make targets-LEVEL`, S2 |
| partition start utilization | 46% | 46.3% (137.16 um square), 51.2% final | `make targets-output_port`, S2 |
| die | square, fixed at RTL freeze | 330.48 um, partition 137.16 um (goals in the locked limits) | sign-off `goals`, S2 |
| cells | about 98,000 | 78,438 at synthesis (SPEEDUP 3) | runs/cell_counts.rst |
| plain channels | at most 12 um | 9.96 to 10.03 um (edge channels; the 36.17 um arms hold register files) | `make targets-routing_unit`, S2 |
| SRAMs | 32 | 32 (16 regfiles, 16 banks) | synthesis |

Run S2 is described under Release 1.0 below; its records are in
[runs/](runs/) (runs/output_port_closure.rst, runs/routing_unit_closure.rst).
Timing through the SRAMs is an estimate, because the kit has typical views
only for them (10% derate), and the SRAMs have no layout in the kit, so DRC
and LVS see their abstracts only. Power and IR drop rest on the same views and
are estimates too.

### Closed in S2

- Partition routing: the detailed route ends clean by `make` (10 passes), since
  the strip in front of the western bank column's face is kept at 45%
  placement density (P28), and M6 takes no global-route derate across that
  column (P26); S1, without the strip, kept three markers after 40 passes.
- Partition hold (+7.5 ps at FF), static drop (0.35% against its 0.5% share),
  DRC, LVS and router markers; top setup and hold, DRC, LVS, routing,
  equivalence and RTL checks, static drop and port skew (figures above).
- The top's ECO round: repair on extracted wires, then every wire routed
  again from its guides (setup -19.8 ps to +9.8 ps, 113 misses to none).
  Extraction drops the wires' patches, so the ECO stage now writes its
  database before extracting, and keeps the routed database when it runs no
  round (S1's partition, written after extraction, had 10,485 DRC faults).

### Open

- Partition setup at SS: -21.9 ps on 2 of 5,895 endpoints
  (`u_order_fifo.read_pointer_q[3]` to `u_order_fifo.second_select[1]`),
  and 56 slew pins at SS. The partition runs no ECO round in S2. One round on
  a copy of S2's partition, with every wire routed again (P29), gave +9.7 ps
  and +7.8 ps with 49 slew misses left; it is the next change to the
  partition's ECO settings (flow/output_port/eco_settings.tcl), and needs
  the top run again on the new views.
- Top slew at SS: 10 pins over 100 ps after the one ECO round (worst
  123.3 ps).
- Clock slew at every tree pin, partition: 11 pins over 60 ps at SS, worst
  82.7 ps at `clk_south/A` at the end of 105 um of trunk, and the bank clock
  pins at 62 to 70 ps.
- Clock wire off the trunk and leaf layers at both levels (figures above):
  the detailed router leaves the guides near pins, and the route stage's
  detour pass routes the clock nets again with the signal range for the
  leaves, because the global router's list of nets grows with each call in
  a session.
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

## Release 1.0

Release 1.0 is the layout of run S2, made by the flow of commit `1678cf3`;
the commits after it change documents, run records, the pending list and
`runs/signoff.csv` only. It is not signed off: the release run of each level
fails on the open items above.

S2 was made in one clone with an empty build folder, in two `make`
invocations with `THREADS=6`. The partition went through its route stage as
run P28 (`make route-output_port`, on commit `b1503c1` with the strip in front
of the bank column as an uncommitted change); that change was then committed
unaltered as `1678cf3`, the clone moved to it, and `make signoff` found every
stage up to the partition's route unchanged by content and command, and made
the rest: the partition's ECO stage, final layout and views, the whole top,
the hand-off, the whole sign-off of both levels and our own checks. No
database came from outside the flow. The pending list was brought up to date
in the clone (commit `7912f20`) while the top's sign-off inside `make
signoff` was under way, so that run read the earlier list, and the release
runs read the new one. A single `make signoff` from a clean checkout of the
release has not been run to the end. Run S3, one `make signoff
THREADS=6` on a fresh clone of commit `86211bc` (the release flow), repeated
S2's partition exactly: the same detailed-route passes (15,930 violations
down to 0 in 10 passes), the same extracted figures (-21.9 ps, 61 slew
misses), and Liberty views at all three corners and a LEF byte for byte equal
to S2's. The top in S3 had reached its floorplan when this was written.

| run | partition `output_port` | top `routing_unit` |
|---|---|---|
| `make signoff` (S2) | SIGNOFF OPEN: 27 passed; open: slack, electrical | SIGNOFF FAIL: 26 passed, `drc` among them; failed: slack, record (the two earlier rows above); open: electrical, levels |
| `signoff run --record` (S2, writes runs/signoff.csv) | SIGNOFF FAIL: 25 passed; failed: ir, slack, record (rows of the earlier pending list under which nothing failed any more, and the setup miss); open: electrical | SIGNOFF FAIL: 26 passed, `drc` among them (2,212 s); failed: slack, record (rows of the earlier pending list under which nothing failed any more); open: electrical, levels |
| `signoff run --release` (S2) | SIGNOFF FAIL: 27 passed; failed: slack, electrical | SIGNOFF FAIL: 28 passed, `slack`, `record` and `drc` among them; failed: electrical, levels |
| own checks | scan shift 12 of 12 chains, four-state check 7 of 7 outputs, chain check pass; clock slew and trunk layers fail (above) | scan shift 64 of 64 chains, four-state check 9 of 9 outputs, chain check, clock slew, targets pass; flat timing (the partition's setup path) and trunk layers fail (above) |

The hand-off (`make handoff`, part of `make signoff`) wrote 28 files into
`build/handoff` with its manifest. The run records are
runs/output_port_closure.rst (P25 to P29, S1, S2's partition) and
runs/routing_unit_closure.rst (S2's top), and the layout pictures
runs/output_port.png and runs/routing_unit.png are S2's.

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
