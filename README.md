# Fabric routing unit

The routing unit is a 4x4 cell switch for the mesh of a router fabric chip. It
takes 256-bit cells from its east, west, north and south neighbours, one cell
a cycle on each link under credit flow control, buffers 64 cells per input in
register files, and routes each cell (XY or north-last adaptive) through a
speedup-3 crossbar into a banked output queue that sends one cell a cycle.
The four links carry 1.024 Tb/s at 1.0 GHz. It is built on ASAP7 for the
long-life grade, in two levels: the top `routing_unit` and the partition
`output_port`, which is placed four times.

![Top level routed (run S11): four partition copies in the quadrants, register files and input ports in the cross arms](runs/s11/routing_unit.png)

The specification is [doc/spec.rst](doc/spec.rst), the pins and the cell
format are in [doc/interface.rst](doc/interface.rst), the register ring in
[doc/registers.rst](doc/registers.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the notes for the level
above in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**: both levels read **SIGNOFF PASS** in run
S11, but our own check of the clock trunk layers fails at both levels, and the
design counts as signed off only when every own check passes as well. The two
rows stand in [signoff/pending](signoff/pending) with their figures and cause.

S11 is `make signoff THREADS=6` in a fresh clone of commit `553e24e` with an
empty build folder, given once and run to its end without a break in 2 hours
58 minutes, with no step outside `make`. The clone had no copy of the locked
limits beside it, so sign-off's `lock` check found nothing to compare and read
N/A in that run. The same checkout then ran `signoff run signoff/LEVEL.toml
--only lock` for both levels, and `lock` passed at both (2 of 2).

The partition `output_port` reads SIGNOFF PASS, 28 checks passed: `slack`
(setup +14.3 ps, hold +10.4 ps), `electrical` (no slew pin over 100 ps at any
corner), `clocks` (port skew 41.9 ps), `drc`, `lvs`, `ir` and `record` among
them. The top `routing_unit` reads SIGNOFF PASS, 29 checks passed: `slack`
(setup +5.5 ps, hold +11.3 ps), `electrical` (no slew pin), `clocks` (port
skew 9.0 ps), `drc`, `lvs`, `equiv`, `levels` and `record` among them. Flat
timing across both levels meets setup and hold at every corner, with skew
87.3 ps and insertion 406.2 ps at SS. Every own check passes except the clock
trunk layers: in the partition 10 trunk nets have 71.7 um off M5 and M6 and 3
leaf nets 4.5 um off M2 to M4, at the top 68 trunk nets have 537.3 um off M6
and M7 and 51 leaf nets 414.9 um off M2 to M4.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,024 Gb/s | 1,024 Gb/s | bench `workload`, S11 |
| latency, pin to pin | at most 12 cycles | 8 cycles | bench `latency`, S11 |
| bench runs | all pass | 16 of 16 at both levels on RTL, 24 of 24 on each level's final netlist (gatesim) | S11 |
| coverage (lines, branches) | 90% | 100% and 100% at both levels | S11 |
| mutants | 85% of 30 and 70% of 20 in control logic | partition 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20 | S11 |
| setup at SS, partition | no negative slack | +14.3 ps | S11 |
| hold at FF, partition | no negative slack | +10.4 ps | S11 |
| data slew, partition | at most 100 ps | 0 pins over at SS, TT and FF | S11 |
| clock slew at every tree pin, partition | at most 60 ps | worst 55.6 ps (clk) and 51.2 ps (ring_clk) at SS | `make clock-slew-output_port`, S11 |
| port skew, partition | within 50 ps of the mean | 41.9 ps | sign-off `clocks`, S11 |
| static IR drop, partition | 0.5% (its share of 3%) | VDD 0.23%, VSS 0.37% (2.57 mV) | sign-off `ir`, S11 |
| DRC, LVS, routing, placement, grid, partition | clean | clean | S11 |
| clock trunk layers, partition | trunks on M5/M6, leaves on M2 to M4 | **10 trunk nets with 71.7 um off, 3 leaf nets with 4.5 um off** | `make clock-trunks-output_port`, S11 |
| scan shift and four-state reset, partition | every chain, every control output known | 12 of 12 chains, 7 of 7 outputs | `make scan-shift-output_port`, `make xcheck-output_port`, S11 |
| setup at SS, top | no negative slack | +5.5 ps (an input port's head stage) | S11 |
| hold at FF, top | no negative slack | +11.3 ps | S11 |
| data slew, top | at most 100 ps | 0 pins over at SS, TT and FF | S11 |
| clock slew at every tree pin, top | at most 60 ps | worst 46.5 ps (clk) and 41.5 ps (ring_clk) at SS | `make clock-slew-routing_unit`, S11 |
| port skew, top | within 50 ps of the mean | 9.0 ps | sign-off `clocks`, S11 |
| static IR drop, top | 2.5% (its share of 3%) | VDD 1.23% (8.61 mV), VSS 1.16% (8.10 mV), fed at the 6 x 6 bump pads of each rail | sign-off `ir`, S11 |
| skew through the hierarchy | at most 100 ps | 87.3 ps at SS, 65.9 ps at FF | `make flat-timing`, S11 |
| insertion through the hierarchy | at most 595 ps | 406.2 ps at SS | `make flat-timing`, S11 |
| flat timing across both levels | no negative slack | setup and hold met at every corner and mode | `make flat-timing`, S11 |
| clock trunk layers, top | trunks on M6/M7, leaves on M2 to M4 | **68 trunk nets with 537.3 um off, 51 leaf nets with 414.9 um off** | `make clock-trunks-routing_unit`, S11 |
| equivalence and RTL, top | proved | pass | S11 |
| DRC, LVS, top | clean | clean (DRC 0 beyond the stock block's classes, 1,636 s) | S11 |
| routing, top | clean | clean | sign-off `routing`, S11 |
| scan shift and four-state reset, top | every chain, every control output known | 64 of 64 chains, 9 of 9 outputs | `make scan-shift-routing_unit`, `make xcheck-routing_unit`, S11 |
| power, estimate | none set | top 313.2 mW at TT on the workload, partition alone 35.7 mW | sign-off `power`, S11 |
| SLVT share | at most 35% | partition 8.1%, top 6.0% of cells | `make targets-LEVEL`, S11 |
| partition start utilization | 46% | 46.3% (137.16 um square) | `make targets-output_port`, S11 |
| die | square, fixed at RTL freeze | 330.48 um, partition 137.16 um (goals in the locked limits) | sign-off `goals`, S11 |
| cells | about 98,000 | 78,438 at synthesis (SPEEDUP 3) | runs/cell_counts.rst |
| plain channels | at most 12 um | 9.96 to 10.03 um (edge channels; the 36.17 um arms hold register files) | `make targets-routing_unit`, S11 |
| SRAMs | 32 | 32 (16 regfiles, 16 banks) | synthesis |

S11 is described below; its records are runs/output_port_closure.rst,
runs/routing_unit_closure.rst and runs/s11/. Timing through the SRAMs is an
estimate, because the kit has typical views only for them (10% derate), and
the SRAMs have no layout in the kit, so DRC and LVS see their abstracts only.
Power and IR drop rest on the same views and are estimates too.

### What S11 changed

S11 is the first whole run of commit `553e24e`, whose route stage moves every
clock guide that runs along more than one gcell on a layer outside its kind's
range to the nearest layer of the range with the same direction, before the
detailed route (`legalize_clock_guides` in flow/lib/route.tcl). Against S9,
the top's clock wire off its layers fell from 879.6 to 537.3 um on trunks (79
to 68 nets) and from 588.6 to 414.9 um on leaves (68 to 51 nets). The
partition moves 2 guides (1.9 um) and reads as in S9. The top's route and ECO
stages came out otherwise a little different: setup +5.5 ps instead of
+8.3 ps, hold +11.3 ps instead of +10.1 ps, port skew 9.0 ps instead of
10.7 ps. `record` passes at both levels against runs/signoff.csv, which holds
the figures of P43 and T39.

### Open

- Clock wire off the trunk and leaf layers at both levels (figures above).
  In the partition the global router's clock passes put trunk guides on M6
  in gcell rows that the M6 supply pair fills, and the detailed router then
  takes the M4 track below them (`clk_north_net`, `clk_link_feed_net`). At
  the top the trunks also stray beside pins and between clock cells side by
  side, and leaves of the input ports' registers in the arms take M5 where M2
  to M4 are full. Four kinds of attempt are in the closure records: clock
  nets routed first (P44, T40), trunks routed alone behind blockages (P45 to
  P48, T41 to T44), kept trunk wires marked fixed or special (P49, P50), and
  the guide move that S11 includes (T45). A fifth, on S9's routed databases,
  routed the off-layer clock nets again on their own with their old tracks
  barred and their guides grown by 1.2 um: it took the partition's trunks to
  none off M5/M6 but kept one leaf net with 3.6 to 4.4 um (P51 to P58), and
  at the top it left 75 markers (T46). It is a trial script in runs/trials,
  not part of the flow.
- The flow's test for trunk nets (`trunk_clock_net`) counts a net whose loads
  include a `CKINVDCx6p67` inverter as a leaf, where our trunk-layer check
  counts it as a trunk. Three top nets are affected (`u_input_west.link_clk`
  and the ring node's `snapshot_clk` and `copy_clk` branches), and the route
  stage's guide move sends their guides to the leaf layers. The partition has
  no such net. The test is unchanged, since no whole run would include the
  change.
- Setup at the top after the ECO round rests on the round's margin: the
  arbitration loop lost 25 to 32 ps from the round's global route to its
  detailed route (T37, T39), and the margin is 40 ps.
- The route step's global-route report (`5_route_global`) has no wire
  parasitics on signal nets, since only the clock nets are routed in that
  session; the slack floor now reads the repair stage's figures instead.
- The router's account of its own result and a fresh check of the same
  wires disagree by tens to hundreds of markers (T32). Sign-off found one
  such spot in S4's top and none in S5 to S9 and S11.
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

## Run S11

S11 ran in a fresh clone of `553e24e` with `build` linked to an empty folder,
as `make signoff THREADS=6`, from 19:44 to 22:42 without a break, while trial
runs on copies of S9 shared the machine. No step ran outside `make` and no
database came from elsewhere. No record run followed: both levels' figures lie
within the record's bounds of P43's and T39's. The run before it, S10 on the
same commit, was cut off by the end of a session in the partition's route
stage and was not resumed.

| run | partition `output_port` | top `routing_unit` |
|---|---|---|
| `make signoff` (S11) | **SIGNOFF PASS**: 28 passed, `lock` N/A | **SIGNOFF PASS**: 29 passed, `drc` (1,636 s), `levels` and `record` among them, `lock` N/A |
| `signoff run --only lock`, same checkout | `lock` PASS (2 of 2) | `lock` PASS (2 of 2) |
| own checks | scan shift 12 of 12 chains, four-state check 7 of 7 outputs, chain check, clock slew, targets pass; trunk layers fail (above) | scan shift 64 of 64 chains, four-state check 9 of 9 outputs, chain check, clock slew, flat timing, targets pass; trunk layers fail (above) |
| record runs | P43 (the same partition): SIGNOFF PASS, 28 passed | T39 (the same top up to its route stage): SIGNOFF PASS, 29 passed |

The hand-off (`make handoff`, part of `make signoff`) wrote 28 files into
`build/handoff` with its manifest (runs/s11/handoff_manifest.txt). The
pictures runs/s11/output_port.png and runs/s11/routing_unit.png are S11's
final-stage pictures, and runs/s11/signoff.txt and runs/s11/own_checks.txt
the lines of its log. S9, the run before on `ec3a1ef`, is in runs/s9/ and the
closure records: both levels read SIGNOFF PASS there too, but it was given
twice after a session ended in its top's detailed route.

## Release 1.0

Release 1.0 is the layout of run S2, made by the flow of commit `1678cf3`,
with the hand-off notes of its tag. The notes on this branch
(doc/integration.rst) give S11's figures. Release 1.0 is not signed off. S2 was made in one clone with an empty build folder but in
two `make` invocations, since the partition's route stage had run first as
P28 on an uncommitted change, committed unaltered as `1678cf3`. Its
partition missed setup by 21.9 ps on 2 endpoints and the slew limit on 56
pins; its top met setup (+7.9 ps) and hold (+6.8 ps) and missed the slew
limit on 10 pins. The release runs read FAIL at both levels on those open
items. The release records are runs/s2/, runs/output_port.png and
runs/routing_unit.png, and the S2 sections of the closure records. S4 is not
a release: it closes the partition's setup nearly but misses setup and hold
at the top, where S2 met both. S5 to S11 are not releases either: S5 to S8 are not signed off at both levels,
and S9 and S11 miss the clock trunk layers.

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
