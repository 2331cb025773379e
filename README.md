# Fabric routing unit

The routing unit is a 4x4 cell switch for the mesh of a router fabric chip. It
takes 256-bit cells from its east, west, north and south neighbours, one cell
a cycle on each link under credit flow control, buffers 64 cells per input in
register files, and routes each cell (XY or north-last adaptive) through a
speedup-3 crossbar into a banked output queue that sends one cell a cycle.
The four links carry 1.024 Tb/s at 1.0 GHz. It is built on ASAP7 for the
long-life grade, in two levels: the top `routing_unit` and the partition
`output_port`, which is placed four times.

![Top level routed (run T30): four partition copies in the quadrants, register files and input ports in the cross arms, M3 to M7 shown](runs/routing_unit.png)

The specification is [doc/spec.rst](doc/spec.rst), the pins and the cell
format are in [doc/interface.rst](doc/interface.rst), the register ring in
[doc/registers.rst](doc/registers.rst), the review of the plan in
[doc/design_review.rst](doc/design_review.rst), and the notes for the level
above in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The partition's last whole sign-off is that
of the first full pass (run P16). Its closure runs since then (P18 to P24)
changed the clock tree, the power grid, the credit capture and the routing
stages, and P24 was stopped in detailed routing
(runs/output_port_closure.rst). The top was routed again (run T30, against
P16's partition views, without its ECO round) and has had a whole `signoff
run` on that layout. It passes 23 checks, `equiv`, `rtl`, `clocks`, `ir`,
`drc`, `lvs`, `routing`, `gatesim`, `mutants` and the outline goals among
them. It fails `slack` (one class of setup paths), `electrical` (slew),
`levels` and `record`, and `crossings` on 48 scan pass-through inputs, which
now have a `[[crossing]]` entry. Every failing item stands in
[signoff/pending](signoff/pending) with its figure; run again with the
pending list and the entry (`--only`, build/signoff/t30b_pending),
`crossings`, `clocks` and `ir` pass and `slack`, `electrical`, `levels` and
`record` read OPEN, so every miss is listed.

| target | specification | measured | run |
|---|---|---|---|
| throughput | at least 1,024 Gb/s | 1,024 Gb/s | bench `workload`, whole sign-off T30 |
| latency, pin to pin | at most 12 cycles | 8 cycles | bench `latency`, whole sign-off T30 |
| bench runs | all pass | 16 of 16 at both levels on RTL, 24 of 24 on the top's final netlist (gatesim) | whole sign-off T30, CI |
| coverage (lines, branches) | 90% | 100% and 100% at both levels | whole sign-off T30, run M2 |
| mutants | 85% of 30 and 70% of 20 in control logic | partition 27 of 30 and 20 of 20, top 28 of 30 and 20 of 20 | run M2 (runs/mutants.rst) |
| setup at SS, partition | no negative slack | -3.2 ps, 1 of 5,895 endpoints | sign-off, P16 |
| hold at FF, partition | no negative slack | -15.1 ps, 1 endpoint | sign-off, P16 |
| data slew, partition | at most 100 ps | 1,309 pins over at SS (worst 242 ps), 20 at TT, 9 at FF | sign-off, P16 |
| clock slew at every tree pin, partition | at most 60 ps | 38 pins over, worst 149.8 ps at a bank branch buffer input | `make clock-slew-output_port`, P16 |
| static IR drop, partition | 0.5% (its share of 3%) | 0.66% | sign-off, P16 |
| DRC, LVS, routing, placement, grid, partition | clean | clean | sign-off, P16 |
| clock trunk layers, partition | trunks on M5/M6, leaves on M2 to M4 | 17 trunk nets with 213.5 um off, 9 leaf nets with 54.9 um off | `make clock-trunks-output_port`, P16 |
| setup at SS, top | no negative slack | -10.3 ps, 94 of 18,764 endpoints (`request` to `head_cell`); output ports pass | sign-off, T30 |
| hold at FF, top | no negative slack | met | sign-off, T30 |
| data slew, top | at most 100 ps | 481 pins over at SS (worst 169 ps at `east_out_cell[85]`), 312 at TT, 260 at FF | sign-off, T30 |
| clock slew at every tree pin, top | at most 60 ps | worst 43.6 ps (clk) and 42.4 ps (ring_clk) at SS | `make clock-slew-routing_unit`, T30 |
| port skew, top | within 50 ps of the mean | met | sign-off `clocks`, T30 |
| static IR drop, top | 2.5% (its share of 3%) | VDD 1.23%, VSS 1.36% at the 6 x 6 bump pads of each rail | sign-off `ir`, T30 |
| skew through the hierarchy | at most 100 ps | 56.3 ps at SS, 43.0 ps at FF | `make flat-timing`, T30 with P16 |
| insertion through the hierarchy | at most 595 ps | 396.5 ps at SS | `make flat-timing`, T30 with P16 |
| flat timing across both levels | no negative slack | setup -11.2 ps at SS (the top's class above), hold met | `make flat-timing`, T30 with P16 |
| clock trunk layers, top | trunks on M6/M7, leaves on M2 to M4 | 62 trunk nets with 739.7 um off, 74 leaf nets with 678.0 um off | `make clock-trunks-routing_unit`, T30 |
| equivalence and RTL, top | proved | pass, 6,572 of 6,572 macro inputs | sign-off, T30 |
| DRC, LVS, routing, top | clean | clean (DRC 0 beyond the stock block's classes, 1,928 s) | sign-off, T30 |
| SLVT share | at most 35% | partition 8.7%, top 5.3% | `make targets-LEVEL`, P16 and T11 |
| plain channels | at most 12 um | 9.96 to 10.03 um (edge channels; the 36.16 um arms hold register files) | `make targets-routing_unit`, T11 |
| partition start utilization | 46% | 46.3% (137.16 um square) | `make targets-output_port` |
| die | square, fixed at RTL freeze | 330.48 um, partition 137.16 um (goals in the locked limits) | floorplans |
| cells | about 98,000 | 78,438 at synthesis (SPEEDUP 3) | runs/cell_counts.rst |
| SRAMs | 32 | 32 (16 regfiles, 16 banks) | synthesis |

The figures come from the runs recorded in [runs/](runs/), on the commit that
adds this table. Timing through the SRAMs is an estimate, because the kit has
typical views only for them (10% derate), and the SRAMs have no layout in the
kit, so DRC and LVS see their abstracts only. Power and IR drop rest on the
same views and are estimates too.

`make signoff` from a clean checkout was not run to the end in this pass. T30
ran through `make views-routing_unit` on the committed flow of the day, but
its flow files moved while it ran (the top's placement and power scripts were
committed during its floorplan and placement stages), its ECO round was
stopped (below) and its final stage was run on the routed database by hand.
P24 ran the stage scripts by hand on a placement of its own. The runs and
their inputs are listed in runs/routing_unit_closure.rst and
runs/output_port_closure.rst.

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
there is rebuilt from the committed files. `design.json` and
`designs/output_port.json` are written by `designs/generate.py`.

## Open items

- Partition: the closure run P24 did not finish detailed routing in this
  pass (875 violations after pass 21 of 40, when it was stopped, against 3
  from pass 27 on in the rebuilt first pass), so the partition's figures are
  still P16's:
  setup -3.2 ps, hold -15.1 ps at FF, 1,309 slew misses at SS, IR 0.66%,
  clock slew at 38 tree pins, trunk wire off its layers. The fixes for the
  hold miss (credit capture beside its pin), the IR hot spot (bank grid
  halo), the clock slew of the bank and west branches and the ring gate, and
  the leaf re-stitch are in the flow and judged at the tree stage or global
  route only. The slew at `clk_south/A` (104 ps in P16) is not addressed.
- Packing the partition's link pins towards its outer corner was tried
  (P18, P22) and dropped: it pulled the read mux and link register into that
  corner, and the global route after repair detoured nets there (-564 ps).
- The global route after repair detours a few dozen nets by up to 300 um in
  the partition (92 in P24). The route stage routes them again on their own;
  the slack floor there is then judged on partly estimated parasitics, and
  detailed routing took far longer than before (P24).
- The ECO stage routes only the nets it changed, which worked on a copy of
  P16 (E2), but on the top's routed database the detailed router routed every
  net again (2,004,782 violations, with and without the incremental global
  route) and was stopped. The top's setup miss (-10.3 ps) and slew misses are
  what that round was to mend.
- Top setup at SS: 94 endpoints from `request` to `head_cell` miss by up to
  10.3 ps, and 481 pins are over 100 ps at SS, the worst on the east and west
  output ports (169 ps), driven from the port buffer at the die pin.
- Clock wire off the trunk and leaf layers at the top: 739.7 um on 62 trunk
  nets and 678.0 um on 74 leaf nets, mostly register-file clock nets on M6 and
  pin access.
- `crossings` at the top: the 48 scan pass-through inputs needed a
  `[[crossing]]` entry, added after T30's whole run; the check passes with it
  (`--only`, same layout).
- `levels` at the top fails while the partition has no passing whole run, and
  `record` at both levels while the figures still move.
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
