Routing unit: closure of the top's timing and clock
===================================================

These runs take the top's timing and clock classes of the first full pass (T11) in turn: the
output links, the arbitration loop and the credit path, the skew within the top and through
the hierarchy, and the clock slew at the tree pins. Every change was judged at global route.
Each run went through the floorplan, placement and tree stages (T24 and T25 from T23's
placement) and a copy of the route stage that stops after the global-route figures, in a
build folder of its own with 4 threads. No run was routed in detail, extracted or signed
off.

All runs read T11's synthesized netlist and the partition's P16 views, whose link pins are
still spread along the partition's south side. Apart from the top's floorplan, placement and
clock scripts and the Floorplan, Placement, Clock tree, Repair and Routing settings of
``flow/routing_unit/setup.tcl``, the flow was that of the first full pass; only T21 had the
tie cells of ``flow/place.tcl``. Without them the reset synchronizers' and register files'
tie nets break the slew limit at global route in T22 to T27, as they did in T11. Timing
through the register files rests on their typical-only views, so every timing figure below
is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold at FF (ps)
     - overflow
     - skew at SS (ps)
     - clock slew at SS (ps)
   * - T11
     - first full pass (global route against P15's views)
     - final, whole sign-off
     - -51.1
     - -280.7
     - +6.2
     - 1 (trunk)
     - 122.3
     - 241.0, 38 pins over (extracted)
   * - T21
     - T11's scripts from the floorplan, against P16's views
     - global route
     - -94.2
     - -536.9
     - +8.0
     - 0
     - 70.9
     - 147.5, 35 pins over
   * - T22
     - head stage drawn into the inner end of each arm, designed arms with the link
       registers two stages early
     - tree; stopped, placement overflowed
     - -170.9 (placement)
     - -24,904 (placement)
     - +8.0 (tree)
     - 22,186 (placement, 10 rounds)
     - 97.3 (tree)
     - 155.6, 19 pins over (tree)
   * - T23
     - head select drawn in and its buffer tree split, arms at equal depth with three
       levels, balance against the partition's latest registers
     - global route
     - +8.0
     - 0
     - +8.0
     - 0
     - 48.3
     - 76.7, 15 pins over
   * - T24
     - T23 with the tree builder on M2's resistance
     - global route
     - +8.3
     - 0
     - +4.0
     - 0
     - 59.7
     - 78.7, 14 pins over
   * - T25
     - T23 with a copy of each clock gate for every 30 um of its registers
     - global route
     - +5.8
     - 0
     - +3.6
     - 0
     - 67.2
     - 73.8, 89 pins over
   * - T26
     - T23 with the east and west output port buffers moved to the partition pins
     - global route
     - +9.8
     - 0
     - +6.3
     - 0
     - 50.9
     - 80.0, 19 pins over
   * - T27
     - T23 with a driver of its own at each east and west output link's partition pin
     - global route
     - +9.8
     - 0
     - +6.3
     - 0
     - 50.9
     - 80.0, 19 pins over

WNS, TNS, hold and skew are the route stage's figures (setup at SS, hold at FF, skew between
the top's registers). Clock slew is the worst pin of the whole clock network at SS on the
global-route parasitics, found by the same walk as ``make clock-slew-routing_unit``. T23 and
T27 are the decided runs; T22, T24, T25 and T26 were dropped.

Worst path of each class
------------------------

.. list-table::
   :header-rows: 1

   * - class
     - before
     - T27, global route
   * - output links
     - -56.1 ps, ``u_port_west/link_cell[152]`` to ``west_out_cell[152]`` (T11, sign-off);
       +15.9 ps, ``u_port_west/link_cell[13]`` to ``west_out_cell[13]`` (T21)
     - +32.9 ps, ``u_port_west/link_cell[38]`` to ``west_out_cell[38]``; +47.7 ps flat
   * - arbitration loop, grant to pop
     - -51.1 ps, 580 ps from ``u_port_north/src_west_grant`` to ``head_cell[470]`` (T11);
       -94.2 ps, 613 ps to ``head_cell[471]`` (T21)
     - +9.8 ps, 480 ps from ``u_port_south/src_north_grant`` to ``head_cell[693]``;
       +15.4 ps flat through the partition
   * - credit path
     - -33.1 ps, ``u_port_south/credit_level[1]`` to ``request[11]`` (T11, sign-off);
       +109.5 ps (T21)
     - +89.5 ps, ``u_port_south`` to ``request[3]``; +127.0 ps flat
   * - input links
     - -1.0 ps at ``u_input_north.link_cell`` (T11, sign-off); +10.1 ps (T21)
     - +71.6 ps
   * - port skew at SS
     - 51.6 ps, ``u_input_east.link_cell[10]`` (T11, sign-off); 27.5 ps (T21)
     - 23.2 ps, ``u_input_west.link_cell[86]`` (19.8 ps at FF)
   * - skew through the hierarchy at SS
     - 131.9 ps (T11, flat timing); 126.8 ps (T21)
     - 88.7 ps (53.3 ps at FF)

Port skew is taken as sign-off takes it, the link registers' latency midway between early
and late against the mean of all our registers. The flat figures come from
``scripts/flat_timing.tcl`` and ``report_checks`` in OpenSTA on the top's netlist and
global-route parasitics with the partition's P16 netlist and SPEF in all four places. Flat
setup at SS reads -3.2 ps in T27, on ``u_port_east/u_order_fifo.read_pointer_q[1]`` to
``second_select[3]``, the partition's own miss of P16. Flat hold at FF is +3.8 ps.

Clock tree
----------

T11's arms hung the clock gates and both levels on one branch net each. In the east and west
arms that net ran 140 um to the link gate at the mouth, and the outer level sat 116 um from
its branch:

.. code-block:: text

   clk: 7478 pins, 38 over 60 ps, worst ten (ps):
       241.0  clk_east_outer/A
       240.8  u_input_east.u_link_gate.u_icg/CLK
       211.2  clk_west_outer/A

The slow edges made the east and west gated registers about 60 ps later than the north and
south ones (mean 366 and 368 ps against 308 and 319 ps on T11's extracted layout), which
gave the port skew of 51.6 ps and most of the 120 ps between our own registers. The trunk
end also drove nine pins across the centre square at 57 to 63 ps.

Each arm now reaches its levels through trunk buffers at most 40 um apart
(``clock_spine_spacing``), and the levels nearer the centre get pad stages at their place,
so that every level input sits two stages below the branch. A middle level at 70 um keeps
each register file driver within about 30 um of a hang stage. The trunk end drives one
buffer for the partition side and one for the register side, each after its own pad stages.
In T23 and T27 no trunk buffer input is over 52 ps at global route, and the spread of our
registers fell from 70.9 ps (T21) to 48.3 and 50.9 ps.

T22 also clocked the link registers two stages early, to spare the input links their hold
cells (about 400 ps of them at SS in T21), but the spine stages are slower than pad stages,
so the link gates came out only 8 ps early. With the mouth levels at equal depth the input
links still carry hold cells (264 ps at SS on ``south_in_cell[79]`` in T27) and keep
+71.6 ps, so nothing is clocked early on purpose and sign-off needs no timing offset.

Partition balance
-----------------

``clock.tcl`` balanced our mean register against the midpoint of the view's shortest and
longest tree paths, with a depth measured on T10. P16's views give 116.7 and 198.0 ps,
nominal, where P15's gave a midpoint of 102.1 ps. The registers that meet our output ports
are the partition's latest, the link registers at its outer corner (215 to 220 ps late
inside the partition in flat timing of T11), so the balance now takes the view's longest
tree path with our late derate (198.0 ps x 1.11 = 219.8 ps). The depth is measured late at
SS on T23's global route:

.. code-block:: text

   clock: clk partition insertion 219.8 ps late, 3 pad stages on the register side
   top clk registers 6143: min 368.8 mean 392.4 max 422.7 (late, worst corner)
   partition pin u_port_east/clk clk 164.3

With three pads of 47.4 ps that is a depth of 181.3 ps, and in T27 our mean register sits
about 12 ps after the partitions' link registers.

Head select
-----------

The placer spreads each input's head register over about 90 um of its arm with the prefetch
that feeds it, and synthesis buffers the head select ten loads a buffer. In T21 that tree
was strung along the arm:

.. code-block:: text

   809.1 v u_port_north/src_west_grant (output_port)
  1242.5 ^ load_slew52530/Y (BUFx2_ASAP7_75t_L)     slew 118.2
  1345.5 ^ wire52529/Y (BUFx6f_ASAP7_75t_R)
  1422.5 ^ head_cell[471]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)

