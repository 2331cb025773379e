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

![Top level routed (run S13): four partition copies in the quadrants, register files and input ports in the cross arms](runs/s13/routing_unit.png)

## Status

The design is **not signed off**, because our own check of the clock trunk
layers fails at both levels. The two rows stand in
[signoff/pending](signoff/pending). Both levels read SIGNOFF PASS in run S13
(partition 29 checks passed, top 30, `lock` among them), and `signoff run
--release` passed at both levels on the same build, but the design counts as
signed off only when every own check passes as well.

The figures below are those of run S13, which is `make signoff THREADS=6
RUN=S13` on a clean clone of commit `48613af`, release 1.2. How S13 and the
runs before it went is recorded in [Sign-off runs](runs/signoff_runs.rst).

| target | specification's limit | measured | run and commit |
|---|---|---|---|
| throughput | at least 1,024 Gb/s | 1,024 Gb/s | S13, 48613af (bench `workload`) |
| latency, pin to pin | at most 12 cycles | 8 cycles | S13, 48613af (bench `latency`) |
| bench runs | all pass | 16 of 16 at both levels on RTL, 24 of 24 on each level's final netlist (gatesim) | S13, 48613af |
| coverage (lines, branches) | 90% | 100% and 100% at both levels | S13, 48613af |
| mutants | 85% of 30 and 70% of 20 in control logic | partition 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20 | S13, 48613af |
| setup at SS, partition | no negative slack | +11.8 ps | S13, 48613af |
| hold at FF, partition | no negative slack | +7.2 ps | S13, 48613af |
| data slew, partition | at most 100 ps | 0 pins over at SS, TT and FF | S13, 48613af |
| clock slew at every tree pin, partition | at most 60 ps | worst 57.3 ps (clk) and 52.8 ps (ring_clk) at SS | S13, 48613af (`make clock-slew-output_port`) |
| port skew, partition | within 50 ps of the mean | 40.0 ps, the worst over both modes (functional, SS) | S13, 48613af (sign-off `clocks`) |
| static IR drop, partition (estimate) | 0.5% (its share of 3%) | VDD 0.23% (1.63 mV), VSS 0.37% (2.59 mV) | S13, 48613af (sign-off `ir`) |
| DRC, LVS, routing, placement, grid, partition | clean | clean | S13, 48613af |
| clock trunk layers, partition | trunks on M5/M6, leaves on M2 to M4 | **1 trunk net with 1.1 um off, 2 leaf nets with 6.2 um off** | S13, 48613af (`make clock-trunks-output_port`) |
| scan shift and four-state reset, partition | every chain, every control output known | 12 of 12 chains, 7 of 7 outputs | S13, 48613af (`make scan-shift-output_port`, `make xcheck-output_port`) |
| setup at SS, top | no negative slack | +23.2 ps (a west output link bit) | S13, 48613af |
| hold at FF, top | no negative slack | +10.8 ps | S13, 48613af |
| data slew, top | at most 100 ps | 0 pins over at SS, TT and FF | S13, 48613af |
| clock slew at every tree pin, top | at most 60 ps | worst 47.8 ps (clk) and 41.6 ps (ring_clk) at SS | S13, 48613af (`make clock-slew-routing_unit`) |
| port skew, top | within 50 ps of the mean | 22.1 ps, the worst over both modes (shift, FF; functional 17.3 ps at SS), as `port_skew_ns` in the top's sign-off report | S13, 48613af (sign-off `clocks`) |
| static IR drop, top (estimate) | 2.5% (its share of 3%) | VDD 1.23% (8.61 mV), VSS 1.16% (8.10 mV), fed at the 6 x 6 bump pads of each rail | S13, 48613af (sign-off `ir`) |
| skew through the hierarchy | at most 100 ps | 93.8 ps at SS, 64.0 ps at FF | S13, 48613af (`make flat-timing`) |
| insertion through the hierarchy | at most 595 ps | 408.6 ps at SS | S13, 48613af (`make flat-timing`) |
| flat timing across both levels | no negative slack | setup and hold met at every corner and mode | S13, 48613af (`make flat-timing`) |
| clock trunk layers, top | trunks on M6/M7, leaves on M2 to M4 | **16 trunk nets with 35.1 um off, 4 leaf nets with 7.9 um off** | S13, 48613af (`make clock-trunks-routing_unit`) |
| equivalence and RTL, top | proved | pass | S13, 48613af |
| DRC, LVS, top | clean | clean (DRC 0 beyond the stock block's classes, 1,530 s) | S13, 48613af |
| routing, top | clean | clean | S13, 48613af (sign-off `routing`) |
| scan shift and four-state reset, top | every chain, every control output known | 64 of 64 chains, 9 of 9 outputs | S13, 48613af (`make scan-shift-routing_unit`, `make xcheck-routing_unit`) |
| power (estimate) | none set | top 313.1 mW at TT on the workload, partition alone 35.7 mW | S13, 48613af (sign-off `power`) |
| SLVT share | at most 35% | partition 8.1%, top 5.9% of cells | S13, 48613af (`make targets-LEVEL`) |
| partition start utilization | 46% | 46.3% (137.16 um square) | S13, 48613af (`make targets-output_port`) |
| die | square, fixed at RTL freeze | 330.48 um (109,217 um2), partition 137.16 um (goals in the locked limits, derived in *Output port: partition size and pins*) | S13, 48613af (sign-off `goals`) |
| cells | about 98,000 | 78,311 at synthesis (4 x 14,461 in the partitions and 20,467 in the top, `SPEEDUP` 3) | S13, 48613af (sign-off `synth_cells`) |
| plain channels | at most 12 um | 9.96 to 10.03 um (edge channels, the 36.17 um arms hold register files) | S13, 48613af (`make targets-routing_unit`) |
| SRAMs | 32 | 32 (16 register files, 16 banks) | S13, 48613af (synthesis) |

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
  check. In S13 the route stage found every net of the traced clock network
  among its clock nets at both levels (232 in the partition, 681 at the top).
- The top's east and west register files no longer split leaf clusters:
  sinks across a register file go to a leaf buffer on their own side, and in
  S13 the top's leaf wire off M2 to M4 fell from 433.3 um on 54 nets (S12) to
  7.9 um on 4 nets.
- The partition's clock layer repair keeps its best round (round 2 of 3 in
  S13, where S12 kept round 3).
