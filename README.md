# Fabric routing unit

The routing unit is a 4x4 cell switch for the mesh of a router fabric chip. It
takes 256-bit cells from its east, west, north and south neighbours, one cell
a cycle on each link under credit flow control, buffers 64 cells per input in
register files, and routes each cell (XY or north-last adaptive) through a
speedup-3 crossbar into a banked output queue that sends one cell a cycle.
The four links carry 1.024 Tb/s at 1.0 GHz. It is built on ASAP7 for the
long-life grade, in two levels: the top `routing_unit` and the partition
`output_port`, which is placed four times.

![Top level routed (run S4): four partition copies in the quadrants, register files and input ports in the cross arms, M3 to M7 shown](runs/s4/routing_unit.png)

The specification is [doc/spec.rst](doc/spec.rst), the pins and the cell
format are in [doc/interface.rst](doc/interface.rst), the register ring in
[doc/registers.rst](doc/registers.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the notes for the level
above in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The latest complete run is S4: one
`make signoff THREADS=6` on a clean clone of commit `e078320`, with an empty
build folder and no step outside `make`, which built both levels from RTL to
GDS, ran the whole sign-off of each and every own check. Neither level reads
SIGNOFF PASS. The partition passes 27 checks, `drc`, `lvs`, `routing`,
`equiv`, `rtl`, `gatesim`, `clocks`, `ir`, `mutants` and `record` among
them. It misses setup by 2.5 ps on one output (`src_east_request` to
`src_north_grant`) and the slew limit on 46 pins at SS. The top passes 26
checks, `drc`, `lvs`, `equiv`, `rtl`, `gatesim`, `bench`, `clocks`, `ir` and
`mutants` among them. It misses setup by 9.3 ps on 39 endpoints, hold by
5.5 ps on one, the slew limit on 13 pins at SS, and `routing` on one spacing
spot on M4 beside a supply strap, and `levels` waits for a passing partition.
Every miss stands in [signoff/pending](signoff/pending) with its figure and
cause. In S4's own `make signoff` both levels read FAIL, because the
pending list was still S2's: the partition failed on its new output miss and
on the row of its old setup miss, which S4 had closed, and the top on its
three new misses (setup, hold and routing). The list was then brought up to
date from S4, and the record runs read it.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,024 Gb/s | 1,024 Gb/s | bench `workload`, S4 |
| latency, pin to pin | at most 12 cycles | 8 cycles | bench `latency`, S4 |
| bench runs | all pass | 16 of 16 at both levels on RTL, 24 of 24 on each level's final netlist (gatesim) | S4 |
| coverage (lines, branches) | 90% | 100% and 100% at both levels | S4 |
| mutants | 85% of 30 and 70% of 20 in control logic | partition 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20 | S4 |
| setup at SS, partition | no negative slack | -2.5 ps, 1 of 297 output endpoints; every register endpoint met | S4 |
| hold at FF, partition | no negative slack | +8.4 ps | S4 |
| data slew, partition | at most 100 ps | 46 pins over at SS (worst 131.2 ps), none at TT and FF | S4 |
| clock slew at every tree pin, partition | at most 60 ps | 14 pins over at SS, worst 85.1 ps at `clk_south/A` | `make clock-slew-output_port`, S4 |
| static IR drop, partition | 0.5% (its share of 3%) | 0.35% (2.42 mV) | sign-off `ir`, S4 |
| DRC, LVS, routing, placement, grid, partition | clean | clean | S4 |
| clock trunk layers, partition | trunks on M5/M6, leaves on M2 to M4 | 6 trunk nets with 48.2 um off, 3 leaf nets with 50.4 um off | `make clock-trunks-output_port`, S4 |
| scan shift and four-state reset, partition | every chain, every control output known | 12 of 12 chains, 7 of 7 outputs | `make scan-shift-output_port`, `make xcheck-output_port`, S4 |
| setup at SS, top | no negative slack | -9.3 ps, 39 of 18,764 endpoints | S4 |
| hold at FF, top | no negative slack | -5.5 ps, 1 endpoint | S4 |
| data slew, top | at most 100 ps | 13 pins over at SS (worst 140.2 ps), 2 at TT, 1 at FF | S4 |
| clock slew at every tree pin, top | at most 60 ps | worst 54.6 ps (clk) and 51.0 ps (ring_clk) at SS | `make clock-slew-routing_unit`, S4 |
| port skew, top | within 50 ps of the mean | 20.7 ps | sign-off `clocks`, S4 |
| static IR drop, top | 2.5% (its share of 3%) | VDD 1.22% (8.55 mV), VSS 1.16% (8.1 mV), fed at the 6 x 6 bump pads of each rail | sign-off `ir`, S4 |
| skew through the hierarchy | at most 100 ps | 79.6 ps at SS, 49.5 ps at FF | `make flat-timing`, S4 |
| insertion through the hierarchy | at most 595 ps | 393.5 ps at SS | `make flat-timing`, S4 |
| flat timing across both levels | no negative slack | setup -15.2 ps at SS and hold -5.5 ps at FF, on the top's own paths of its setup and hold misses | `make flat-timing`, S4 |
| clock trunk layers, top | trunks on M6/M7, leaves on M2 to M4 | 72 trunk nets with 722.8 um off, 65 leaf nets with 548.1 um off | `make clock-trunks-routing_unit`, S4 |
| equivalence and RTL, top | proved | pass | S4 |
| DRC, LVS, top | clean | clean (DRC 0 beyond the stock block's classes) | S4 |
| routing, top | clean | 1 spacing spot on M4 | sign-off `routing`, S4 |
| scan shift and four-state reset, top | every chain, every control output known | 64 of 64 chains, 9 of 9 outputs | `make scan-shift-routing_unit`, `make xcheck-routing_unit`, S4 |
| power, estimate | none set | top 312.0 mW at TT on the workload, partition alone 35.4 mW | sign-off `power`, S4 |
| SLVT share | at most 35% | partition 8.1%, top 6.3% of cells | `make targets-LEVEL`, S4 |
| partition start utilization | 46% | 46.3% (137.16 um square), 51.3% final | `make targets-output_port`, S4 |
| die | square, fixed at RTL freeze | 330.48 um, partition 137.16 um (goals in the locked limits) | sign-off `goals`, S4 |
| cells | about 98,000 | 78,438 at synthesis (SPEEDUP 3) | runs/cell_counts.rst |
| plain channels | at most 12 um | 9.96 to 10.03 um (edge channels; the 36.17 um arms hold register files) | `make targets-routing_unit`, S4 |
| SRAMs | 32 | 32 (16 regfiles, 16 banks) | synthesis |

S4 is described below; its records are runs/output_port_closure.rst,
runs/routing_unit_closure.rst and runs/s4/. Timing through the SRAMs is an
estimate, because the kit has typical views only for them (10% derate), and
the SRAMs have no layout in the kit, so DRC and LVS see their abstracts only.
Power and IR drop rest on the same views and are estimates too.

### What S4 changed

- The partition runs one ECO round. Repair on the extracted wires is
  followed by a global route of every signal net and a detailed route of
  every wire. Routed alone, the round's changed nets had got staircase
  guides up to M6 and slews up to 264 ps (P29). With every signal net
  routed again, none was detoured (P32). The partition's setup went from
  -20.8 ps to -2.5 ps in S4 (S2, without a round: -21.9 ps).
- The route stage leaves its detour pass out when no net is detoured, so the
  clock nets keep the guides of the clock pass.
- Against S2 the top lost slack. Its ECO round took setup from -24.7 ps to
  -9.3 ps, where S2's, with the changed nets routed alone, went from
  -19.8 ps to +9.8 ps.

### After S4

The ECO round's repair now aims 25 ps over for setup and 15 ps for hold at
both levels, in place of 10 and 8, because routing every wire again took up
to about 20 ps back in S4. On a copy of S4's routed partition (P35) the
round then met setup (+11.3 ps) and hold (+11.5 ps) with 58 slew misses, and
on a copy of S4's top (T31) it met hold (+11.0 ps) and left setup at -7.5 ps
on 15 endpoints (S4: -9.3 ps on 40). These are the ECO stage's own figures;
no `make signoff` has run with the new margins yet, and the figures above
remain S4's.

### Open

- Data slew at both levels (46 partition pins, 13 at the top). The ECO
  round mends the misses it sees, then routes every wire again and makes
  about as many new ones: only 6 of P32's 54 misses were among the 61 before
  its round. A wider repair margin (P33) left 30 misses but lost 32 ps of
  setup, and a round that keeps the unchanged wires (P34) ended with 44
  router markers. Three different attempts have not closed it.
- Setup and hold after the ECO round at both levels (partition -2.5 ps, top
  -9.3 ps and hold -5.5 ps), for the same cause: routing every wire again
  moves a path by up to about 20 ps.
- One spacing spot on M4 at the top between VDD and a register file's read
  data net, which sign-off's check of the final layout finds and the flow's
  detailed router did not report.
- Clock slew at every tree pin, partition: 14 pins over 60 ps at SS, worst
  85.1 ps at `clk_south/A` at the end of 105 um of trunk, and the bank clock
  pins and their branch at 61 to 71 ps.
- Clock wire off the trunk and leaf layers at both levels (figures above).
  The detailed router leaves the guides near pins.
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

## Run S4

S4 ran in a fresh clone of `e078320` with `build` linked to an empty folder,
as one `make signoff THREADS=6`, in 2 hours 53 minutes (the partition to its views
in 56 minutes, the top to the hand-off in 74, both sign-offs in 36 and the
own checks in 7). No
step ran outside `make` and no database came from elsewhere. The commits
from `e078320` to `9aceb66` change the pending list, documents, run records and
`runs/signoff.csv` only, and the record runs below read the same build. The
commit after them changes the flow (After S4, below).

| run | partition `output_port` | top `routing_unit` |
|---|---|---|
| `make signoff` (S4) | SIGNOFF FAIL: 27 passed; failed: slack (the output miss and the earlier setup row); open: electrical | SIGNOFF FAIL: 26 passed, `drc` among them; failed: routing, slack; open: electrical, levels |
| `signoff run --record` (S4, writes runs/signoff.csv) | SIGNOFF OPEN: 26 passed; open: slack, electrical (`record` is not judged in a record run) | SIGNOFF OPEN: 25 passed, `drc` among them (885 s); open: routing, slack, electrical, levels (`record` not judged) |
| own checks | scan shift 12 of 12 chains, four-state check 7 of 7 outputs, chain check, targets pass; clock slew and trunk layers fail (above) | scan shift 64 of 64 chains, four-state check 9 of 9 outputs, chain check, clock slew, targets pass; flat timing and trunk layers fail (above) |

The hand-off (`make handoff`, part of `make signoff`) wrote 28 files into
`build/handoff` with its manifest (runs/s4/handoff_manifest.txt). The
pictures runs/s4/output_port.png and runs/s4/routing_unit.png are S4's.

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
at the top, where S2 met both.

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