T22 drew everything that the grants reach into a box at the inner end of the arm, head
register included. That put the 768 prefetch bits and the 256 bits of read data of each input
on nets along the arm, over the register files, and placement overflowed by 22,186 with
844,252 um of wire (T21: none and 626,268 um). ``flow/routing_unit/place.tcl`` now leaves the
head register where it is placed, draws only the select logic (5 to 11 cells an input) to the
inner end between the two partition corners, and replaces each select net's buffer tree with
one buffer for each run of at most 24 loads within 12 um along the arm:

.. code-block:: text

   place: head select east, 5 cells drawn in, select nets {buffers removed, groups, loads}:
          _14963_ {24 11 219} _15174_ {28 13 261} _15186_ {28 12 258}

The grant now reaches the head register 480 ps after the grant pin in T27, against 580 ps in
T11. That is still over the segment's 400 ps, but the loop closes as a whole, +9.8 ps through
the partition's views and +15.4 ps flat, and the route stage's slack floor is back at 50 ps.

Output links
------------

With P16's views and T21's balance the output links passed at global route (+15.9 ps), so
T11's -56.1 ps came mostly from the views its tree was balanced against. The east and west
links still run 50 to 70 um round the partition's outer corner, and repair put two small
repeaters on that run, 161 ps from the partition pin to the die pin in T23. T26 moved the port
buffer to the partition pin (BUFx6f): the run took 89 ps, but the die pin saw 170.7 ps of
slew. T27 leaves the port buffer at the die pin and puts a BUFx6f of its own 2 um outside the
partition pin, which gives 144 ps from the partition pin to the die pin on the worst link and
no port over the slew limit:

.. code-block:: text

   532.5 ^ u_port_west/link_cell[38] (output_port)
   563.0 ^ link_driver34728/Y (BUFx6f_ASAP7_75t_R)
   604.8 ^ wire51737/Y (BUFx3_ASAP7_75t_L)
   675.1 ^ output34181/Y (BUFx2_ASAP7_75t_L)
   676.7 ^ west_out_cell[38] (out)     slack +32.9

Clock slew in the gated trees
-----------------------------

The pins still over 60 ps are the tree builder's own, the inputs of the leaf buffers of the
widest gated trees in the west arm and three register clock pins of the east prefetch:

.. code-block:: text

   clk: 7566 pins, 19 over 60 ps, worst 80.0 clkbuf_leaf_11_u_input_west.u_prefetch.entries[0].entry_clk/A
        65.0  u_input_east.u_prefetch.entries[1].stored_cell[51]$_DFF_P_/CLK

In T23 the level above those leaves, ``clkbuf_1_1__f_...entries[0].entry_clk``, drives ten
leaf buffers over 32 x 22 um. The tree builder on M2's resistance (T24) built the same trees
and left 78.7 ps. A copy of each gate for every 30 um of its registers (T25) made the trees
below the copies shallower and weaker, which left 89 pins over 60 ps and the skew at 67.2 ps.
Both were dropped. Trimming the tree builder's clustering has not been tried.

Not run
-------

No run was routed in detail, extracted or signed off, so the port skew, flat skew and
clock slew above are global-route estimates. T11's extraction differed from its global route
by up to 40 ps on these paths. Hold was judged at FF only, the shift mode was not timed, and
the clock trunk layers were not checked. The runs did not take the present scan ports and
the tree-stage re-stitch of the scan chains, and the tree depth in ``setup.tcl`` must be
measured again on a run that does.

Routed run T30
--------------

