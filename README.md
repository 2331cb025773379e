# Fabric routing unit

The routing unit is a 4x4 cell switch for the mesh of a router fabric chip. It
takes 256-bit cells from its east, west, north and south neighbours, one cell
a cycle on each link under credit flow control, buffers 64 cells per input in
register files, and routes each cell (XY or north-last adaptive) through a
speedup-3 crossbar into a banked output queue that sends one cell a cycle.
The four links carry 1.024 Tb/s at 1.0 GHz. It is built on ASAP7 for the
long-life grade, in two levels: the top `routing_unit` and the partition
`output_port`, which is placed four times.

![Top level routed (run S5): four partition copies in the quadrants, register files and input ports in the cross arms](runs/s5/routing_unit.png)

The specification is [doc/spec.rst](doc/spec.rst), the pins and the cell
format are in [doc/interface.rst](doc/interface.rst), the register ring in
[doc/registers.rst](doc/registers.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the notes for the level
above in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The latest complete run is S5: one
`make signoff THREADS=6` on a clean clone of commit `761c16d`, with an empty
build folder and no step outside `make`, which built both levels from RTL to
GDS, ran the whole sign-off of each and every own check, in 2 hours 49
minutes. Neither level reads SIGNOFF PASS, and one class stands between
each level and a pass: the data slew limit. In the record runs on S5's
build, the partition passes 27 checks, `slack` among them: setup is met on
every endpoint (+18.8 ps, outputs +11.3 ps) and hold by +11.5 ps. It misses
the slew limit on 53 pins at SS (worst 146.2 ps), 3 at TT and 1 at FF. The
top passes 27 checks, `drc`, `lvs`, `equiv`, `rtl`, `gatesim`, `clocks`,
`ir`, `mutants`, `routing` and `slack` among them; its setup (+25.4 ps, link
outputs +9.2 ps), hold (+10.6 ps) and routing are met. It misses the slew limit on 31 pins at SS (worst 193.2 ps), 3 at TT and
3 at FF, and `levels` waits for a passing partition. Flat timing across both
levels is met (setup +18.0 ps at SS, hold +10.6 ps at FF). Every miss
stands in [signoff/pending](signoff/pending) with its figure and cause. In
S5's own `make signoff` both levels read FAIL, because the pending list was
still S4's and S5 had closed four of its rows (the partition's output setup,
the top's setup, hold and M4 spacing spot), and a row under which nothing
fails fails the verdict. The list was then brought up to date from S5, and
the record runs read it (Run S5, below).

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,024 Gb/s | 1,024 Gb/s | bench `workload`, S5 |
| latency, pin to pin | at most 12 cycles | 8 cycles | bench `latency`, S5 |
| bench runs | all pass | 16 of 16 at both levels on RTL, 24 of 24 on each level's final netlist (gatesim) | S5 |
| coverage (lines, branches) | 90% | 100% and 100% at both levels | S5 |
| mutants | 85% of 30 and 70% of 20 in control logic | partition 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20 | S5 |
| setup at SS, partition | no negative slack | +18.8 ps on registers, +11.3 ps on outputs | S5 |
| hold at FF, partition | no negative slack | +11.5 ps | S5 |
| data slew, partition | at most 100 ps | 53 pins over at SS (worst 146.2 ps), 3 at TT, 1 at FF | S5 |
| clock slew at every tree pin, partition | at most 60 ps | 12 pins over at SS, worst 80.7 ps at `clk_south/A` | `make clock-slew-output_port`, S5 |
| port skew, partition | within 50 ps of the mean | 39.6 ps | sign-off `clocks`, S5 |
| static IR drop, partition | 0.5% (its share of 3%) | VDD 0.22%, VSS 0.34% (2.4 mV) | sign-off `ir`, S5 |
| DRC, LVS, routing, placement, grid, partition | clean | clean | S5 |
| clock trunk layers, partition | trunks on M5/M6, leaves on M2 to M4 | 7 trunk nets with 64.8 um off, 6 leaf nets with 55.8 um off | `make clock-trunks-output_port`, S5 |
| scan shift and four-state reset, partition | every chain, every control output known | 12 of 12 chains, 7 of 7 outputs | `make scan-shift-output_port`, `make xcheck-output_port`, S5 |
| setup at SS, top | no negative slack | +25.4 ps on registers, +9.2 ps on the link outputs | S5 |
| hold at FF, top | no negative slack | +10.6 ps | S5 |
| data slew, top | at most 100 ps | 31 pins over at SS (worst 193.2 ps), 3 at TT, 3 at FF | S5 |
| clock slew at every tree pin, top | at most 60 ps | worst 55.1 ps (clk) and 46.3 ps (ring_clk) at SS | `make clock-slew-routing_unit`, S5 |
| port skew, top | within 50 ps of the mean | 20.2 ps | sign-off `clocks`, S5 |
| static IR drop, top | 2.5% (its share of 3%) | VDD 1.22% (8.56 mV), VSS 1.16% (8.09 mV), fed at the 6 x 6 bump pads of each rail | sign-off `ir`, S5 |
| skew through the hierarchy | at most 100 ps | 77.0 ps at SS, 47.7 ps at FF | `make flat-timing`, S5 |
| insertion through the hierarchy | at most 595 ps | 394.8 ps at SS | `make flat-timing`, S5 |
| flat timing across both levels | no negative slack | setup +18.0 ps at SS, hold +10.6 ps at FF | `make flat-timing`, S5 |
| clock trunk layers, top | trunks on M6/M7, leaves on M2 to M4 | 72 trunk nets with 905.2 um off, 63 leaf nets with 545.1 um off | `make clock-trunks-routing_unit`, S5 |
| equivalence and RTL, top | proved | pass | S5 |
| DRC, LVS, top | clean | clean (DRC 0 beyond the stock block's classes, 1,687 s) | S5 |
| routing, top | clean | clean | sign-off `routing`, S5 |
| scan shift and four-state reset, top | every chain, every control output known | 64 of 64 chains, 9 of 9 outputs | `make scan-shift-routing_unit`, `make xcheck-routing_unit`, S5 |
| power, estimate | none set | top 312.1 mW at TT on the workload, partition alone 35.4 mW | sign-off `power`, S5 |
| SLVT share | at most 35% | partition 8.1%, top 6.0% of cells | `make targets-LEVEL`, S5 |
| partition start utilization | 46% | 46.3% (137.16 um square) | `make targets-output_port`, S5 |
| die | square, fixed at RTL freeze | 330.48 um, partition 137.16 um (goals in the locked limits) | sign-off `goals`, S5 |
| cells | about 98,000 | 78,438 at synthesis (SPEEDUP 3) | runs/cell_counts.rst |
| plain channels | at most 12 um | 9.96 to 10.03 um (edge channels; the 36.17 um arms hold register files) | `make targets-routing_unit`, S5 |
| SRAMs | 32 | 32 (16 regfiles, 16 banks) | synthesis |

S5 is described below; its records are runs/output_port_closure.rst,
runs/routing_unit_closure.rst and runs/s5/. Timing through the SRAMs is an
estimate, because the kit has typical views only for them (10% derate), and
the SRAMs have no layout in the kit, so DRC and LVS see their abstracts only.
Power and IR drop rest on the same views and are estimates too.

### What S5 changed

S5 is the first whole run with the ECO round's repair aimed 25 ps over for
setup and 15 ps for hold (commit `761c16d`), where S4's aimed 10 and 8.
The partition's round went from -20.8 ps to +11.3 ps of setup, as on the
copy of S4's database (P35), and the top's from -10.4 ps to +15.2 ps with
hold at +10.6 ps. Sign-off then found setup and hold met at both levels and
flat timing met across them, where S4 missed setup at both levels and hold
at the top. The top's M4 spacing spot of S4 is not in S5's layout, which
the round routed differently. The data slew misses rose at both levels (53
and 31 pins at SS, against 46 and 13), since the round adds more buffers and
routes every wire again.

### After S5

Two flow changes follow S5; no `make signoff` has run with them yet, and
the figures above remain S5's.

- Every stage that loads new parasitics reads the SDC again. The SDC counts
  the port budgets from the register at the mean clock arrival, which it
  picks as it is read. The ECO stage read it before its extraction, so its
  input hold budgets counted from a register about 19 ps away from
  sign-off's: in P36c it reported hold +12.4 ps where the same database, read
  again, gave -6.9 ps. With the change (P37) the ECO stage and the final
  stage both read +11.5 ps, and sign-off's `slack` passed on P37's partition
  (setup +27.2 ps, outputs +32.7 ps, hold +11.9 ps, port skew 40.8 ps).
- The partition's clock tree has a repeater halfway along the 105 um run from
  the root to the south branch buffer, BUFx24 bank column buffers, and
  BUFx16f as the first buffer of every tap tree. In P37 the own clock slew
  check fell from 12 pins over 60 ps (S5, worst 80.7 ps) to 3: the link
  gate's clock pin (72.2 ps), at the far end of the south branch buffer's
  119 um net, and two bank clock pins (60.5 ps). The data slew misses were
  71 pins at SS, against 53 in S5.

The records are runs/output_port_closure.rst (Partition clock slew, The SDC
read again with the parasitics) and runs/routing_unit_closure.rst (The M4
spot in S4's top).

### Open

- Data slew at both levels (53 partition pins, 31 at the top, at SS). The
  ECO round mends the misses it sees, then routes every wire again and makes
  about as many new ones: at the top 8 misses before the round became 31
  after it. A wider repair margin (P33) left 30 misses but lost 32 ps of
  setup, and a round that keeps the unchanged wires (P34) ended with 44
  router markers, which a fresh session finds in a routed database anyway
  (T32). Three different attempts have not closed it. Most misses are
  repeater chains of BUFx3 cells in LVT that repair built at global route,
  each driving about 50 um; a shorter maximum wire length changed nothing
  (P38), and keeping BUFx2 and BUFx3 out of repair left 272 misses on the
  routed database instead of 37 (P39).
- Clock slew at every tree pin, partition: 12 pins over 60 ps at SS in S5,
  worst 80.7 ps at `clk_south/A` at the end of 105 um of trunk, and the bank
  clock pins and their branch at 61 to 70 ps. With the tree changed after S5
  (P37), 3 pins remain: the link gate's clock pin at 72.2 ps, which needs a
  repeater of its own on the south branch buffer's 119 um net, and two bank
  clock pins at 60.5 ps.
- Clock wire off the trunk and leaf layers at both levels (figures above).
  The detailed router leaves the guides near pins.
- The router's account of its own result and a fresh check of the same
  wires disagree by tens to hundreds of markers (T32). Sign-off found one
  such spot in S4's top and none in S5.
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

## Run S5

S5 ran in a fresh clone of `761c16d` with `build` linked to an empty folder,
as one `make signoff THREADS=6`, in 2 hours 49 minutes (the partition to its
views in 53 minutes, the top to the hand-off in 73, both sign-offs in 36
and the own checks in 7). No step ran outside `make` and no database came
from elsewhere. The record runs below read the same build with the pending
list brought up to date from S5.

| run | partition `output_port` | top `routing_unit` |
|---|---|---|
| `make signoff` (S5) | SIGNOFF FAIL: 27 passed; failed: slack (only S4's row for the output miss, which S5 closed); open: electrical | SIGNOFF FAIL: 26 passed, `drc` among them; failed: routing, slack (only S4's rows, which S5 closed); open: electrical, levels |
| `signoff run --record` (S5, writes runs/signoff.csv) | SIGNOFF OPEN: 27 passed; open: electrical (`record` is not judged in a record run) | SIGNOFF OPEN: 27 passed, `drc` among them (941 s); open: electrical, levels (`record` not judged) |
| own checks | scan shift 12 of 12 chains, four-state check 7 of 7 outputs, chain check, targets pass; clock slew and trunk layers fail (above) | scan shift 64 of 64 chains, four-state check 9 of 9 outputs, chain check, clock slew, flat timing, targets pass; trunk layers fail (above) |

The hand-off (`make handoff`, part of `make signoff`) wrote 28 files into
`build/handoff` with its manifest (runs/s5/handoff_manifest.txt). The
pictures runs/s5/output_port.png and runs/s5/routing_unit.png are S5's
final-stage pictures.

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
at the top, where S2 met both. S5 is not a release either, since it is not
signed off; it meets setup and hold at both levels and misses the data slew
limit at both.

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
