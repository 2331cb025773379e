# Fabric routing unit

The routing unit is a 4x4 cell switch for the mesh of a router fabric chip. It
takes 256-bit cells from its east, west, north and south neighbours, one cell
a cycle on each link under credit flow control, buffers 64 cells per input in
register files, and routes each cell (XY or north-last adaptive) through a
speedup-3 crossbar into a banked output queue that sends one cell a cycle.
The four links carry 1.024 Tb/s at 1.0 GHz. It is built on ASAP7 for the
long-life grade, in two levels: the top `routing_unit` and the partition
`output_port`, which is placed four times.

The design is described in the [Routing unit specification](doc/spec.rst).
The pins and the cell format are in [Interface](doc/interface.rst), the
register ring in [Register ring](doc/registers.rst), the review of the plan in
[Design review](doc/design_review.rst) and the notes for the level above in
[Integration notes](doc/integration.rst).

![Top level routed (run S12): four partition copies in the quadrants, register files and input ports in the cross arms](runs/s12/routing_unit.png)

## Status

The design is **not signed off**, because our own check of the clock trunk
layers fails at both levels. The two rows stand in
[signoff/pending](signoff/pending). Both levels read SIGNOFF PASS in run S12
(partition 29 checks passed, top 30, `lock` among them), and `signoff run
--release` passed at both levels on the same build, but the design counts as
signed off only when every own check passes as well.

The figures below are those of run S12, which is `make signoff THREADS=6
RUN=S12` on a clean clone of commit `96b97b6`, release 1.1. How S12 and the
runs before it went is recorded in [Sign-off runs](runs/signoff_runs.rst).
Main has since taken clock-tree and clock-layer changes at both levels
(commits `1eb23a5` and `765e143`), judged so far on trials of single stages
only (see Open); no whole run of them has been made yet.