T30 took the top through ``make views-routing_unit`` on the flow of the day: the new scan
ports with the leaf re-stitch, a tie cell a constant pin, T27's arm trunks, balance, head
select and link drivers, the bump-fed M8 and M9 mesh, and the two-stage route, against P16's
partition views. Some of the top's placement and power settings were committed while its
floorplan and placement stages ran, so T30 is not a clean rebuild of one commit. It repaired
to +9.9 ps and +8.2 ps at global route with no overflow, routed the one detoured net again,
and the detailed router ended clean::

    route: 1 detoured nets routed again, 1 left
    ... router_violations_first 0 router_violations 0

Its ECO round repaired 116 cells on 223 nets, but the detailed router then routed every net
again on top of the old wires (2,004,782 violations at the end of its first pass), with the
incremental global route and again without it (E3), and both were stopped. The final stage
and the views were then run on the routed database, and the whole sign-off ran on that.

.. list-table::
   :header-rows: 1

   * - figure
     - T11 (first full pass)
     - T30
   * - setup at SS, output ports
     - -56.1 ps, 512 endpoints
     - met
   * - setup at SS, inside
     - -33.1 ps, 35 endpoints
     - -10.3 ps, 94 endpoints (``request`` to ``head_cell``)
   * - hold at FF
     - -22.0 ps, 2 endpoints
     - met (+5.4 ps)
   * - port skew at SS
     - 51.6 ps
     - met
   * - clock slew at every tree pin (own check)
     - 38 pins over 60 ps, worst 241 ps
     - none over, worst 43.6 ps
   * - data slew at SS
     - 1,085 pins over (worst 17 ns on a tie net)
     - 481 pins over (worst 169 ps at ``east_out_cell[85]``)
   * - static IR drop, VDD and VSS
     - 9.9% and 8.0%
     - 1.23% and 1.36%
   * - flat timing with P16 (skew, insertion, setup, hold at SS)
     - 131.9 ps, 391 ps, -14.6 ps, -26.3 ps (FF)
     - 56.3 ps, 396.5 ps, -11.2 ps, met
   * - clock trunk layers (own check)
     - 72 trunk nets, 1,566.5 um off; 69 leaf nets, 618.9 um off
     - 62 trunk nets, 739.7 um off; 74 leaf nets, 678.0 um off
   * - equiv and rtl
     - fail at the 48 partition scan pins
     - pass

``crossings`` failed on the 48 scan pass-through inputs, which the SDC bounds by a maximum
delay only and which the search therefore takes as asynchronous. They now have a
``[[crossing]]`` entry of scheme static for functional mode, and ``crossings`` passes with it
on the same layout (``--only``, build/signoff/t30b_pending). The whole run gave 23 passes,
``drc`` among them (1,928 s)::

    SIGNOFF FAIL routing_unit (not signed off): 23 passed; failed: crossings, ir, slack, clocks;
    open: electrical, levels, record

``ir``, ``slack`` and ``clocks`` failed there only on pending rows of T11 under which nothing
fails any more; those rows are gone. The rerun of the failing checks with the present pending
list reads ``crossings``, ``clocks`` and ``ir`` PASS and ``slack``, ``electrical``, ``levels``
and ``record`` OPEN.
The scan shift simulation was not run on T30, because its chain file was written over by a
later tree stage before the simulation ran.

Run S2
------

