# Fabric routing unit

The routing unit is a 4x4 cell switch for the mesh of a router fabric chip. It
takes 256-bit cells from its east, west, north and south neighbours, one cell
a cycle on each link under credit flow control, buffers 64 cells per input in
register files, and routes each cell (XY or north-last adaptive) through a
speedup-3 crossbar into a banked output queue that sends one cell a cycle.
The four links carry 1.024 Tb/s at 1.0 GHz. It is built on ASAP7 for the
long-life grade, in two levels: the top `routing_unit` and the partition
`output_port`, which is placed four times.

![Top level routed (run S9): four partition copies in the quadrants, register files and input ports in the cross arms](runs/s9/routing_unit.png)

The specification is [doc/spec.rst](doc/spec.rst), the pins and the cell
format are in [doc/interface.rst](doc/interface.rst), the register ring in
[doc/registers.rst](doc/registers.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the notes for the level
above in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**: both levels read **SIGNOFF PASS** in run
S9, but our own check of the clock trunk layers fails at both levels, and the
job asks for every target met. The two rows stand in
[signoff/pending](signoff/pending) with their figures and cause.

S9 is `make signoff THREADS=6` in a fresh clone of commit `ec3a1ef` with an
empty build folder and no step outside `make`. The machine's session ended
1 hour 48 minutes in, while the top was in its detailed route; the same
command, given again in the same clone, took the finished stages as they
were (a stage is redone only when the content of its inputs or its command
changes), redid the top's route stage from its start and ran on to the end
in 2 hours 37 minutes. S9 is therefore one command given twice, not one
uninterrupted run. Its partition and its top up to the route stage equal,
bit for bit, the databases of P43 and T39, whose record runs supply
runs/signoff.csv.

The partition `output_port` reads SIGNOFF PASS, 29 checks passed: `slack`
(setup +14.3 ps, hold +10.4 ps), `electrical` (no slew pin over 100 ps at any
corner), `clocks` (port skew 41.9 ps), `drc`, `lvs`, `ir` and `record` among
them. The top `routing_unit` reads SIGNOFF PASS, 30 checks passed: `slack`
(setup +8.3 ps, hold +10.1 ps), `electrical` (no slew pin), `clocks` (port
skew 10.7 ps), `drc`, `lvs`, `equiv`, `levels` and `record` among them. Flat
timing across both levels meets setup and hold at every corner, with skew
94.6 ps and insertion 416.6 ps at SS. Every own check passes except the clock
trunk layers: in the partition 10 trunk nets have 71.7 um off M5 and M6 and 3
leaf nets 4.5 um off M2 to M4, at the top 79 trunk nets have 879.6 um off M6
and M7 and 68 leaf nets 588.6 um off M2 to M4.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,024 Gb/s | 1,024 Gb/s | bench `workload`, S9 |
| latency, pin to pin | at most 12 cycles | 8 cycles | bench `latency`, S9 |
| bench runs | all pass | 16 of 16 at both levels on RTL, 24 of 24 on each level's final netlist (gatesim) | S9 |
| coverage (lines, branches) | 90% | 100% and 100% at both levels | S9 |
| mutants | 85% of 30 and 70% of 20 in control logic | partition 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20 | S9 |
| setup at SS, partition | no negative slack | +14.3 ps | S9 |
| hold at FF, partition | no negative slack | +10.4 ps | S9 |
| data slew, partition | at most 100 ps | 0 pins over at SS, TT and FF | S9 |
| clock slew at every tree pin, partition | at most 60 ps | worst 55.6 ps (clk) and 51.2 ps (ring_clk) at SS | `make clock-slew-output_port`, S9 |
| port skew, partition | within 50 ps of the mean | 41.9 ps | sign-off `clocks`, S9 |
| static IR drop, partition | 0.5% (its share of 3%) | VDD 0.23%, VSS 0.37% (2.57 mV) | sign-off `ir`, S9 |
| DRC, LVS, routing, placement, grid, partition | clean | clean | S9 |
| clock trunk layers, partition | trunks on M5/M6, leaves on M2 to M4 | **10 trunk nets with 71.7 um off, 3 leaf nets with 4.5 um off** | `make clock-trunks-output_port`, S9 |
| scan shift and four-state reset, partition | every chain, every control output known | 12 of 12 chains, 7 of 7 outputs | `make scan-shift-output_port`, `make xcheck-output_port`, S9 |
| setup at SS, top | no negative slack | +8.3 ps (an input port's head stage) | S9 |
| hold at FF, top | no negative slack | +10.1 ps | S9 |
| data slew, top | at most 100 ps | 0 pins over at SS, TT and FF | S9 |
| clock slew at every tree pin, top | at most 60 ps | worst 50.0 ps (clk) and 42.5 ps (ring_clk) at SS | `make clock-slew-routing_unit`, S9 |
| port skew, top | within 50 ps of the mean | 10.7 ps | sign-off `clocks`, S9 |
| static IR drop, top | 2.5% (its share of 3%) | VDD 1.23% (8.61 mV), VSS 1.16% (8.10 mV), fed at the 6 x 6 bump pads of each rail | sign-off `ir`, S9 |
| skew through the hierarchy | at most 100 ps | 94.6 ps at SS, 64.9 ps at FF | `make flat-timing`, S9 |
| insertion through the hierarchy | at most 595 ps | 416.6 ps at SS | `make flat-timing`, S9 |
| flat timing across both levels | no negative slack | setup and hold met at every corner and mode | `make flat-timing`, S9 |
| clock trunk layers, top | trunks on M6/M7, leaves on M2 to M4 | **79 trunk nets with 879.6 um off, 68 leaf nets with 588.6 um off** | `make clock-trunks-routing_unit`, S9 |
| equivalence and RTL, top | proved | pass | S9 |
| DRC, LVS, top | clean | clean (DRC 0 beyond the stock block's classes, 1,891 s) | S9 |
| routing, top | clean | clean | sign-off `routing`, S9 |
| scan shift and four-state reset, top | every chain, every control output known | 64 of 64 chains, 9 of 9 outputs | `make scan-shift-routing_unit`, `make xcheck-routing_unit`, S9 |
| power, estimate | none set | top 313.2 mW at TT on the workload, partition alone 35.7 mW | sign-off `power`, S9 |
| SLVT share | at most 35% | partition 8.1%, top 6.5% of cells | `make targets-LEVEL`, S9 |
| partition start utilization | 46% | 46.3% (137.16 um square) | `make targets-output_port`, S9 |
| die | square, fixed at RTL freeze | 330.48 um, partition 137.16 um (goals in the locked limits) | sign-off `goals`, S9 |
| cells | about 98,000 | 78,438 at synthesis (SPEEDUP 3) | runs/cell_counts.rst |
| plain channels | at most 12 um | 9.96 to 10.03 um (edge channels; the 36.17 um arms hold register files) | `make targets-routing_unit`, S9 |
| SRAMs | 32 | 32 (16 regfiles, 16 banks) | synthesis |

S9 is described below; its records are runs/output_port_closure.rst,
runs/routing_unit_closure.rst and runs/s9/. Timing through the SRAMs is an
estimate, because the kit has typical views only for them (10% derate), and
the SRAMs have no layout in the kit, so DRC and LVS see their abstracts only.
Power and IR drop rest on the same views and are estimates too.

### What S9 changed

S9 is the first whole run of commit `ec3a1ef`, which puts a BUFx4f repeater
at the middle of each ring hop between two partitions in the top's placement
stage (51 nets): one such hop, 51.3 um of M7 with no top cell, missed the
slew limit by up to 3.9 ps in probe T38. Against S8 the top's setup is
+8.3 ps instead of +18.2 ps (the worst path is now in an input port's head
stage), its hold +10.1 ps instead of +6.5 ps, and `record` passes, since
runs/signoff.csv holds the figures of T39, the same top made on copies. The
partition is unchanged. The commit before it, `ccb5b22` (run S8), gave the
ECO round's global route the clock wires, the partition's link and bank
clock buffers and the round's setup and slew margins; its records are the
sections "Clock wires in the round's global route, link and bank clock
buffers" and "Run S8's partition" of runs/output_port_closure.rst and
"Clock wires in the ECO round's global route", "Ring hops between
partitions" and "Run S8" of runs/routing_unit_closure.rst.

### Open

- Clock wire off the trunk and leaf layers at both levels (figures above).
  In the partition the detailed router leaves the trunks' M5 and M6 guides
  for M4 beside pins, where that saves it vias; at the top the global router
  also puts trunks on M5, the layer of the partitions' clock pins, and some
  register-file leaves on M6. Trials on copies of S9 (P44 to P50, T40 to
  T45, in the closure records) routed the trunks on their layers when they
  were routed alone behind blockages outside windows round their pins (the
  partition 1 net with 1.2 um off, the top 31 nets with 46.5 um, mostly
  hops of 1 to 2.4 um between clock cells side by side), but the detailed
  route of the other nets routes such kept wires again wherever they meet a
  marker (P47: 11 trunk nets with 64.7 um off afterwards), and neither the
  FIXED wire type nor marking the nets special kept them (P49, P50). One
  step went into the flow after S9: the route stage moves clock guides that
  run on a layer outside their kind's range to the nearest layer of the
  range (T45, on S9's top: off-layer clock wire after the route stage from
  867.8 to 515.2 um on trunks and 586.0 to 402.0 um on leaves, route clean).
  No whole run includes it yet, so S9's figures are those of `ec3a1ef`.
- S9 was interrupted once and finished by the same command given again; no
  uninterrupted whole run of `ec3a1ef` exists.
- Setup at the top after the ECO round rests on the round's margin: the
  arbitration loop lost 25 to 32 ps from the round's global route to its
  detailed route (T37, T39), and the margin is 40 ps.
- The route step's global-route report (`5_route_global`) has no wire
  parasitics on signal nets, since only the clock nets are routed in that
  session; the slack floor now reads the repair stage's figures instead.
- The router's account of its own result and a fresh check of the same
  wires disagree by tens to hundreds of markers (T32). Sign-off found one
  such spot in S4's top and none in S5 to S9.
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

## Run S9

S9 ran in a fresh clone of `ec3a1ef` with `build` linked to an empty folder,
as `make signoff THREADS=6`, given twice as described under Status: 1 hour
48 minutes until the session ended in the top's detailed route, then 2 hours
37 minutes for the rest, the top's route stage again from its start (other
runs shared the machine in the second part). No step ran outside `make` and
no database came from elsewhere. No record run followed: both levels'
figures lie within the record's bounds of P43's and T39's.

| run | partition `output_port` | top `routing_unit` |
|---|---|---|
| `make signoff` (S9) | **SIGNOFF PASS**: 29 passed | **SIGNOFF PASS**: 30 passed, `drc` (1,891 s), `levels` and `record` among them |
| own checks | scan shift 12 of 12 chains, four-state check 7 of 7 outputs, chain check, clock slew, targets pass; trunk layers fail (above) | scan shift 64 of 64 chains, four-state check 9 of 9 outputs, chain check, clock slew, flat timing, targets pass; trunk layers fail (above) |
| record runs | P43 (the same partition): SIGNOFF PASS, 28 passed | T39 (the same top up to its route stage): SIGNOFF PASS, 29 passed |

The hand-off (`make handoff`, part of `make signoff`) wrote 28 files into
`build/handoff` with its manifest (runs/s9/handoff_manifest.txt). The
pictures runs/s9/output_port.png and runs/s9/routing_unit.png are S9's
final-stage pictures, and runs/s9/signoff.txt and runs/s9/own_checks.txt
the lines of its log. S8, the run before, is in runs/s8/ and the closure
records: its partition read SIGNOFF PASS and its top SIGNOFF FAIL on
`record` alone.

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
at the top, where S2 met both. S5 to S9 are not releases either: S5 to S8 are not signed off at both levels, and S9 misses the clock trunk layers.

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
