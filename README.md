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

![Top level routed (run S11): four partition copies in the quadrants, register files and input ports in the cross arms](runs/s11/routing_unit.png)

## Status

The design is **not signed off**, because our own check of the clock trunk
layers fails at both levels. The two rows stand in
[signoff/pending](signoff/pending). Both levels read SIGNOFF PASS in run S11
(partition 28 checks passed, top 29), but the design counts as signed off only
when every own check passes as well.

The figures below are those of run S11, which is `make signoff THREADS=6` on
a clean clone of commit `553e24e`. How S11 and the runs before it went is
recorded in [Sign-off runs](runs/signoff_runs.rst).

| target | specification's limit | measured | run and commit |
|---|---|---|---|
| throughput | at least 1,024 Gb/s | 1,024 Gb/s | S11, 553e24e (bench `workload`) |
| latency, pin to pin | at most 12 cycles | 8 cycles | S11, 553e24e (bench `latency`) |
| bench runs | all pass | 16 of 16 at both levels on RTL, 24 of 24 on each level's final netlist (gatesim) | S11, 553e24e |
| coverage (lines, branches) | 90% | 100% and 100% at both levels | S11, 553e24e |
| mutants | 85% of 30 and 70% of 20 in control logic | partition 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20 | S11, 553e24e |
| setup at SS, partition | no negative slack | +14.3 ps | S11, 553e24e |
| hold at FF, partition | no negative slack | +10.4 ps | S11, 553e24e |
| data slew, partition | at most 100 ps | 0 pins over at SS, TT and FF | S11, 553e24e |
| clock slew at every tree pin, partition | at most 60 ps | worst 55.6 ps (clk) and 51.2 ps (ring_clk) at SS | S11, 553e24e (`make clock-slew-output_port`) |
| port skew, partition | within 50 ps of the mean | 41.9 ps | S11, 553e24e (sign-off `clocks`) |
| static IR drop, partition (estimate) | 0.5% (its share of 3%) | VDD 0.23%, VSS 0.37% (2.57 mV) | S11, 553e24e (sign-off `ir`) |
| DRC, LVS, routing, placement, grid, partition | clean | clean | S11, 553e24e |
| clock trunk layers, partition | trunks on M5/M6, leaves on M2 to M4 | **10 trunk nets with 71.7 um off, 3 leaf nets with 4.5 um off** | S11, 553e24e (`make clock-trunks-output_port`) |
| scan shift and four-state reset, partition | every chain, every control output known | 12 of 12 chains, 7 of 7 outputs | S11, 553e24e (`make scan-shift-output_port`, `make xcheck-output_port`) |
| setup at SS, top | no negative slack | +5.5 ps (an input port's head stage) | S11, 553e24e |
| hold at FF, top | no negative slack | +11.3 ps | S11, 553e24e |
| data slew, top | at most 100 ps | 0 pins over at SS, TT and FF | S11, 553e24e |
| clock slew at every tree pin, top | at most 60 ps | worst 46.5 ps (clk) and 41.5 ps (ring_clk) at SS | S11, 553e24e (`make clock-slew-routing_unit`) |
| port skew, top | within 50 ps of the mean | 9.0 ps in the functional mode at SS. The worst over both modes is 13.1 ps (shift mode at SS), given as `port_skew_ns` in the top's sign-off report | S11, 553e24e (sign-off `clocks`) |
| static IR drop, top (estimate) | 2.5% (its share of 3%) | VDD 1.23% (8.61 mV), VSS 1.16% (8.10 mV), fed at the 6 x 6 bump pads of each rail | S11, 553e24e (sign-off `ir`) |
| skew through the hierarchy | at most 100 ps | 87.3 ps at SS, 65.9 ps at FF | S11, 553e24e (`make flat-timing`) |
| insertion through the hierarchy | at most 595 ps | 406.2 ps at SS | S11, 553e24e (`make flat-timing`) |
| flat timing across both levels | no negative slack | setup and hold met at every corner and mode | S11, 553e24e (`make flat-timing`) |
| clock trunk layers, top | trunks on M6/M7, leaves on M2 to M4 | **68 trunk nets with 537.3 um off, 51 leaf nets with 414.9 um off** | S11, 553e24e (`make clock-trunks-routing_unit`) |
| equivalence and RTL, top | proved | pass | S11, 553e24e |
| DRC, LVS, top | clean | clean (DRC 0 beyond the stock block's classes, 1,636 s) | S11, 553e24e |
| routing, top | clean | clean | S11, 553e24e (sign-off `routing`) |
| scan shift and four-state reset, top | every chain, every control output known | 64 of 64 chains, 9 of 9 outputs | S11, 553e24e (`make scan-shift-routing_unit`, `make xcheck-routing_unit`) |
| power (estimate) | none set | top 313.2 mW at TT on the workload, partition alone 35.7 mW | S11, 553e24e (sign-off `power`) |
| SLVT share | at most 35% | partition 8.1%, top 6.0% of cells | S11, 553e24e (`make targets-LEVEL`) |
| partition start utilization | 46% | 46.3% (137.16 um square) | S11, 553e24e (`make targets-output_port`) |
| die | square, fixed at RTL freeze | 330.48 um (109,217 um2), partition 137.16 um (goals in the locked limits, derived in *Output port: partition size and pins*) | S11, 553e24e (sign-off `goals`) |
| cells | about 98,000 | 78,311 at synthesis (4 x 14,461 in the partitions and 20,467 in the top, `SPEEDUP` 3) | S11, 553e24e (sign-off `synth_cells`) |
| plain channels | at most 12 um | 9.96 to 10.03 um (edge channels, the 36.17 um arms hold register files) | S11, 553e24e (`make targets-routing_unit`) |
| SRAMs | 32 | 32 (16 register files, 16 banks) | S11, 553e24e (synthesis) |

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
- The hand-off (`make handoff`), 28 files with their manifest.
- The locked limits. Sign-off's `lock` check read N/A inside S11, because
  the clone had no copy of the locked limits beside it. `signoff run
  signoff/LEVEL.toml --only lock` on the same checkout passed it at both
  levels (2 of 2).

## Open

The records of the closure work are
[Output port: closure runs](runs/output_port_closure.rst) and
[Routing unit: closure of the top's timing and clock](runs/routing_unit_closure.rst).

- Clock trunk layers at both levels (the two rows of
  [signoff/pending](signoff/pending)). In the partition 10 trunk nets have
  71.7 um off M5/M6 and 3 leaf nets 4.5 um off M2 to M4, because the global
  router's clock passes put trunk guides on M6 in gcell rows that the M6
  supply pair fills. At the top 68 trunk nets have 537.3 um off M6/M7 and 51
  leaf nets 414.9 um off M2 to M4, where trunks stray beside pins and between
  clock cells side by side and the input ports' leaves take M5 where M2 to M4
  are full.
- The flow's trunk-net test (`trunk_clock_net`) takes three top nets that
  drive a `CKINVDCx6p67` inverter for leaves, while our trunk-layer check
  counts them as trunks. The route stage's guide move therefore sends their
  guides to the leaf layers.
- Setup at the top rests on the ECO round's 40 ps margin. The arbitration
  loop lost 25 to 32 ps between the round's global and detailed route (T37,
  T39).
- The route step's global-route report has no wire parasitics on signal
  nets, so the slack floor reads the repair stage's figures instead.
- The router's count of its own markers and a fresh check of the same wires
  disagree by tens to hundreds of markers (T32). Sign-off found one such spot
  in S4's top and none in S5 to S9 and S11.
- A marker that outlasts the detailed router in a crowded spot stops the
  route stage, and routing the nets around it again did not converge (S1).
- The planned total of about 98,000 cells is not met at `SPEEDUP` 3 (78,311
  at synthesis in S11). `SPEEDUP` 4 would come to about 108,800 (record
  *Cell counts at synthesis*), but its fourth write port could never be used,
  so it was not taken (specification, Speedup).
- Five mutants survive in S11 (partition 27 of 30, top 28 of 30). Each
  either changes nothing or stays inside the specification's bounds, as the
  record *Mutant survivors and the ring run* explains.

## Releases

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
runs/output_port.png and runs/routing_unit.png. No later run is a release,
because S4 misses setup and hold at the top, S5 to S8 are not signed off at
both levels, and S9 and S11 miss the clock trunk layers.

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