S2 is the top of the release: ``make signoff THREADS=6`` in the clone where P28 had routed the
partition, once that clone held commit ``1678cf3``, whose stage inputs equal P28's (the stage
stamps matched from synthesis to the route stage, and no database came from outside the
flow). The
top read S2's partition views. Its figures by stage (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - hold
     - other
   * - global route, before repair
     - -21.6
     - -2,116.4
     - +0.7
     -
   * - global route, after repair
     - +11.2
     - 0
     - +8.1
     - 47,083 cells, utilization 78.4%, no overflow
   * - route stage (clock nets routed again; partial estimate)
     - +65.3
     - 0
     - -28.8
     - 3 detoured nets routed again, 1 left; detailed route clean after 7 passes
   * - routed, extracted (ECO stage's start)
     - -19.8
     - -773.6
     - +5.4
     - 113 setup and 25 slew misses
   * - after the ECO round
     - +9.8
     - 0
     - +6.8
     - 107 cells and 207 nets changed, every wire routed again, clean after 7 passes, 10
       slew misses

The ECO round is the first at the top to finish: with every wire routed again from its guides
(``eco_route_all``) the detailed router went 16,928, 4,649, 3,476, 340, 40, 6, 6 and 0
violations, where T30's round, which kept the unchanged wires, had broken them.

The whole sign-off of S2's top (``signoff run --record``, build/signoff/routing_unit_record)
passed 26 checks, ``drc`` among them (2,212 s)::

    SIGNOFF FAIL routing_unit (not signed off): 26 passed; failed: slack, record;
    open: electrical, levels

``slack`` and ``record`` failed only on rows of the pending list of the time, under which
nothing failed any more: setup met (+7.9 ps at SS, hold +6.8 ps at FF, TT and FF setup +103.7
and +151.6 ps), and the run wrote its figures to runs/signoff.csv. ``electrical`` is open on 10
pins over the slew limit at SS (worst 123.3 ps at ``wire46112/A``), ``levels`` on the
partition, which has no passing run. Port skew was 22.5 ps at SS against 50, the static drop
1.22% (VDD) and 1.16% (VSS), the whole-unit power 311.9 mW at TT on the workload, an
estimate. ``make signoff``'s own run of the top gave the same verdict. Own checks on S2:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - clock slew at every tree pin
     - worst 52.7 ps (clk) and 44.1 ps (ring_clk) at SS, none over 60 ps
   * - flat timing, both levels
     - setup -21.9 ps at SS (TNS -162.1 ps), the partition's own two endpoints in each copy;
       hold met; skew 76.9 ps, insertion 396.0 ps at SS
   * - clock trunk layers
     - 72 trunk nets with 857.9 um off M6/M7, 65 leaf nets with 577.6 um off M2 to M4
   * - scan shift
     - 64 of 64 chains, 1,085 shift cycles
   * - four-state reset check
     - 9 of 9 control outputs known after reset

The release run of the top (``signoff run --release``, with the pending list and the record of
S2) read::

    SIGNOFF FAIL routing_unit (not signed off): 28 passed; failed: electrical, levels

``slack`` and ``record`` passed there (17 of 17 figures within 2% of runs/signoff.csv).

Run S4
------

S4's top came from the same ``make signoff`` as its partition (output_port_closure.rst, Run
S4's partition) and read that partition's views. Its figures by stage (setup at SS, hold at
FF, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - hold
     - other
   * - global route, before repair
     - -16.6
     - -2,053.1
     - -17.5
     -
   * - global route, after repair
     - +11.8
     - 0
     - +7.9
     - 47,125 cells, utilization 78.4%, no overflow
   * - routed, extracted (ECO stage's start)
     - -24.7
     - -899.0
     - +1.9
     - 76 setup and 27 slew misses, 2 detoured nets routed again, clean after 8 passes
   * - after the ECO round
     - -9.3
     - -185.7
     - -5.5
     - 120 cells and 242 nets changed, 40,546 signal nets routed globally again (4
       detoured), clean after 10 passes, 13 slew misses

The round is the one that S2's top ran, except that every signal net is now routed globally
again, which is what mended the partition's staircase guides (P30 to P32). At the top it did
not help: S2's round went from -19.8 ps to +9.8 ps, S4's from -24.7 ps to -9.3 ps, with one
hold miss of -5.5 ps that the routed database did not have (+1.9 ps). Routing every wire
again moves a path by up to about 20 ps at either level, and with one round the stage keeps
what the last route gives.

The whole sign-off inside ``make signoff``::

    SIGNOFF FAIL routing_unit (not signed off): 26 passed; failed: routing, slack;
    open: electrical, levels

``slack``: setup -9.3 ps on 39 of 18,764 endpoints (``request[8]`` to ``head_cell[484]``, an
input port's head select) and hold -5.5 ps at FF on one (``u_input_north.link_cell[225]`` to
the register file's ``wdata_in[33]``), in both modes. ``routing``: one spot on M4 where
sign-off's check of the final layout sees corner, end-of-line and metal spacing between VDD
and ``u_input_east.u_fifo.u_regfile_1.read_data[47]`` at (232.034, 155.805) um::

    violation type: Metal Spacing
        srcs: net:u_input_east.u_fifo.u_regfile_1.read_data\[47\] net:VDD
        bbox = (232.0240, 155.8020) - (232.0450, 155.8080) on Layer M4

The ECO round's detailed router had ended with none, and S2's top had none. Why the two
checks differ here was not found. ``electrical`` is open on 13 pins over 100 ps at SS
(worst 140.2 ps at ``load_slew40895/A``), 2 at TT and 1 at FF. ``drc`` passed (0 beyond the
stock block's classes, 1,701 s), and so did ``lvs``, ``equiv``, ``rtl``, ``gatesim`` (24 of
24), ``bench`` (16 of 16) and ``mutants`` (28 of 30 and 20 of 20). Port skew was 20.7 ps, the
static drop 1.22% (VDD) and 1.16% (VSS), the power 312.0 mW at TT on the workload.

Own checks: scan shift 64 of 64 chains, four-state check 9 of 9 outputs, chain check and
targets pass (SLVT 6.3%), clock slew passes (worst 54.6 ps). Flat timing: setup -15.2 ps at
SS (TNS -499.4 ps) on the top's own head-select paths, hold -5.5 ps at FF on the same
endpoint as above, skew 79.6 ps and insertion 393.5 ps at SS, 49.5 ps and 261.6 ps at FF.
Trunk layers: 72 trunk nets with 722.8 um off M6/M7 and 65 leaf nets with 548.1 um off M2 to
M4 (S2: 857.9 um and 577.6 um). Excerpts are in ``s4/``.

ECO margins after S4 (T31)
--------------------------

T31 ran the top's round on a copy of S4's routed top, with S4's partition views, and the
repair aimed 25 ps over for setup and 15 ps for hold instead of 10 and 8 (output_port_closure.rst,
ECO margins after S4). Repair changed 410 cells and 803 nets (72 buffers for slew, 303 hold
buffers), 5 nets were detoured in the global route, and the detailed router went 16,947,
4,104, 3,078, 184, 28, 22, 22 and 0 violations.

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - slew misses
   * - S4, margins 10 and 8
     - -9.3 (40 endpoints)
     - -185.7
     - -5.5
     - 13
   * - T31, margins 25 and 15
     - -7.5 (15 endpoints)
     - -44.0
     - +11.0
     - 12

Hold is met with room, and setup misses on fewer endpoints but not by less. These are the ECO
stage's own figures; T31 did not go through sign-off.

The M4 spot in S4's top (T32)
-----------------------------

T32 read S4's ECO database of the top in a session of its own and ran the router's own check
(``drt::check_drc``) over the whole level. The ECO round's detailed router had ended that
database with 0 violations, and the route stage's database shows none at the spot either. The
check found 191 markers on the ECO database, 3 of them the spot that sign-off reports:

.. list-table::
   :header-rows: 1

   * - marker type
     - count
   * - end-of-line keep-out (LEF58)
     - 126
   * - corner spacing
     - 26
   * - metal spacing
     - 23
   * - end-of-line spacing (LEF58)
     - 13
   * - minimum width
     - 3

By layer: 10 on M2, 112 on M3, 37 on M4, 27 on M5, 5 on M6. At the spot, the read-data wire
runs on M4 at y = 155.820 um from its via at x = 232.101 um to the register file's pin, and a
VDD via stack from the M1 rail to the straps stands at x = 231.912 to 232.032 um, just
left of that via. T32 then routed again the 95 nets that the markers name, as the route stage does with
its last markers: the detailed router ended at 0 violations in 9 minutes, the spot was gone,
and a second check in the same session found 80 markers elsewhere. So the router's account
of its own result and its check of the same wires disagree by tens to hundreds of markers,
of which sign-off's check of the final layout found one spot in S4's top and none in S2's
top or in either partition. The flow keeps the router's account as its gate; the cause of
the disagreement was not found. The probe script is not part of the flow.

Run S5
------

S5's top came from the same ``make signoff`` as its partition (output_port_closure.rst, Run
S5's partition), with the ECO round's repair aimed 25 ps over for setup and 15 ps for hold.
Figures by stage (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - hold
     - other
   * - global route, before repair
     - -14.9
     - -772.1
     - -13.9
     -
   * - global route, after repair
     - +10.6
     - 0
     - +7.6
     - 47,216 cells, utilization 78.4%, no overflow
   * - routed, extracted (ECO stage's start)
     - -10.4
     - -288.0
     - +3.0
     - 68 setup and 8 slew misses, detailed route clean after 9 passes
   * - after the ECO round
     - +15.2
     - 0
     - +10.6
     - 651 cells and 1,372 nets changed, 40,936 signal nets routed globally again (2
       detoured), clean after 9 passes, 31 slew misses

The whole sign-off inside ``make signoff``::

    SIGNOFF FAIL routing_unit (not signed off): 26 passed; failed: routing, slack;
    open: electrical, levels

``routing`` and ``slack`` failed only on S4's pending rows (the M4 spot, setup, hold), under
which nothing failed any more: setup +25.4 ps (``request[13]`` to ``head_cell[240]``), the
link outputs +9.2 ps (``u_port_west/link_cell[161]`` to ``west_out_cell[161]``), hold +10.6 ps
at FF, routing clean. ``electrical`` is open on 31 pins over 100 ps at SS (worst 193.2 ps at
``wire49129/A``), 3 at TT and 3 at FF; ``levels`` waits for the partition. ``drc`` passed (0
beyond the stock block's classes, 1,687 s), and so did ``lvs``, ``equiv``, ``rtl``,
``gatesim`` (24 of 24), ``bench`` (16 of 16) and ``mutants`` (28 of 30 and 20 of 20). Port
skew 20.2 ps, static drop 1.22% (VDD) and 1.16% (VSS), power 312.1 mW at TT on the workload.

Own checks: scan shift 64 of 64 chains, four-state check 9 of 9 outputs, chain check and
targets pass (SLVT 6.0%), clock slew passes (worst 55.1 ps). Flat timing passes: setup
+18.0 ps at SS and hold +10.6 ps at FF (S4: -15.2 and -5.5 ps), skew 77.0 ps and insertion
394.8 ps at SS, 47.7 ps and 262.3 ps at FF. Trunk layers: 72 trunk nets with 905.2 um off
M6/M7 and 63 leaf nets with 545.1 um off M2 to M4 (S4: 722.8 um and 548.1 um). Excerpts are
in ``s5/``.

Run S6
------

S6's top came from the same ``make signoff`` as its partition (output_port_closure.rst, Run
S6's partition), read through views of a partition whose clock tree and ECO budgets had
changed after S5. Figures by stage (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - hold
     - other
   * - global route, before repair
     - -27.0
     - -1,646.4
     - -2.0
     -
   * - routed, extracted (ECO stage's start)
     - -16.7
     - -1,353.6
     - +4.1
     - 147 setup and 21 slew misses
   * - after the ECO round
     - -12.8
     - -275.9
     - +11.6
     - 441 cells and 852 nets changed, 40,867 signal nets routed globally again (8
       detoured), clean, 53 setup and 35 slew misses

The whole sign-off inside ``make signoff``::

    SIGNOFF FAIL routing_unit (not signed off): 26 passed; failed: slack, record;
    open: electrical, levels

Setup misses by 12.8 ps on 51 of 18,764 endpoints (TNS -275.9 ps): the arbitration loop from
``request[8]`` through the east partition's ``src_west_grant`` arc (252.9 ps in S6's view) and
the head select to ``head_cell[489]``. The link outputs meet setup (+19.7 ps), hold is met
(+11.6 ps at FF). ``record`` fails because that setup figure lies more than 20 ps from the
recorded S5 figure (+9.2 ps). ``electrical`` is open on 35 pins over 100 ps at SS (worst
132.4 ps at ``wire44855/A``), 3 at TT and 3 at FF (``u_port_east/src_west_cell[166]``);
``levels`` waits for the partition. ``drc`` (1,720 s), ``lvs``, ``equiv``, ``rtl``,
``gatesim`` (24 of 24), ``bench`` (16 of 16), ``mutants``, ``clocks`` (port skew 22.3 ps) and
``ir`` (1.23% VDD, 1.16% VSS) pass; power 312.4 mW at TT on the workload.

Own checks: scan shift 64 of 64 chains, four-state check 9 of 9 outputs, chain check and
targets pass (SLVT 5.5%), clock slew passes (worst 49.3 ps). Flat timing fails on the same
setup paths (-12.7 ps at SS, TNS -269.8 ps); hold passes at every corner, skew 92.8 ps and
insertion 405.0 ps at SS. Trunk layers: 67 trunk nets with 894.8 um off M6/M7 and 71 leaf
nets with 620.6 um off M2 to M4. Excerpts are in ``s6/``.

The ECO round's own global route at the top (T33, T34, T35)
-----------------------------------------------------------

The partition's change of the ECO round (output_port_closure.rst, The round's own global
route) was tried on copies of S5's routed top, read with S5's partition views, so that the
figures compare with S5's round (+15.2 ps, hold +10.6 ps, 31 slew misses):

* T33 (15% under the limit) stopped at the end of the incremental route, where the global
  router, finding overflow, wrote its congestion markers to a file name given by a string
  already freed (``ODB-0269 Unable to open ^Total\s+\d+... to write markers``: the text was the
  pattern that the stage had compiled since). The stage now keeps every report name it gives
  the router in a variable for the session, and the end of the incremental route may leave
  overflow, which the detailed router then meets (figures: overflow).
* T34 (20%, with hold repair after slew repair): repair found 40 slew misses on the round's
  guides (19 over the limit itself), changed 251 cells, and the incremental route ended with
  no overflow. After the detailed route (clean) and extraction: 7 slew misses, hold +12.8 ps,
  but setup -7.6 ps on 3 endpoints. The worst was the link output ``u_port_west/link_cell[169]``
  to ``west_out_cell[169]``, on which slew repair had put two more BUFx3 repeaters
  (``wire50079``, ``wire50080``). The swaps then took 30 drivers to SLVT (hold +10.6 ps) and
  left 6 misses; on the final database 4 input pins stayed over 100 ps: two partition pins
  ``u_port_south/ring_in_data[3]`` and ``[5]`` (107.4 and 115.9 ps) and two output buffer
  inputs driven by a BUFx2 in SLVT over 66 um of M2 and M3.
* T35 is T34 with setup repair after slew repair (the order of the route stage), the form in
  commit ``2be189d``. Repair on the round's guides changed 596 cells. After the round: setup
  +31.9 ps (S5's round: +15.2 ps), hold +13.8 ps, 7 slew misses, no router violation; the
  swaps took 35 drivers to SLVT (hold +10.3 ps) and left 4 misses. On the final database 2
  pins stay over 100 ps at SS: ``u_port_south/ring_in_data[5]`` and ``[3]`` (116.0 and 107.4
  ps). Each is a ring net from the west partition's ``ring_out_data`` output straight down the
  west channel to the south partition, with no buffer on it (the output pin itself reads 112.9
  ps), and no cell of the top drives it, so no swap reaches it. Why repair leaves these nets
  unbuffered was not read further.

Run S7
------

S7's top came from the same ``make signoff`` as its partition (output_port_closure.rst, Run
S7's partition), read through that partition's views. Figures by stage (setup at SS, hold at
FF, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - hold
     - other
   * - global route, before repair
     - -19.0
     - -1,091.7
     - -16.0
     -
   * - global route, after repair
     - +10.9
     - 0
     - +6.9
     - 47,211 cells, utilization 78.4%, one overflow in the trunk pass
   * - routed, extracted (ECO stage's start)
     - -11.0
     - -340.6
     - +5.2
     - 79 setup and 18 slew misses
   * - the round's global route, repaired
     -
     -
     -
     - 12 slew misses on its guides before repair, 1 after; 745 cells new or resized
   * - after the ECO round
     - -26.1
     - -49.2
     - +12.0
     - 1,191 cells and 860 nets changed, 40,942 signal nets routed globally again (4
       detoured), clean, 2 setup and 2 slew misses
   * - after the swaps
     - -26.1
     - -49.2
     - +12.0
     - 35 drivers to SLVT, none back for hold, 1 slew miss

The two setup misses are new, and the round made them: ``south_out_credit`` and
``north_out_credit`` run from their input ports through a delay cell (``hold50033`` and
``hold50030``, HB4xp67, 109.6 ps at SS) and an input buffer to the partitions' ``link_credit``
pins, -26.1 and -23.1 ps. The delay cells came from one of the round's two hold repairs
(on the extracted wires or on its own global route; which one was not traced), each of which
leaves setup at or above zero on the parasitics it reads, and the paths lost that room after
the detailed route. The arbitration loop, S6's miss, met setup.

The whole sign-off inside ``make signoff``::

    SIGNOFF FAIL routing_unit (not signed off): 26 passed; failed: slack, record;
    open: electrical, levels

``slack`` fails on those two inputs (-26.0 ps, 2 of 18,764 endpoints, -49.1 ps in all); the
link outputs meet setup by +48.8 ps and hold is met (+12.5 ps at FF). ``record`` fails on the
setup figure, more than 20 ps from the recorded S5 one. ``electrical`` is open on 1 pin over
100 ps at SS, ``wire38911/A`` at 109.7 ps, and none at TT or FF (S6: 35, 3 and 3); ``levels``
waits for the partition. ``drc`` (1,792 s), ``lvs``, ``equiv``, ``rtl``, ``gatesim`` (24 of
24), ``bench`` (16 of 16), ``mutants`` (28 of 30 and 20 of 20), ``clocks`` (port skew 19.6
ps) and ``ir`` (1.23% VDD, 1.16% VSS) pass; power 312.7 mW at TT on the workload. The record
run on the same build read SIGNOFF FAIL, 26 passed, failed: slack, open: electrical and
levels, and wrote the top's rows of runs/signoff.csv.

Own checks: scan shift 64 of 64 chains, four-state check 9 of 9 outputs, chain check and
targets pass (SLVT 6.2%), clock slew passes (worst 45.2 ps). Flat timing fails on the same two
inputs (-26.3 ps at SS, TNS -52.4 ps); hold passes at every corner, skew 93.5 ps and
insertion 407.9 ps at SS. Trunk layers: 66 trunk nets with 961.7 um off M6/M7 and 65 leaf
nets with 560.8 um off M2 to M4. Excerpts are in ``s7/``.

The next step for the two inputs is a setup margin in the round's hold repair, so that a
delay cell goes only where setup keeps room for the change that the detailed route brings (up
to about 25 ps here); it was not tried.

Clock wires in the ECO round's global route (T36 to T38)
-------------------------------------------------------

T36 ran the ECO stage on a copy of S7's routed top with the partition views of S7, the round's
hold repairs given the round's setup margin (``-setup_margin 25``), and the credit paths
reported before and after each repair. ``south_out_credit`` to ``u_port_south/link_credit``,
ps:

.. list-table::
   :header-rows: 1

   * - read at
     - setup (SS)
     - hold (FF)
     - clock arrivals at SS: launch reference register, partition clock pin
   * - routed database, extracted
     - +83.4
     - +26.2
     - 393.3, 143.5
   * - the round's global route, before its hold repair
     - +133.2
     - +8.6
     - 280.9, 84.3
   * - the same, after its hold repair
     - +23.4
     - +52.1
     - one HB4xp67 delay cell on the path

The round's global route read every clock arrival 30 to 40% early: the clock nets kept the
route stage's guides, but the session's global router held no route for them, and a net
without one gets no wire parasitics (the partition's record, Clock wires in the round's
global route). The launch reference register of the input budget sits deep in a gated tree,
the partition's clock pin near the root, so the input paths read 53 ps more setup and less
hold than extracted: hold repair put a delay cell on the path, within its setup margin on
paper, and S7 missed setup by 26 ps there once routed. The setup margin of the hold repair
alone does not mend this, and T36 was stopped in its detailed route.

T37: T36 with the clock nets routed in the round's global route and given back the route
stage's guides before the detailed route (commit ``76dfcd4``), margins as in S7 (setup 25 ps,
slew 20%). On the round's global route setup read +4.2 ps before repair (S7: -51.3 ps on
``west_out_cell``) and +25.7 ps after 38 cells resized (S7: 931 resized and 17 buffers, -8.8
ps left), hold repair 111 buffers on 107 endpoints (S7: 31 on 30), and no delay cell on the
credit inputs. After the round: setup +0.7 ps on the arbitration loop (``request[8]`` through
``u_port_east/src_west_grant`` to ``head_cell[449]``), hold +12.1 ps, 1 slew miss, 30 SLVT
swaps. Sign-off's ``slack`` passed (42 of 42 items, setup +0.677 ps, hold +12.1 ps at FF),
``clocks`` passed, and ``electrical`` kept 1 pin over 100 ps at SS: ``wire38911/A`` at 104.6
ps, the input of a BUFx6f driven by a BUFx2 repeater in SLVT across 47.4 um between pins,
routed 66.7 um (S7: the same pin at 109.7 ps).

The loop lost 25 ps from the round's global route to its detailed route, so the top's round
now aims setup 40 ps over, and its slew repair 30% under the limit, as the partition's (P43).

T38: T37 with those margins (commit ``76dfcd4``). The round's first repair changed 614 cells
(T37: 446); on its global route slew repair found 791 pins over 70 ps and put 895 buffers on
589 nets (16 misses on its guides to 2), and setup repair came to +26.9 ps against the 40 ps
aim (``u_port_east/link_credit``), hold repair 152 buffers. After the round: setup +19.9 ps,
hold +7.1 ps, 2 slew misses, 1 SLVT swap. Sign-off's ``slack`` passed (setup +19.9 ps on the
arbitration loop, ``request[11]`` to ``head_cell[32]``; hold +7.4 ps at FF, ``scan_in_top[5]``
to ``u_ring_node.u_snapshot.snapshot[23]/SI``), and ``electrical`` kept 2 pins over 100 ps at
SS, both on one ring hop between partitions: ``u_port_west/ring_out_data[3]`` (101.4 ps) to
``u_port_south/ring_in_data[3]`` (103.9 ps), 51.3 um on M7 with no top cell on it, 15.4 fF
against the 10 fF of the partition's SDC (T35 missed on the same hop). Such a net gets a
repeater at its middle in the top's placement stage since T39.

Ring hops between partitions (T39)
----------------------------------

Three ring hops run from one partition's ring outputs straight to the next one's ring inputs
(17 nets each), with no top cell on them; the fourth leaves and enters through the top's ring
ports and their bend buffers. Repair left these nets as they were, and the partition's output
drivers are sized for the 10 fF of the partition's SDC: the west-to-south hop is 51.3 um of
M7 and loads 15.4 fF, and in T38 its bit 3 read 101.4 ps at the driving pin and 103.9 ps at
the far one (T35 missed on bits 3 and 5 of the same hop). The top's placement stage now puts
a BUFx4f repeater at the middle of every net that runs from a partition's ring output to
another partition's ring input (51 nets), so that each run is about half as long; the stage
stops if it finds none.

T39 ran the top from its floorplan to the final stage with the stage scripts of commit
``ccb5b22`` and the repeaters, on P43's partition views (the views of the partition that run
S8 rebuilt bit for bit, see below), each stage by the same command as ``make``. Figures at SS
and FF, ps:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
     - notes
   * - routed database before the round
     - -18.3
     - 0.0
     - 100 setup and 8 slew misses
   * - the round's global route, repaired
     - +40.2
     -
     - 768 pins over 70 ps on its guides: 866 buffers on 567 nets and 235 cells resized,
       then 8 slew misses to 1; setup repair 557 cells, hold repair 130 buffers
   * - after the ECO round
     - +8.3
     - +9.6
     - 2,180 cells and 1,509 nets changed, 1 net detoured, clean, no slew miss
   * - after the swaps
     - +8.3
     - +9.6
     - 1 driver to SLVT

Sign-off's ``slack``, ``electrical`` and ``clocks`` on T39's final database passed: setup
+8.3 ps, hold +10.1 ps at FF, no slew pin over 100 ps at any corner. The arbitration loop lost
32 ps from the round's global route to its detailed route here (25 ps in T37).

A whole sign-off run with ``--record`` on T39's build (``signoff run
signoff/routing_unit.toml --record -j 6``), with the build's ``signoff/output_port`` folder
linked to P43's record run so that ``levels`` read the partition's verdict on the same GDS
and RTL, read SIGNOFF PASS, 29 passed (``record`` is not judged in a record run): ``drc``
(1,797 s), ``lvs``, ``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``bench`` (16 of 16),
``mutants`` (28 of 30 and 20 of 20), ``clocks`` (port skew 15.4 ps), ``ir`` (1.23%, 8.61 mV)
and ``levels`` among them; power 313.2 mW at TT on the workload. Its figures are the top's
rows of runs/signoff.csv, since they are the figures that a whole run of the stage scripts
with the repeaters gives if it repeats T39, as S8 repeated P43 (below). The lines are in
``t39/``. T39 is a probe on copies, not a clean run: the own checks did not run on it.

Run S8
------

S8 is one ``make signoff THREADS=6`` in a fresh clone of commit ``ccb5b22`` with an empty build
folder, in 3 hours 37 minutes (slower than S7, since probe T39 and other runs shared the machine). Its partition repeated P43 bit for bit (the partition's
record, Run S8's partition); its top has no ring-hop repeaters, which came after it. Figures
at SS and FF, ps:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
     - notes
   * - global route, before repair
     - -9.1
     - -5.1
     -
   * - routed database before the round
     - -35.2
     - -0.1
     - 188 setup, 1 hold and 28 slew misses
   * - after the ECO round
     - +18.3
     - +6.4
     - 2,073 cells and 1,264 nets changed, clean, no slew miss
   * - after the swaps
     - +18.3
     - +6.4
     - 6 drivers to SLVT

The whole sign-off inside ``make signoff``::

    SIGNOFF FAIL routing_unit (not signed off): 29 passed; failed: record; not applicable:
    frozen, antenna, rebuilt, faults

``record`` fails on setup alone: +18.2 ps, against the -26.0 ps of S7 that commit ``ccb5b22``
held as the record; the other 16 figures lie within 2%. Every other check passes: ``slack``
(setup +18.2 ps on the east link outputs, hold +6.5 ps at FF, ``scan_in_top[5]`` to
``u_ring_node.u_snapshot.snapshot[31]/SI``), ``electrical`` (no slew pin over 100 ps at any
corner; the west-to-south ring hop stayed under the limit here), ``clocks`` (port skew 14.2
ps), ``ir`` (1.23% VDD, 1.16% VSS), ``drc`` (1,877 s), ``lvs``, ``equiv``, ``rtl``,
``gatesim`` (24 of 24), ``bench`` (16 of 16), ``mutants`` (28 of 30 and 20 of 20) and
``levels`` (the partition's PASS in the same run); power 313.2 mW at TT on the workload.

Own checks: scan shift 64 of 64 chains, four-state check 9 of 9 outputs, chain check and
targets pass (SLVT 6.0%), clock slew passes (worst 48.9 ps on ``clk``, 39.7 ps on
``ring_clk``). Flat timing across both levels passes at every corner and mode: setup and hold
met, skew 93.3 ps and insertion 418.5 ps at SS (65.0 and 285.3 ps at FF). Trunk layers fail:
77 trunk nets with 865.3 um off M6/M7 and 67 leaf nets with 591.5 um off M2 to M4.
Excerpts and pictures are in ``s8/``.

Run S9
------

S9 is ``make signoff THREADS=6`` in a fresh clone of commit ``ec3a1ef`` with an empty build
folder. The machine's session ended 1 hour 48 minutes in, during the top's detailed route;
the same command, given again in the same clone, took the finished stages as they were (a
stage is redone when the content of its inputs or its command changes), redid the route
stage from its start and ran on to the end in 2 hours 37 minutes. The top's databases up to
the repair stage and its figures after it equal T39's. Figures at SS and FF, ps:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
     - notes
   * - global route, before repair
     - -10.2
     - -3.1
     -
   * - routed database before the round
     - -18.3
     - 0.0
     - 100 setup and 8 slew misses
   * - after the ECO round
     - +8.3
     - +9.6
     - 2,180 cells and 1,509 nets changed, clean, no slew miss
   * - after the swaps
     - +8.3
     - +9.6
     - 1 driver to SLVT

The whole sign-off inside ``make signoff``::

    SIGNOFF PASS routing_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``slack`` (setup +8.3 ps from ``request[13]`` to ``head_cell[449]`` in an input port's head
stage, hold +10.1 ps at FF), ``electrical`` (no slew pin over 100 ps at any corner),
``clocks`` (port skew 10.7 ps), ``ir`` (1.23% VDD, 1.16% VSS), ``drc`` (1,891 s), ``lvs``,
``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``bench`` (16 of 16), ``mutants`` (28 of 30 and
20 of 20), ``levels`` (the partition's PASS in the same run) and ``record`` (17 of 17 within
the bounds of T39's figures) pass; power 313.2 mW at TT on the workload.

Own checks: scan shift 64 of 64 chains, four-state check 9 of 9 outputs, chain check and
targets pass (SLVT 6.5%), clock slew passes (worst 50.0 ps on ``clk``, 42.5 ps on
``ring_clk``). Flat timing across both levels passes at every corner and mode: setup and hold
met, skew 94.6 ps and insertion 416.6 ps at SS (64.9 and 282.1 ps at FF). Trunk layers fail:
79 trunk nets with 879.6 um off M6/M7 and 68 leaf nets with 588.6 um off M2 to M4. Excerpts
and pictures are in ``s9/``.

Clock trunk layers at the top (T40 to T45)
-------------------------------------------

In S9 the top's clock trunks have 879.6 um off M6 and M7 on 79 nets, and 68 leaf nets 588.6 um
off M2 to M4. Two causes show in the route stage's guides (S8's ``5_route.odb``): the clock
pass of the global router has one layer range for the nets that drive no register, and at
the top it reaches down to M5, the layer of the partitions' clock pins, so trunks get M5 runs
(``clk_trunk_112_net``: 55.9 um of M5 guide); and some register-file leaves get M6 runs
(17.1 um on one). The third is the detailed router's, as in the partition: ``clk_root_net``
has its run guided on M7 and routed on M5 (49.6 um). These trials ran on copies of S9's
repair database with patched stage scripts. Only T45's step, the guides moved to their
layers, went into the flow (``legalize_clock_guides`` in the route stage); no whole run has
made it yet.

A stage-script step moves every clock guide that runs along more than one gcell on a layer
outside its kind's range to the nearest layer of the range with the same direction (M5 to M7
and M4 to M6 for trunks, M6 to M4 and M5 to M3 for leaves), with via-stack guides where the
run meets the net's other guides and at its ends. On S9's route stage it moved 189 trunk
guides (759.8 um) and 124 leaf guides (819.1 um); run again on its own output it moved none.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - T40
     - guides moved; the clock nets routed in detail first, then the signal nets, one session
     - clock part clean; the signal part stayed at 63 markers over its last passes and grew to 23 GB,
       and the machine's memory ran out (process killed)
   * - T41
     - guides moved; the trunks in a session of their own behind blockages on M2 to M5
       outside windows of 0.6 um round the cells' and partitions' pins
     - 1 marker: the ``ring_clk`` port on M5 had no window; stage stopped
   * - T42, T43
     - windows round ports too; 0.35 um round cells' pins (and 0.6 um round ports and
       partition pins in T43)
     - 13 and 12 to 16 markers left, each an M5 via pad beside a cell's pin against the
       blockages; stopped
   * - T44
     - windows of 0.6 um round every pin
     - clean; 31 trunk nets with 46.5 um off M6/M7, most of them hops of 1.2 to 2.4 um on M2
       and M3 between clock cells side by side (the ``step``, ``hang`` and ``pad`` nets of the
       arms' delay chains), where both pins' windows meet
   * - T45
     - guides moved, the detailed route of all nets at once as in the flow
     - route stage clean (no marker, as S9's); clock wire off its layers after the route
       stage down from S9's 867.8 to 515.2 um on trunks (73 to 64 nets) and from 586.0 to
       402.0 um on leaves (65 to 47 nets); the rest is the detailed router's

The partition's trials (output_port_closure.rst, Clock trunk layers) showed that the
detailed route of the other nets routes the trunks' kept wires again, so T44's trunks were
not carried on through the rest of the top's route.