| target | specification's limit | measured | run and commit |
|---|---|---|---|
| throughput | at least 1,024 Gb/s | 1,024 Gb/s | S12, 96b97b6 (bench `workload`) |
| latency, pin to pin | at most 12 cycles | 8 cycles | S12, 96b97b6 (bench `latency`) |
| bench runs | all pass | 16 of 16 at both levels on RTL, 24 of 24 on each level's final netlist (gatesim) | S12, 96b97b6 |
| coverage (lines, branches) | 90% | 100% and 100% at both levels | S12, 96b97b6 |
| mutants | 85% of 30 and 70% of 20 in control logic | partition 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20 | S12, 96b97b6 |
| setup at SS, partition | no negative slack | +11.8 ps | S12, 96b97b6 |
| hold at FF, partition | no negative slack | +7.2 ps | S12, 96b97b6 |
| data slew, partition | at most 100 ps | 0 pins over at SS, TT and FF | S12, 96b97b6 |
| clock slew at every tree pin, partition | at most 60 ps | worst 57.3 ps (clk) and 52.7 ps (ring_clk) at SS | S12, 96b97b6 (`make clock-slew-output_port`) |
| port skew, partition | within 50 ps of the mean | 40.0 ps, the worst over both modes (functional, SS) | S12, 96b97b6 (sign-off `clocks`) |
| static IR drop, partition (estimate) | 0.5% (its share of 3%) | VDD 0.23% (1.63 mV), VSS 0.37% (2.59 mV) | S12, 96b97b6 (sign-off `ir`) |
| DRC, LVS, routing, placement, grid, partition | clean | clean | S12, 96b97b6 |
| clock trunk layers, partition | trunks on M5/M6, leaves on M2 to M4 | **1 trunk net with 1.1 um off, 2 leaf nets with 8.2 um off** | S12, 96b97b6 (`make clock-trunks-output_port`) |
| scan shift and four-state reset, partition | every chain, every control output known | 12 of 12 chains, 7 of 7 outputs | S12, 96b97b6 (`make scan-shift-output_port`, `make xcheck-output_port`) |
| setup at SS, top | no negative slack | +21.1 ps (a west output link bit) | S12, 96b97b6 |
| hold at FF, top | no negative slack | +11.0 ps | S12, 96b97b6 |
| data slew, top | at most 100 ps | 0 pins over at SS, TT and FF | S12, 96b97b6 |
| clock slew at every tree pin, top | at most 60 ps | worst 46.1 ps (clk) and 41.4 ps (ring_clk) at SS | S12, 96b97b6 (`make clock-slew-routing_unit`) |
| port skew, top | within 50 ps of the mean | 19.7 ps, the worst over both modes (functional, SS), as `port_skew_ns` in the top's sign-off report | S12, 96b97b6 (sign-off `clocks`) |
| static IR drop, top (estimate) | 2.5% (its share of 3%) | VDD 1.23% (8.61 mV), VSS 1.16% (8.10 mV), fed at the 6 x 6 bump pads of each rail | S12, 96b97b6 (sign-off `ir`) |
| skew through the hierarchy | at most 100 ps | 90.5 ps at SS, 64.1 ps at FF | S12, 96b97b6 (`make flat-timing`) |
| insertion through the hierarchy | at most 595 ps | 399.7 ps at SS | S12, 96b97b6 (`make flat-timing`) |
| flat timing across both levels | no negative slack | setup and hold met at every corner and mode | S12, 96b97b6 (`make flat-timing`) |
| clock trunk layers, top | trunks on M6/M7, leaves on M2 to M4 | **39 trunk nets with 66.6 um off, 54 leaf nets with 433.3 um off** | S12, 96b97b6 (`make clock-trunks-routing_unit`) |
| equivalence and RTL, top | proved | pass | S12, 96b97b6 |
| DRC, LVS, top | clean | clean (DRC 0 beyond the stock block's classes, 2,089 s) | S12, 96b97b6 |
| routing, top | clean | clean | S12, 96b97b6 (sign-off `routing`) |
| scan shift and four-state reset, top | every chain, every control output known | 64 of 64 chains, 9 of 9 outputs | S12, 96b97b6 (`make scan-shift-routing_unit`, `make xcheck-routing_unit`) |
| power (estimate) | none set | top 313.2 mW at TT on the workload, partition alone 35.7 mW | S12, 96b97b6 (sign-off `power`) |
| SLVT share | at most 35% | partition 8.1%, top 6.3% of cells | S12, 96b97b6 (`make targets-LEVEL`) |
| partition start utilization | 46% | 46.3% (137.16 um square) | S12, 96b97b6 (`make targets-output_port`) |
| die | square, fixed at RTL freeze | 330.48 um (109,217 um2), partition 137.16 um (goals in the locked limits, derived in *Output port: partition size and pins*) | S12, 96b97b6 (sign-off `goals`) |
| cells | about 98,000 | 78,311 at synthesis (4 x 14,461 in the partitions and 20,467 in the top, `SPEEDUP` 3) | S12, 96b97b6 (sign-off `synth_cells`) |
| plain channels | at most 12 um | 9.96 to 10.03 um (edge channels, the 36.17 um arms hold register files) | S12, 96b97b6 (`make targets-routing_unit`) |
| SRAMs | 32 | 32 (16 register files, 16 banks) | S12, 96b97b6 (synthesis) |

The kit has typical views only for the SRAMs, so every timing path through
them is an estimate (10% derate), and power and IR drop rest on the same
views. The SRAMs have no layout in the kit, so DRC and LVS see only their
abstracts.

## Closed

- Function at both levels: bench, gate-level simulation, coverage, mutants,
  throughput and latency.
- Setup and hold at both levels and flat across them at every corner and
  mode, with no data slew pin over its limit and the clock slew within 60 ps.
- Port skew, skew and insertion through the hierarchy.
- DRC, LVS, routing, equivalence and static IR drop at both levels.
- Scan shift, chain check and four-state reset at both levels.
- The hand-off (`make handoff`), 35 files with their manifest, with a
  stand-alone SDC for each mode and corner.
- One rule for trunk and leaf clock nets in the flow and in the trunk-layer
  check. In S12 the route stage found every net of the traced clock network
  among its clock nets at both levels.
- The locked limits: sign-off's `lock` check passed at both levels inside
  S12 (2 of 2).

## Open

The records of the closure work are
[Output port: closure runs](runs/output_port_closure.rst) and
[Routing unit: closure of the top's timing and clock](runs/routing_unit_closure.rst).

- Clock trunk layers at both levels (the two rows of
  [signoff/pending](signoff/pending), with S12's figures). The route and ECO
  stages take trunks and leaves by the check's own rule, bar the supply
  straps to the global router's clock passes, grow the trunk guides and, in
  the partition, route the off-layer clock nets again on their own. In S12
  the partition has 1 trunk net with 1.1 um off M5/M6 and 2 leaf nets with
  8.2 um off M2 to M4, and the top 39 trunk nets with 66.6 um off M6/M7 and
  54 leaf nets with 433.3 um off M2 to M4. Since S12:
  - At the top, the tree builder's leaf clusters took registers from both
    sides of an east or west register file and crossed it on M6. Such sinks
    now go to a leaf buffer on their own side, the stages of one place step
    8 um across the arm, and clock gates step back from the tree builder's
    root buffers. On S12's placement (trial T52) the top's ECO stage ends
    with 18 trunk nets with 35.8 um and 4 leaf nets with 5.7 um off, setup
    +28.2 ps, hold +13.1 ps and a skew through the hierarchy of 92.2 ps at
    SS. What is left are the tree builder's own nets below the gates and
    taps, and a few of our stages whose nets also reach the clock gates.
  - In the partition the repair keeps its best round and runs after the
    marker nets' reroute; on S12's databases (P60e) its ECO stage ends with
    1 trunk net with 1.1 um and 2 leaf nets with 6.2 um off. The repair's
    obstructions never reach the detailed router, which reads the design
    once a session, and reading it again stops on a scan flop's pin without
    access (DRT-1231), so the last three hops stay.
- The top runs no clock layer repair of its own. Switched on in its ECO
  stage (trial T53), three rounds each left more trunk wire off (43.5 to
  77.9 um against 35.8 um), so the best-round rule kept the state before.
- Setup at the top rests on the ECO round's 40 ps margin. The arbitration
  loop lost 25 to 32 ps between the round's global and detailed route (T37,
  T39).
- The route step's global-route report has no wire parasitics on signal
  nets, so the slack floor reads the repair stage's figures instead.
- The router's count of its own markers and a fresh check of the same wires
  disagree by tens to hundreds of markers (T32). Sign-off found one such spot
  in S4's top and none in S5 to S9, S11 and S12.
- A marker that outlasts the detailed router in a crowded spot stops the
  route stage, and routing the nets around it again did not converge (S1).
- The planned total of about 98,000 cells is not met at `SPEEDUP` 3 (78,311
  at synthesis). `SPEEDUP` 4 would come to about 108,800 (record
  *Cell counts at synthesis*), but its fourth write port could never be used,
  so it was not taken (specification, Speedup).
- Five mutants survive (partition 27 of 30, top 28 of 30). Each either
  changes nothing or stays inside the specification's bounds, as the record
  *Mutant survivors and the ring run* explains.

## Releases

Release 1.1 is commit `96b97b6`, built and judged by run S12: `make signoff
THREADS=6 RUN=S12` in a fresh clone with an empty build folder and the
locked limits beside it, given once and run to its end, then `signoff run
signoff/LEVEL.toml --release` at both levels on the same build. Both levels
read SIGNOFF PASS in the run and in the release runs (partition 29 checks
passed, top 30). Release 1.1 is **not signed off**, because the trunk-layer
check fails at both levels, as the two rows of the pending list say. The
hand-off views, their manifest (run S12), the layout pictures and the
excerpts are in runs/s12/, and the hand-off notes are the
[Integration notes](doc/integration.rst). The commits after `96b97b6` add the
records of S12 and change no flow file.

Release 1.0 is commit `688e00c`. It carries the layout of run S2, made by
the flow of commit `1678cf3`. The commits between the two change documents,
run records, the pending list and `runs/signoff.csv` only, and `688e00c`
itself records run S3, which repeated S2's partition exactly. The hand-off
notes of the release are the [Integration notes](doc/integration.rst) as
they stand at `688e00c`.

Release 1.0 is not signed off. In S2 the partition missed setup by 21.9 ps
on 2 endpoints and the slew limit on 56 pins, and the top met setup
(+7.9 ps) and hold (+6.8 ps) but missed the slew limit on 10 pins. The
release runs read FAIL at both levels on those items. The release records
are runs/s2/, the S2 sections of the closure records and the pictures
runs/output_port.png and runs/routing_unit.png. No run between S2 and S12 is
a release, because S4 misses setup and hold at the top, S5 to S8 are not
signed off at both levels, and S9 and S11 miss the clock trunk layers.

The RTL is frozen at commit `f3a7858`. One change has been made since, at
commit `fc52abd`, which moved the top's own scan chains onto the new ports
`scan_in_top` and `scan_out_top`. The stitched layout had differed from the
RTL at the 48 partition scan pins, and sign-off's `equiv` and `rtl` of the top
failed on them (design review, scan ports). The partitions' chains stay wired
port to pin. Later RTL changes need a reason from a report, a review or a
failing test.

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage at both levels, the partition through placement, `signoff --early` on both levels, the floorplan check and its failing case, the stage gates' test |
| `make signoff` | every level from RTL to GDS, the hand-off, the whole sign-off of the partition and then the top, and our own checks; fails on any miss |
| `make handoff` | both levels' GDS, LEF, Liberty and SPEF per corner, netlists, a stand-alone SDC for each mode and corner (`scripts/handoff_sdc.tcl`), trunk-layer reports and the register map in `build/handoff`, with a manifest (file, run, commit, size); `RUN=S12` names the run; fails on a missing, empty or wrong-corner view or an SDC that is not stand-alone |
| `make synth`, `make place` | synthesis at SS, then floorplan, power grid, scan swap and stitch, placement |
| `make cts-LEVEL`, `repair-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL` | the back-end stages of one level |
| `make scan-shift-LEVEL`, `xcheck-LEVEL`, `check-scan-LEVEL`, `flat-timing`, `clock-slew-LEVEL`, `clock-trunks-LEVEL`, `targets-LEVEL` | our own checks (specification, Own checks), each with a `test-*` target that shows it failing |
| `make test-gates`, `make test-handoff` | the flow's stage gates and the hand-off manifest, each seen to fail on bad inputs in tests/cases |
| `make model` | the Murphi models of the credit link and the output queue |

`make ci` is what `.ci/run` calls. `build/` is the work folder, and every
result there is rebuilt from the committed files. A stage runs again only
when the content of its inputs or its command line changes, so a run keeps
its thread count (`THREADS`, 8 by default). `design.json` and
`designs/output_port.json` are written by `designs/generate.py`.

## Required tools

- `signoff`, installed on the machine: it is the project's sign-off. Only
  SIGNOFF PASS counts as signed off.
- Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
  KLayout with its Python module (`$PYTHON_EXE`), the ASAP7 platform of
  OpenROAD-flow-scripts in `$FLOW_HOME`, and `rumur` (Debian package) for
  `make model`.