- The locked limits: sign-off's `lock` check passed at both levels inside
  S13 (2 of 2).

## Open

The records of the closure work are
[Output port: closure runs](runs/output_port_closure.rst) and
[Routing unit: closure of the top's timing and clock](runs/routing_unit_closure.rst).

- Clock trunk layers at both levels (the two rows of
  [signoff/pending](signoff/pending), with S13's figures). The route and ECO
  stages take trunks and leaves by the check's own rule, bar the supply
  straps to the global router's clock passes, grow the trunk guides and, in
  the partition, route the off-layer clock nets again on their own and keep
  the best round. At the top, sinks across a register file go to a leaf
  buffer on their side, the stages of one place step 8 um across the arm,
  levels without registers build no tap, and clock gates step back from the
  tree builder's root buffers. In S13:
  - The partition has 1 trunk net with 1.1 um off M5/M6 and 2 leaf nets with
    6.2 um off M2 to M4 (S12: 1.1 and 8.2 um). The repair's obstructions
    never reach the detailed router, which reads the design once a session,
    and reading it again stops on a scan flop's pin without access
    (DRT-1231), so the last three hops stay.
  - The top has 16 trunk nets with 35.1 um off M6/M7 and 4 leaf nets with
    7.9 um off M2 to M4 (S12: 39 nets with 66.6 um and 54 with 433.3 um). 12
    of the trunk nets (28.9 um) are the tree builder's own nets below the
    clock gates and taps, 3 are inner levels' second pads where they reach
    the clustered clock gates and 1 is a spine stage; the leaves hop 1.0 to
    3.0 um on M5 and M6 in the east and west prefetch registers' leaf nets.
  - This was the fourth line of attack on these rows; the attempts are
    listed in the two closure records.
- The top runs no clock layer repair of its own. Switched on in its ECO
  stage (trial T53), three rounds each left more trunk wire off (43.5 to
  77.9 um against 35.8 um), so the best-round rule kept the state before.
- The clock balance rule's register depths (`clock_register_depth_ps` in
  `flow/routing_unit/setup.tcl`) were measured on one routed database and
  must be measured again whenever the top's tree changes.
- Setup at the top rests on the ECO round's 40 ps margin. The arbitration
  loop lost 25 to 32 ps between the round's global and detailed route (T37,
  T39).
- The route step's global-route report has no wire parasitics on signal
  nets, so the slack floor reads the repair stage's figures instead.
- The router's count of its own markers and a fresh check of the same wires
  disagree by tens to hundreds of markers (T32). Sign-off found one such spot
  in S4's top and none in S5 to S9 and S11 to S13.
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

Release 1.2 is commit `48613af`, built and judged by run S13: `make signoff
THREADS=6 RUN=S13` in a fresh clone with an empty build folder and the
locked limits beside it, given once and run to its end (3 hours 7 minutes),
then `signoff run signoff/LEVEL.toml --release` at both levels on the same
build, each into a folder of its own. Both levels read SIGNOFF PASS in the
run and in the release runs (partition 29 checks passed, top 30). Release
1.2 carries the clock-tree changes of the top (leaf buffers on the sinks'
side of the register files, stepped trunk stages, no empty taps, measured
balance) and the partition's best-round layer repair. It is **not signed
off**, because the trunk-layer check still fails at both levels, as the two
rows of the pending list say. The hand-off views, their manifest (run S13),
the layout pictures and the excerpts are in runs/s13/, and the hand-off notes
are the [Integration notes](doc/integration.rst). The commits after
`48613af` add the records of S13 and change no flow file.

Release 1.1 is commit `96b97b6`, built and judged by run S12: `make signoff
THREADS=6 RUN=S12` in a fresh clone with an empty build folder and the
locked limits beside it, given once and run to its end, then `signoff run
signoff/LEVEL.toml --release` at both levels on the same build. Both levels
read SIGNOFF PASS in the run and in the release runs (partition 29 checks
passed, top 30). Release 1.1 is **not signed off**, because the trunk-layer
check fails at both levels, as the two rows of the pending list say. The
hand-off views, their manifest (run S12), the layout pictures and the
excerpts are in runs/s12/, and its hand-off notes are the
[Integration notes](doc/integration.rst) as they stand at `96b97b6`.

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
| `make handoff` | both levels' GDS, LEF, Liberty and SPEF per corner, netlists, a stand-alone SDC for each mode and corner (`scripts/handoff_sdc.tcl`), trunk-layer reports and the register map in `build/handoff`, with a manifest (file, run, commit, size); `RUN=S13` names the run; fails on a missing, empty or wrong-corner view or an SDC that is not stand-alone |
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
