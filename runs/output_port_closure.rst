Output port: closure runs
=========================

These runs start from the first full pass (P16) and take the partition's open classes in
turn. Each change was judged at the tree stage or at global route before detailed routing.
P18 went through ``make`` from the floorplan. P19 to P24 ran the stage scripts by hand in
build folders of their own, on P18's placement or on placements of their own where the
floorplan or the placement step changed. E1 and E2 tried the ECO's routing on a copy of
P16's routed database.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold (ps)
   * - P18
     - link pins packed at the outer corner, credit capture beside its pin, a tie cell a
       pin, clock trunks for slew, clock passes again after the incremental route
     - repair at global route, then a crash in ``GlobalRouter::findNets``
     -
     -
     -
   * - P19
     - link branch through three repeaters after the root
     - tree only
     - +9.2
     - 0
     - +7.7
   * - P20
     - P19 with one more buffer on the north, west and bank branches
     - global route after repair: in the repair session a crash as in P18; from the
       start in a second pass set, detoured nets
     - -190.4
     - -3,395.0
     - -0.5
   * - P22
     - link branch from the clk pin, leaf re-stitch of the chains
     - global route after repair (incremental), stopped by the slack floor
     - -564.4
     - -12,645.4
     - -17.6
   * - P23
     - P22 with the link pins spread as in P16 (b1); without the credit capture step and
       the tie cells as well (b2)
     - global route after repair, stopped by the slack floor
     - -117.3 (b2: -201.2)
     - -252.6 (b2: -201.2)
     - -17.7 (b2: -11.5)
   * - P24
     - P16's tree with the bank branch split by column, the west tap split and the ring
       copy gate on the ring tap; detoured nets routed again in the route stage
     - global route after repair: -522.1 ps; after the 92 detoured nets were routed
       again, the figures on the right
     - +61.4
     - 0
     - -16.2
   * - P25
     - P24's tree database routed again with a derate of 0.05 on M6 in the global route
     - global route after repair
     - -8.2
     - -16.2
     - -5.2
   * - P26
     - P24's tree database routed again with no derate on M6
     - global route after repair (stopped in detailed routing, since the clean-checkout
       run S1 repeated it to the figure)
     - +4.1
     - 0
     - +6.7
   * - P28
     - P26 with the strip 12 um wide in front of the western bank column's face kept at 45%
       placement density
     - routed, clean after 10 detailed passes (24 minutes on 6 threads); figures after repair
     - +8.4
     - 0
     - +8.7
   * - P27
     - P26 with derates of 0.45 on M2 and 0.35 on M3 as well
     - global route before repair, stopped
     - -231.3
     - -10,766.3
     - -120.5

Link pins and credit capture
----------------------------

The link pins were spread along the south side under the channel and the eastern column. In
the east and west copies the links run round the partition's outer corner to their own die
edge, so P18 packed the pins on every second M5 track over the last 25 um before that corner.
The read mux and the link register followed them into the corner. After repair the global
route detoured nets there and along the west side (P22: -564 ps, TNS -12,645 ps), against
-117 ps and -253 ps with the pins spread (P23). The pins stay spread, and the corner run is
left to the top's placement of its port buffers.

The incoming credit missed hold by 15.1 ps at FF in P16, on ``link_credit`` to
``u_arbiter.credit_q``, and repair gave up on it (``RSZ-0064``). The register sat with the
arbiter in the north strip, 130 um from its pin, so setup left no room for delay. The
partition's own placement step (``flow/output_port/place.tcl``) now puts the input buffer and
``credit_q`` beside the pin after global placement::

    place: input15827 {u_arbiter.credit_q$_SDFF_PN0_} beside link_credit at 110.46 0.1

Every constant pin also gets a tie cell of its own beside it (``flow/place.tcl``). In the
partition ``repair_tie_fanout`` put in 12 (``RSZ-0042``), where one cell had driven them all.

Clock tree and clock slew
-------------------------

P16's tree failed the clock slew limit of 60 ps at 38 pins (own check ``clock-slew``). The
worst were the bank buffers (149.8 ps at ``clk_bank_2/A``), on one net from ``clk_banks``
that ran 220 um as a star to four buffers. The banks now have one buffer a column, on the west
side of the column's two clock pins, at the same depth as before. The tree builder's first
net under the west tap carried 16 buffers over a 36 um band (88 ps); the tap is split into an
upper and a lower one. The ring copy gate, which the placer puts beside its registers 70 um
from the ring root (67.8 ps), hangs on the ring tap.

The link branch was the hardest part. With the link registers at the outer corner, 250 um of
wire from the clk pin, a single buffer 130 um from the link gate left them 100 ps after the
other registers (P18). Three repeaters after the root (P19) left 45 ps, which is close to the
50 ps that port registers may lie from the mean. One more buffer on the north and west
branches instead (P20) pushed the capture registers later, and the source inputs, whose
minimum input delay counts from the mean arrival, then needed hold delay in the crowded inner
corner. With the link pins spread again the link registers sit near the channel, as in P16,
and P24 keeps P16's branch to them.

The slew at ``clk_south/A``, 105 um of trunk from the root (104 ps in P16), is not changed in
P24, because each trunk added down the west side came with detours at global route.

Global route after repair
-------------------------

The route stage repaired at global route with an incremental route of the changed nets. That
route gives every clock net that legalization moved the signal range, which left 1,566 um of
the top's trunks off their layers in T11. A trunk and leaf pass run after it in the same
session stopped the router (P18)::

    4# grt::GlobalRouter::findNets(bool) in /usr/local/bin/openroad.bin
    5# grt::GlobalRouter::initFastRoute(int, int, bool) in /usr/local/bin/openroad.bin
    flow/lib/stage: line 28: 29732 Segmentation fault      "$@"

So did all three passes run again in that session without the incremental route (P20). The
stage is now two, each a session of its own (``flow/route.tcl``, ``ROUTE_STEP``): the repair
stage routes in three passes, repairs with the incremental route and writes
``5_1_repair.odb``, and the route stage routes the clock nets again and then in detail.

Separate trunk and leaf passes in the route stage failed as well: each pass of a session
routes every net of the passes before it again, so the second pass's layers won (trunk guides
on M2 and M3, then leaf guides on M5 and M6). One pass with the leaf layers as the signal range
and the trunk layers as the clock range keeps both apart, because the router takes the clock
range only for nets that drive no register::

    clock_trunk_M5_um 1112 clock_trunk_M6_um 911 ... clock_leaf_M2_um 3886 clock_leaf_M3_um 2335

The rest of each layer's guide length is the via stacks at the pins.

Every run from P20 on lost hundreds of picoseconds between the end of repair and the
figures after the incremental route, although repair itself ended with positive slack (P23:
+10.1 ps). A few nets of the arbitration loop and of the banks' write data came out of the
incremental route two to ten times longer than the box around their pins, for example the
source request after its input buffer in P22, from (1.2, 133.7) to loads at (13, 78), with
guides from x = 1.7 to 81.5 and y = 10.8 to 134. The crowded face of the western bank column
(capacity 6 to 20 tracks a gcell at x = 32 to 45 um, 1 to 2 over at the first pass) sits across
their way. Neither ``-critical_nets_percentage 10`` nor a smaller derate for the incremental
route changed a figure. The route stage now finds such nets (guides over twice the
half-perimeter and 40 um more) and routes them again on their own, where they take the direct
way, and the detailed router finds the room. P24 had 92 of them; afterwards none was left.

The slack floor is checked in the route stage on these guides. The setup figure there, +61.4
ps, is optimistic, since only the nets routed in that session have global-route parasitics.

P24's detailed route then went far slower than the first pass's (31 minutes to 3 markers in
the rebuilt P16). The violations after each pass, with the router's change of costs at pass
17, were::

    0 21743   4 3138   8 1950   12 825   16 566   17 3903   18 1563   19 1053   20 965   21 875

about 4.5 minutes a pass on 8 threads. The run was stopped after pass 21 at the end of the
session, so P24 has no routed figures, and the partition's signed-off figures remain
P16's. Most markers after pass 9 were shorts and end-of-line keep-out faults on M2 to M4
(1,760 in all, 731 of them keep-out). Whether the 92 nets routed again by the direct way are
what slows the router was not found out.

M6 across the bank column
-------------------------

The 92 nets that P24's incremental route sent round and the 66 that a full route of P24's
repaired database still sent round (a trial of its own) shared one shape: a repair buffer
just west of the western bank column (x = 42 to 43 um) and one in the channel just east of
it (x = 81 to 82 um), with guides down to the link strip at y = 9 um. They carry the eastern
column's write and read data, whose pins face the channel, from the logic west of the
columns. The banks end M2 and M4 over the column, so M6 is the only horizontal layer across
it, between the M6 supply straps. The signal pass's congestion report showed the western
face of the column with 1 to 6 tracks a gcell at the signal derate of 0.20::

    violation type: Horizontal congestion
        srcs: net:net18465 net:net18613
        comment: capacity:1 usage:2 overflow:1
        bbox = (45.0300, 90.0600) - (45.6000, 90.6300) on Layer -

A wire on M6 across the column needs no via between its ends, so M6 does not need the room
that the derate keeps for vias and pin access on the lower layers. With the derate on M6
alone lowered, from P24's tree database:

.. list-table::
   :header-rows: 1

   * - M6 derate
     - setup before repair (ps)
     - after repair (ps)
     - TNS after repair (ps)
     - hold after repair, FF (ps)
     - cells
     - global wire (um)
   * - 0.20 (P24)
     - -76.8
     - -522.1
     - -14,395.5
     - -16.2
     - 27,172
     - 372,371
   * - 0.05 (P25)
     - -46.0
     - -8.2
     - -16.2
     - -5.2
     - 26,857
     - 339,346
   * - 0 (P26)
     - -45.0
     - +4.1
     - 0
     - +6.7
     - 25,708
     - 334,149

The detailed router's markers after its first passes were mostly end-of-line keep-out and
shorts on M2 and spacing on M3 (pass 2: 2,142 M2 keep-out, 963 M3 spacing of 7,424). Moving
wire off the lowest layers with a derate of 0.45 on M2 and 0.35 on M3 as well (P27) crowded
the rest: setup before repair fell to -231.3 ps (TNS -10,766 ps) and hold at FF to -120.5 ps,
and the run was stopped there. The two lowest layers keep the common derate.

M6 now takes no derate in the partition (``route_layer_overrides``). No net was detoured after
repair, and P26's first detailed passes went 17,126, 7,488, 7,424 violations (P24: 21,743
after pass 0). The global router counts no other net's usage when it routes a list of nets
on their own (its congestion table then holds only those nets), which is why P24's 92 nets,
routed again so, took the direct way through the full gcells and slowed the detailed router.

Detailed route and ECO
----------------------

The rebuilt partition of the first full pass stayed at 3 violations from pass 27 to 43 (two
M3 spacing, one M2 short). The route stage now routes the nets that the last markers name
again on their own, with every other wire kept, at most twice.

The ECO stage had routed the whole block again, because the detailed router, given the old
wires of the unchanged nets and new guides for every net from the incremental route, routed
all of them again on top of the old wires (801,210 violations by 90% of the first pass in the
first trial; E1, with only the 1,877 changed nets unrouted, 613,870 by 30%). The router routes
every net that has guides. In E2, 40 nets lost their wires and were routed globally on their
own, and every other net lost its guides but kept its wire: the first pass took 3 minutes and
the fifth ended clean::

    [INFO DRT-0199]   Number of violations = 72.     (pass 0)
    [INFO DRT-0199]   Number of violations = 0.
    try: markers 0
    try: picked unrouted 0

The ECO stage now does the same with the nets that repair changed, two rounds at most.

Power grid
----------

P16's static drop at SS was 0.66% against the partition's 0.5% share (4.65 mV at 60.4,
111.5 um). It lay in one row only, the first above the western bank column (y = 111.51 um),
and nowhere else above 1.6 mV. The core straps stop at the bank grid's halo, here 2 um above
the column, and ended at 111.492 um, 0.02 um past that row's rail, too short for a via. The
rail was fed only from the straps beside the column, 40 um away. The bank grid's halo above
and below a bank is now half the placement halo, so the straps reach a rail further.

Clean-checkout run S1
---------------------

S1 is ``make signoff THREADS=8`` in a fresh clone of commit ``430c157`` with an empty build
folder. Up to the route stage's global routes it repeated P26 to the figure (25,708 cells,
+4.1 ps and +6.7 ps after repair, no detoured net, +57.3 ps and -27.4 ps on the route stage's
partial estimate). The detailed router's violations by pass were::

    0 17126   1 7488   2 7424   3 1868   4 1249   5 1053   6 836   7 794   8 695   9 623
    10 479   11 280   12 231   13 205   14 200   15 130   16 125   17 124   18 79   19 30
    20 21    21 14    23 13    27 9     32 4     35 3 ... 40 3

about 95 minutes on 8 threads, the last twenty passes on one worker. Three markers were left,
all in a pile of repair buffers and crossbar muxes just west of the western bank column, where
the M5 straps' supply vias stand (x = 34 to 41 um, y = 87 to 90 um)::

    violation type: Metal Spacing
        srcs: net:VSS net:net20849
        bbox = (34.7250, 89.6560) - (34.7400, 89.6570) on Layer M3
    violation type: Metal Spacing
        srcs: net:u_crossbar.write_data\[968\] net:VSS
        bbox = (40.1250, 88.5430) - (40.1400, 88.5440) on Layer M3
    violation type: Short
        srcs: net:_03356_ net:_03362_
        bbox = (39.3790, 87.5520) - (39.4430, 87.5700) on Layer M2

Routing the four named nets again, twice, left 5 and then 7 lines on the same three spots, and
the stage stopped on its gate. Two further trials on that database, routing again every signal
net on a cell within 2 um (579 nets) or 0.5 um (94 nets) of the markers with every other wire
kept, left 486 markers after 9 passes and 314 after 4, and were stopped: the nets routed again
get guides that count no other net, and the other nets cannot move.

S1 then went on from the route stage's database, as the stage had written it before
its gate, with ``make signoff -o route-output_port``, so the partition's route stage was not
remade. The database therefore holds the three markers. The ECO round on it
(``flow/eco.tcl``) first stopped in its global route of the 437 changed nets (``GRT-0116``, 90
gcells over), and with congestion allowed its detailed route broke the kept wires
(``checkConnectivity break`` on many unchanged nets) and crashed (exit 139), as at the top in
T30. On the extracted routed database the partition met setup (+2.7 ps at SS) and hold (+6.9
ps at FF) and missed the slew limit on 101 pins, so the partition now runs no ECO round.

The ECO stage of that time wrote its database after extraction, which drops the wires'
patches. S1's partition came to its whole sign-off (``--record``) with 23,862 router markers
(corner spacing on M2 to M6) and 10,485 DRC faults (8,752 of them V1 enclosure by M2), where
its detailed router had left three; ``ir`` (0.35%) and ``equiv`` passed. The ECO stage now
keeps the routed database when it runs no round and writes it before extracting when it
does. S1 was stopped in the top's ECO stage once S2 had a clean partition.

The face of the western column
------------------------------

S1's three markers lay where the repair buffers of the nets bound for the eastern column
(``wire17701`` to ``wire24047`` and more) and the crossbar's write-data muxes stood packed in
front of the western column, 3 to 11 um from its face. P28 keeps a strip 12 um wide in front
of that face at 45% placement density (``face_strip``, ``face_density``), as the channel
between the columns is kept at 35%, from the floorplan on. It was run with ``make
route-output_port THREADS=6`` on a clean clone of ``b1503c1`` with that change. Before repair
setup was -34.5 ps (TNS -83.5 ps) against S1's -45.0 ps (-497.5 ps); after repair +8.4 ps and
+8.7 ps at FF, with 25,623 cells. The detailed router's violations by pass were::

    0 15930   1 6182   2 5478   3 707   4 185   5 92   6 60   7 19   8 19   9 0

against 40 passes and three markers left in S1. The strip is in the flow from commit
``1678cf3``, and run S2 goes on from P28's route stage.

ECO round on S2's partition (P29)
---------------------------------

S2's partition, routed as P28 and run without an ECO round, missed setup by 21.9 ps on 2
endpoints and the slew limit on 61 pins (the ECO stage's count over SS and FF). P29 ran the
ECO stage once on a copy of that routed database with ``eco_rounds 1`` and ``eco_route_all
1``: repair on the extracted wires changed 250 cells and 450 nets, the changed nets were
routed globally on their own (3 gcells over), every wire was destroyed and the whole
partition routed again from its guides. The detailed router went::

    0 15806   1 5875   2 5330   3 877   4 239   5 59   6 42   7 15   8 14   10 1   12 0

in 18 minutes on 6 threads, and after extraction setup was +9.7 ps, hold +7.8 ps at FF, with
49 slew misses left. P29 is not in S2: the top of S2 was already built on the partition's
views without the round. The round is the next change to the partition's ECO settings.

Global route of the ECO round (P30 to P34)
------------------------------------------

P29's 49 slew misses after its round lay mostly on the nets of the round's new buffers: the
worst was 263.7 ps at ``wire24238/A``, on ``u_crossbar.write_data[499]`` from its AO221x2
driver, a run of 21 um between pins whose guides added up to 157 um, and the nets from those
buffers across the western bank column had 180 to 220 um of guide for 43 um between pins.
Their guides climbed in a staircase from M2 to M6 and back. P30 repeated the round's repair on
copies of S2's routed partition and stopped after the global route, to compare three ways of
routing the changed nets globally, by the nets over twice their pins' half-perimeter:

* the changed nets alone, as in P29: 19 of 450 detoured, 3 gcells over, 10,295 um routed;
* the router's incremental mode with the guides read back from the database: 33 detoured,
  30 over. It had the other nets' routes (338,248 um in its report) but no usage from them;
* every signal net named, with their guides cleared: the same 450 nets routed (10,291 um).
  The global router passes over a net that still has a wire. That the other nets' wires,
  read as obstacles, also made the staircases is the likely reading; it was not checked
  further.

With every signal net's wire destroyed first, the router routed all 25,419 signal nets:
usage 25.96% (the route stage's 26.02%), no gcell over and no net detoured. The ECO stage now
does this whenever a round routes the whole level again (``flow/eco.tcl``, commit
``e078320``); the clock nets keep the route stage's guides.

P32 is that round on a copy of S2's routed partition. The detailed router went::

    0 15532   1 5887   2 5266   3 754   4 217   5 163   6 61   7 52   8 46   9 44   10 7
    11 2   12 2   13 0

and after extraction setup was -0.6 ps on 1 endpoint, hold +7.0 ps at FF, and 54 pins were
over the slew limit, the worst 141.5 ps at ``wire19560/A`` (P29: 263.7 ps). Only 6 of those
54 pins were among the 61 of the routed database before the round, and 4 of the 6 are clock
pins of the banks and the link's clock gate. Routing every wire again moves a pin's slew by
up to half the limit, mostly where the router puts a net's run on M2 or M3, so the round
mends the misses it sees and makes about as many new ones.

P33 ran the same round with the repair aimed 30% under the limit instead of 10%: 1,292 slew
misses found, 1,300 buffers in 856 nets, 108 hold buffers, 1,908 cells and 3,154 nets
changed, routed clean after 14 passes. It left 30 slew misses but setup -31.8 ps on 6
endpoints and hold +0.7 ps, so the margin stays at 10%.

Data slew (class 6) has now had three different attempts at the partition: repair at global
route only (S2: 56 pins at SS, worst 135.4 ps), a round with the changed nets routed alone
(P29: 49, worst 263.7 ps), and a round with every signal net routed again (P32 and run S4: 54
and 51 pins, worst about 141 ps), besides the wider margin of P33. It stays open, with the
cause above: a round that routes every wire again cannot hold the slews it did not repair.
P34 tried a second round that keeps the unchanged wires, on P32's routed database (written
before its extraction, so with the wires' patches) in a session that read P32's parasitics
instead of extracting them. Repair changed 103 cells and 191 nets; the changed nets lost
their wires (95 had one) and were routed globally on their own (7 detoured), and the 25,550 others kept
theirs. The detailed router broke no kept wire this time, but went::

    0 1760   1 204   2 193   3 99   4 78   5 72   ...   12 38   ...   39 39

and two further tries on the nets that the markers named ended at 44 (shorts on M2 and M3
beside the kept wires), so the stage stopped. A round that keeps wires does not finish here
either.

S2's partition
--------------

S2 took P28's routed partition on through ``make signoff`` at ``1678cf3`` (no ECO round,
``flow/output_port/eco_settings.tcl``). On the extracted wires setup missed by 21.9 ps on 2
endpoints (``u_order_fifo.read_pointer_q[3]`` to ``u_order_fifo.second_select[1]``, the class
of P16's -3.2 ps path), hold met by 6.0 ps, and 61 pins were over the slew limit. The whole
sign-off inside ``make signoff``::

    SIGNOFF OPEN output_port (not signed off): 27 passed; open: slack, electrical

with ``drc``, ``lvs`` and ``routing`` clean, the static drop 0.35% (2.43 mV) against the 0.5%
share, hold +7.5 ps, port skew 38.9 ps. ``slack`` reads -21.9 ps on 2 of 5,895 endpoints,
``electrical`` 56 pins over 100 ps at SS (worst 135.4 ps at ``_15580_/A``) and 1 at TT. Own
checks: scan shift 12 of 12 chains, four-state check 7 of 7 outputs, chain check pass; clock
slew 11 pins over 60 ps at SS (worst 82.7 ps at ``clk_south/A``; P16: 38, 149.8 ps); trunk
layers 7 trunk nets with 67.3 um off M5/M6 and 8 leaf nets with 60.0 um off M2 to M4 (P16: 17
and 213.5 um, 9 and 54.9 um). The release run reads FAIL on ``slack`` and ``electrical``.
Excerpts are in ``s2/``.

Run S4's partition
------------------

S4 is one ``make signoff THREADS=6`` on a clean clone of ``e078320``, which holds the ECO round
of P32 and the route stage without the detour pass when no net is detoured (P31 had shown the
same global-route figures without it). The partition's figures by stage (setup at SS, hold at
FF, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - hold
     - other
   * - global route, before repair
     - -34.5
     - -83.5
     - -5.3
     -
   * - global route, after repair
     - +8.4
     - 0
     - +8.7
     - 25,623 cells, no overflow
   * - routed, extracted (ECO stage's start)
     - -20.8
     - -38.4
     - +5.3
     - 2 setup and 71 slew misses, detailed route clean after 20 passes
   * - after the ECO round
     - -2.5
     - -2.5
     - +8.4
     - 253 cells and 457 nets changed, no net detoured, clean after 13 passes, 51 slew misses

The route stage's detailed router went through 20 passes here against P28's 10 with the
detour pass, so the routes differ from S2's from that stage on. The whole sign-off inside
``make signoff``::

    SIGNOFF FAIL output_port (not signed off): 27 passed; failed: slack; open: electrical

``slack`` failed on the output ``src_north_grant`` (-2.5 ps from ``src_east_request``, the
partition's part of the arbitration loop, 1 of 297 output endpoints) and on S2's setup row,
under which nothing failed any more. Every register endpoint met setup; hold was +8.4 ps at FF.
``electrical`` is open on 46 pins over 100 ps at SS (worst 131.2 ps at ``_15594_/A``), none at
TT or FF. Static drop 0.35%, port skew 39.2 ps, power 35.4 mW. Own checks: scan shift 12 of
12 chains, four-state check 7 of 7 outputs, chain check and targets pass (SLVT 8.1%); clock
slew 14 pins over 60 ps at SS (worst 85.1 ps at ``clk_south/A``); trunk layers 6 trunk nets
with 48.2 um off M5/M6 and 3 leaf nets with 50.4 um off M2 to M4 (S2: 7 and 67.3 um, 8 and
60.0 um). Excerpts are in ``s4/``.

ECO margins after S4 (P35)
--------------------------

S4's round aimed 10 ps over for setup and 8 ps for hold, and routing every wire again then
took 12.5 ps of that back in the partition and more at the top (setup -9.3 ps, hold -5.5 ps).
P35 ran the round on a copy of S4's routed partition with the repair aimed 25 ps over for
setup and 15 ps for hold. Repair changed 492 cells and 931 nets (206 buffers for slew, 218
hold buffers), every signal net was routed globally again (no net detoured), and the detailed
router went::

    0 16291   1 6490   2 5409   3 927   4 283   5 131   6 49   7 37   8 37   9 15   10 15   11 0

.. list-table::
   :header-rows: 1

   * - run
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - slew misses
     - cell area (um2)
   * - S4, margins 10 and 8
     - -2.5
     - -2.5
     - +8.4
     - 51
     - 2,913
   * - P35, margins 25 and 15
     - +11.3
     - 0
     - +11.5
     - 58
     - 2,934

The figures are the ECO stage's own, on its extraction; P35 did not go through sign-off. The
margins are in the flow from the commit after S4's records, so the next ``make signoff``
is their first whole run.

Run S5's partition
------------------

S5 was one ``make signoff THREADS=6`` on a clean clone of ``761c16d``, the first whole run with
the ECO round's repair aimed 25 ps over for setup and 15 ps for hold. Up to the routed
database the partition repeated S4 exactly (the same figures at global route, the same 20
detailed-route passes), and its round repeated P35, which had run on a copy of S4's routed
database. Figures by stage (setup at SS, hold at FF, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - hold
     - other
   * - global route, before repair
     - -34.5
     - -83.5
     - -5.3
     -
   * - global route, after repair
     - +8.4
     - 0
     - +8.7
     - 25,623 cells, utilization 50.9%, no overflow
   * - routed, extracted (ECO stage's start)
     - -20.8
     - -38.4
     - +5.3
     - 2 setup and 71 slew misses, detailed route clean after 20 passes
   * - after the ECO round
     - +11.3
     - 0
     - +11.5
     - 492 cells and 931 nets changed, no net detoured, clean after 12 passes, 58 slew misses

The whole sign-off inside ``make signoff``::

    SIGNOFF FAIL output_port (not signed off): 27 passed; failed: slack; open: electrical

``slack`` failed only on S4's pending row for the output ``src_north_grant``, under which
nothing failed any more: every endpoint met setup (+18.8 ps from ``link_credit`` to the
arbiter's credit register, +11.3 ps on the outputs, ``src_east_request`` to
``src_west_grant``) and hold (+11.5 ps at FF). ``electrical`` is open on 53 pins over 100 ps
at SS (worst 146.2 ps at ``_15594_/A``), 3 at TT and 1 at FF. Static drop 0.22% (VDD) and
0.34% (VSS), port skew 39.6 ps, power 35.4 mW. Own checks: scan shift 12 of 12 chains,
four-state check 7 of 7 outputs, chain check and targets pass (SLVT 8.1%); clock slew 12 pins
over 60 ps at SS (worst 80.7 ps at ``clk_south/A``); trunk layers 7 trunk nets with 64.8 um
off M5/M6 and 6 leaf nets with 55.8 um off M2 to M4. Excerpts are in ``s5/``.

Partition clock slew (P36b, P36c)
---------------------------------

S4's and S5's own clock slew check found the partition's worst clock pin at the input of the
south branch buffer (85.1 ps and 80.7 ps at SS against 60), with the bank branch next
(``clk_banks/A`` 64.7 ps, the bank clock pins 62.5 to 70 ps, the column buffers' outputs 62
ps) and the first buffers below the north-west tap (61 ps). The root buffer beside the clock
pin drove the upper branch, the bank branch and the south branch over one net; the south
branch buffer lay 105 um of wire away, and the extracted net had 2.15 kohm and 21 fF. Its slew
was about the same at every corner (83 to 85 ps in S4), as for a wire, not a cell, that
limits it. The tree builder had hung all 16 buffers below the north-west tap on that tap's
first buffer, a BUFx12f.

* P36b (from S4's placement, through the final stage): a repeater halfway along the south run,
  at (22, 92) um, and the bank column buffers raised from BUFx12f to BUFx16f.
* P36c: as P36b, with the column buffers at BUFx24 and every tap tree's first buffer at
  BUFx16f (the tree builder's root buffer).

.. list-table::
   :header-rows: 1

   * - run
     - pins over 60 ps (SS)
     - worst (ps)
     - skew at SS, final stage (ps)
     - clock trunk layers
   * - S4
     - 14
     - 85.1 at ``clk_south/A``
     - 61.4 (S5)
     - 6 trunk nets, 48.2 um off
   * - P36b
     - 11
     - 64.3 at a bank clock pin
     - 62.3
     - not run
   * - P36c
     - 3
     - 76.9 at the link gate's clock pin, then the two upper bank pins at 60.2 and 60.0
     - 68.8
     - not run

``clk_south/A`` left the list in both runs, the north-west tap's buffers came to 52.8 ps with
the stronger first buffer, and the bank pins to 60 ps with BUFx24. The link gate, which the
south branch buffer feeds at the far end of its own 119 um net at (105.6, 4.1) um, read
62.5 ps in P36b and 76.9 ps in P36c on nets that were routed differently; it needs a
repeater of its own, which would also clock the link registers later. The repeater makes
the south branch one buffer deeper; at the tree stage it put the latest registers 11 ps later
(skew 69.8 ps against 56.0 ps estimated), but the final skew of P36b equalled S5's.

Both runs missed hold at the final stage (-6.1 ps and -6.9 ps at FF, on inputs into the
crossbar's capture registers) where their ECO stage had reported +11.9 ps and +12.4 ps. The
cause lies in the flow, not in the tree: the SDC counts the port budgets from the register
at the mean clock arrival, which it picks as it is read, and the ECO stage read it before
the extracted parasitics. Read in that order on P36c's final database, the SDC picked
``link_cell[130]`` and hold read +12.4 ps; read again with the parasitics, it picked
``u_order_fifo.read_pointer_q[3]``, as sign-off does, and hold read -6.9 ps. The inputs'
hold budgets had therefore counted from a register about 19 ps away from sign-off's. In S5's
partition the ECO stage's hold and sign-off's agreed (+11.5 ps). From the commit after S5, each
stage reads the SDC again once it has loaded new parasitics (tree, global route, ECO), so
that repair works on sign-off's budgets (P37, below).

The SDC read again with the parasitics (P37)
--------------------------------------------

P37 ran the flow of the commit after S5's records from S4's placement to the final stage:
P36c's clock tree, and each stage reading the SDC again once it has loaded new parasitics
(``reread_constraints`` after the tree's estimate, after each global-route estimate and after
the ECO stage's extraction). A whole sign-off of P37 was not run; sign-off's ``slack``,
``clocks`` and ``electrical`` were run on its final database (``signoff run --only``, with the
build folder linked to P37's).

.. list-table::
   :header-rows: 1

   * - figure
     - S5
     - P36c
     - P37
   * - setup after the ECO round, ECO stage / final stage (ps)
     - +11.3 / +11.3
     - +25.3 / +27.3
     - +27.2 / +27.2
   * - hold after the ECO round, ECO stage / final stage (ps)
     - +11.5 / +11.5
     - +12.4 / -6.9
     - +11.5 / +11.5
   * - sign-off setup, outputs, hold (ps)
     - +18.8, +11.3, +11.5
     - not run
     - +27.2, +32.7, +11.9
   * - sign-off port skew (ps, at most 50)
     - 39.6
     - not run
     - 40.8
   * - sign-off data slew, pins over 100 ps at SS / TT / FF
     - 53 / 3 / 1
     - not run
     - 71 / 3 / 0
   * - own clock slew, pins over 60 ps at SS (worst)
     - 12 (80.7 ps)
     - 3 (76.9 ps)
     - 3 (72.2 ps at the link gate)
   * - clock skew at SS, final stage (ps)
     - 61.4
     - 68.8
     - 66.2
   * - own trunk layers (trunk nets, leaf nets off their layers)
     - 7 with 64.8 um, 6 with 55.8 um
     - not run
     - 10 with 79.0 um, 6 with 58.3 um

With the SDC read again, the ECO stage's hold and the final stage's agree, and sign-off's
setup, hold and port skew are met. The clock slew check still fails on the link gate's clock
pin (72.2 ps) and the two upper bank clock pins (60.5 ps). The data slew class moved the other
way (71 pins at SS against 53), within the spread that routing every wire again gives (46 to
74 pins in S4, P32, P35, S5, P37).

Data slew probes after S5 (P38, P39)
------------------------------------

The data slew misses of P37 were mostly repeater chains that repair had built at global route:
``wire18228/A`` (132.8 ps at SS), ``wire19479/A`` (127.6 ps) and ``wire19467/A`` (125.2 ps) are
each driven by a BUFx3 in LVT over a two-pin net of about 50 um. Two probes, each stopped once
its figure was known; neither change was kept.

* P38 ran P37's ECO round with ``repair_design -max_wire_length 100``. Repair changed the same
  433 cells and 834 nets as in P37 (184 buffers in 148 nets), so no wire was longer than that;
  the round was stopped in its detailed route, since it would have repeated P37.
* P39 ran P37's tree database again from the global-route repair with BUFx2 and BUFx3 kept
  out of repair_design, at global route and in the ECO round. Repair inserted 494 buffers in
  299 nets (P37: 579 in 338) and setup at global route came to +6.7 ps (P37: +9.8 ps), but the
  routed database had 272 slew misses before the ECO round, against 37 in P37. It was stopped
  there: fewer, larger buffers left longer runs on the drivers in front of them.

Run S6's partition
------------------

S6 was one ``make signoff THREADS=6`` on a clean clone of ``14472b9``, the first whole run of
the flow with the SDC read again after each load of parasitics and with the partition clock
tree of P37. The partition repeated P37 exactly, from the global route (-37.3 ps before
repair) through the routed database (-17.4 ps, 3 setup and 37 slew misses) to the ECO round
(+27.2 ps, hold +11.5 ps, 433 cells and 834 nets changed, 74 slew misses). The whole sign-off
inside ``make signoff``::

    SIGNOFF OPEN output_port (not signed off): 28 passed; open: electrical

Setup +27.2 ps on registers (``rst_local_n`` to the write pick's grant table), +32.7 ps on
the outputs (``src_west_request`` to ``src_east_grant``), hold +11.9 ps at FF, port skew 40.8
ps, static drop 0.24% (VDD) and 0.37% (VSS), power 35.5 mW at TT. ``electrical`` is open on
71 pins over 100 ps at SS (worst 132.8 ps at ``wire18228/A``) and 3 at TT, none at FF. Own
checks: scan shift 12 of 12 chains, four-state check 7 of 7 outputs, chain check and targets
pass (SLVT 8.2%); clock slew 3 pins over 60 ps at SS (worst 72.2 ps at the link gate); trunk
layers 10 trunk nets with 79.0 um off M5/M6 and 6 leaf nets with 58.3 um off M2 to M4.
Excerpts are in ``s6/``.

The round's own global route (P40, P41, P42)
--------------------------------------------

Where the misses come from. In P37's final database (the same as S6's partition) the worst
misses are repeater nets whose routed length is about twice their pins' span:
``wire18228/A`` (132.8 ps at SS) is driven by a BUFx3 across 52.8 um between pins, but its
wire runs 123 um, 68 um of it on M6 along the bottom of the western bank column, because the
round's global route sent it west to x = 23 um and back round the column (M6 is the only
horizontal layer across the column, see setup.tcl). The other class is capture registers
(SDFHx1 and SDFHx2) driving a functional load and their scan successor 25 to 35 um away,
between 100 and 126 ps. Repair never saw either: the routed database before the round had
37 misses, the round mended those on extracted wires, and then routed every net again from a
fresh global route, whose detours lie elsewhere. Read with global-route parasitics, the
round's own guides already gave 28 slew misses (``estimate_parasitics -global_routing`` on
P37's final database), and the extracted slew was on average 1.07 times the estimate, 0.9 to
1.2 for most pins and up to 1.5 for a few.

The change (commit ``2be189d``): the round repairs once more on its own global route, before
any wire is routed in detail. Slew is repaired 20% under the limit, then setup and hold as at
the route stage, the new and resized cells are legalized with every other cell held, and the
changed nets are routed incrementally. After the round, the drivers of the pins still within
10% of the limit take their SLVT twin, which has the same outline and pin shapes (checked on
the LEF), so no wire changes; a twin that brings a hold path through the cell within 5 ps of a
miss goes back. The ECO session's database has lost the wires' patches to extraction, so the
swaps go to ``5_eco.swaps`` and the final stage makes them on the database written before
extraction.

Each probe ran on a copy of P37's databases; figures at SS and FF, ps:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - slew misses on the round's guides, before / after repair
     - after the round: setup, hold, slew misses
     - after the swaps
   * - P37
     - none
     - 28 (counted afterwards) / -
     - +27.2, +11.5, 74
     - -
   * - P40
     - slew repair 15% under the limit on the round's global route
     - 23 / 0 (83 cells)
     - +26.0, +1.7, 16
     - 12 (2 drivers)
   * - P41
     - the same at 20%
     - 23 / 0 (320 cells)
     - +25.9, -1.7, 8
     - 4 (2 drivers)
   * - P42
     - P41 with hold repair after it, from P37's placement with the clock changes below
     - 15 / 0 (283 cells)
     - +12.6, +13.7, 4
     - not run

In P40 and P41 slew repair had resized delay cells that drive long wires into plain BUFx2
cells (``hold23398`` on ``src_west_cell[201]`` to ``u_crossbar.capture[457]``), and hold fell
from +11.5 ps to +1.7 ps and -1.7 ps; the hold repair after it (P42) brought it back to +13.7
ps. The swap count of P40 and P41 was low because the stage looked the drivers up by their
timing names, which the database writes with escaped brackets, so no register was found;
drivers are now taken from the timing graph's own objects. Run on P41's final database, the
corrected swap step took 30 drivers to SLVT (five capture registers among them) with none
back for hold.

Sign-off's ``slack``, ``clocks`` and ``electrical`` on P42's final database (``signoff run
--only``, build folder linked to P42's): setup +12.6 ps, hold +14.3 ps, port skew 41.6 ps at
SS, and 4 slew pins over 100 ps at SS (worst 108.4 ps at ``wire19476/A``), none at TT or FF,
against 71, 3 and 0 in S6. P42's ECO stage stopped after its round, since its script file was
edited while it ran (STA-0341, incomplete command), so its final stage ran without swaps.

P42 also carried two clock changes, which are not in ``2be189d``: a repeater (``clk_link_feed``,
BUFx12f) beside the link gate, fed from the south branch buffer, and a BUFx12f beside each bank
clock pin instead of one buffer a column. The own clock slew check on P42 read the link gate's
pin within the limit (the repeater's input 56.7 ps) and the western bank buffers' inputs at
51.7 ps, but the eastern column's at 76.9 and 67.4 ps, since the bank branch now drives four
buffer inputs across both columns, 98 um to the farthest: 2 pins over 60 ps against 3 in S6.
The link registers are clocked about 9 ps later (skew at SS 78.6 ps at the tree stage, 69.6
ps in P37), and the port skew stayed within its limit (41.6 ps). A feed for the eastern column
is the next step for this check.

Run S7's partition
------------------

S7 was one ``make signoff THREADS=6`` on a clean clone of ``2be189d``, the first whole run
with the ECO round's repair on its own global route and the SLVT swaps after it. Up to the
routed database the partition repeated S6 exactly. Figures by stage (setup at SS, hold at FF,
ps):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - TNS
     - hold
     - other
   * - global route, before repair
     - -37.3
     - -218.0
     - +5.1
     -
   * - routed, extracted (ECO stage's start)
     - -17.4
     - -47.9
     - +3.4
     - 3 setup and 37 slew misses
   * - the round's global route, repaired
     -
     -
     -
     - 23 slew misses on its guides before repair, none after; 367 cells new or resized
   * - after the ECO round
     - +31.6
     - 0
     - +11.9
     - 800 cells and 834 nets changed, no net detoured, clean after 11 passes, 9 slew misses
   * - after the swaps
     - +31.6
     - 0
     - +8.9
     - 41 drivers to SLVT, none back for hold, 4 slew misses (any pin, either corner)

The whole sign-off inside ``make signoff``::

    SIGNOFF FAIL output_port (not signed off): 27 passed; failed: record; open: electrical

Setup +34.2 ps on registers, +31.6 ps on the outputs (``src_west_request`` to
``src_east_grant``), hold +8.9 ps at FF (``u_crossbar.capture[955]`` to the scan input of
``capture[696]``, a capture register that the swaps took to SLVT), port skew 40.8 ps.
``electrical`` is open on 1 pin over 100 ps at SS, ``wire19308/A`` at 106.7 ps, and none at
TT or FF (S6: 71, 3, 0). That pin is the input of a repeater driven by a BUFx3 already in SLVT
across 47.1 um between pins, whose wire runs 86 um, 43 um of it on M4: the same net was the
last miss in P40 and P41. ``record`` failed only because setup, +31.6 ps on the
outputs, now lies more than 20 ps above the recorded S5 figure (+11.3 ps); the record run on
the same build read SIGNOFF OPEN, 27 passed, open: electrical. Static drop 0.24% (VDD) and
0.38% (VSS), power 35.6 mW at TT, mutants 27 of 30 and 20 of 20. Own checks: scan shift 12
of 12 chains, four-state check 7 of 7 outputs, chain check and targets pass (SLVT 8.4%);
clock slew 3 pins over 60 ps at SS (worst 73.8 ps at the link gate, the bank pins at 60.5
and 60.4 ps), since S7 kept S6's clock tree; trunk layers 10 trunk nets with 78.6 um off
M5/M6 and 5 leaf nets with 53.5 um off M2 to M4. Excerpts are in ``s7/``.

Clock wires in the round's global route, link and bank clock buffers (P43)
--------------------------------------------------------------------------

The cause. The ECO round routes every signal net globally again and repairs on that route's
parasitics. The clock nets kept the route stage's guides, but the global router of the ECO
session held routes of the signal nets only, and ``estimate_parasitics -global_routing``
gives a net without a route in the session no wire at all. On S7's partition, read so, the
link gate's clock pin arrived at 60.8 ps at SS, against 125.0 ps extracted; with the clock
nets routed in the same call it read 131.7 ps (a probe on S7's routed database). Reading a
SPEF of the clock nets alone after the estimate was tried in the same probe and dropped: it
took the estimated parasitics off every other net. So the round's repair on its own global
route saw every clock tree far too early, at the top as well (``routing_unit_closure.rst``,
Clock wires in the ECO round's global route).

The change (commit ``76dfcd4``): the round routes the clock nets in its global route with the
signal nets, with the clock range of the route stage, and gives them back the route stage's
guides (saved before, compared equal after the restore in the probe) before the detailed
route, so their layers stay those of the route stage's clock passes. The round's hold
repairs keep the round's setup margin. With it, three partition changes:

* Clock slew: a repeater (``clk_link_feed``, BUFx12f) beside the link gate, fed from the
  south branch buffer, as in P42; and below each bank column's buffer (now a BUFx12f) a
  BUFx12f beside each bank clock pin. S7's western column's buffer drove both pins over 24
  um of leaf wire each, which the leaf pass kept on M3 (47.5 um), and read 60.5 ps at the
  pins; the eastern one ran on M5 (52.5 ps), off the leaf layers. The column net now drives
  buffers only, so it is a trunk on M5 and M6, and each leaf net is a few um long.
* Slew margin of the round's global route 30% (S7 at 20%: 9 slew misses after the round, 1
  at sign-off).
* The slack floor of the route stages is checked after repair, on the repair stage's figures:
  in the route step the global router holds routes of the clock nets only, so the signal
  nets there have no wire parasitics (S7: setup +58.4 ps and hold -28.7 ps there, against
  +9.8 and +8.0 ps after repair).

P43 ran ``make views-output_port THREADS=6`` on a copy of S7's build folder, so synthesis to
placement are S7's and the stages from the tree on ran again. Figures at SS and FF, ps:

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS
     - hold WNS
     - notes
   * - global route after repair
     - +10.7
     - +8.5
     - clock slew worst 39.2 ps (S7: 74.4 ps at ``u_queue.g_bank[0]``)
   * - routed database before the round
     - -20.8
     - +3.9
     - 66 slew misses (S7: 37)
   * - the round's global route, repaired
     - +25.1
     -
     - 870 pins over 70 ps on its guides: 1,040 buffers in 615 nets and 263 cells resized,
       then 16 slew misses to none; setup repair 113 cells, hold repair 64 buffers
   * - after the ECO round
     - +14.3
     - +9.2
     - 1,846 cells and 857 nets changed, no net detoured, clean, 1 slew miss
   * - after the swaps
     - +14.3
     - +9.2
     - 8 drivers to SLVT, none back for hold, no slew miss

Sign-off's ``slack``, ``electrical`` and ``clocks`` on P43's final database (``signoff run
--only``): setup +14.3 ps, hold +10.4 ps at FF, port skew 41.9 ps, no slew pin over 100 ps
at any corner (``electrical`` failed only on the pending row that the partition's slew no
longer needed). Own clock slew: every clock pin within 60 ps at every corner and mode (worst
55.6 ps on ``clk``, 51.2 ps on ``ring_clk``; S7: 73.8 ps). Trunk layers: 10 trunk nets with
71.7 um off M5/M6 (the detailed router's M4 runs beside pins and on ``clk_link_feed_net``) and
3 leaf nets with 4.5 um off M2 to M4 (S7: 10 with 78.6 um and 5 with 53.5 um). The partition
has 27,027 instances (S7: 26,246) and 3,021 um2 of cells; setup on registers is 19.9 ps below
S7's, since the round's setup repair aims 25 ps over and the detailed route took about 11 ps.

A whole sign-off run with ``--record`` on P43's build (``signoff run signoff/output_port.toml
--record -j 6``) read SIGNOFF PASS, 28 passed (``record`` is not judged in a record run), with
``drc``, ``lvs``, ``ir``, ``mutants``, ``gatesim`` (24 of 24) and ``bench`` (16 of 16) among
them; its figures went into runs/signoff.csv ahead of the next whole run, since cell area
had grown 2.3% over S7's record (the check allows 2%). The lines are in ``p43/``.

Run S8's partition
------------------

S8 is one ``make signoff THREADS=6`` in a fresh clone of commit ``ccb5b22`` with an empty build
folder. Its partition repeated P43 bit for bit: the databases of placement, the tree stage,
repair, route, the ECO stage and the final stage, and the three timing views and the LEF, have
the same checksums as P43's, and the final SPEF differs only in its date line.

The whole sign-off inside ``make signoff``::

    SIGNOFF PASS output_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +14.3 ps, hold +10.4 ps at FF, no slew pin over 100 ps at any corner, port skew 41.9
ps, static drop 0.23% (VDD) and 0.37% (VSS), power 35.7 mW at TT, mutants 27 of 30 and 20 of
20, ``drc`` (520 s), ``lvs``, ``equiv``, ``rtl``, ``gatesim`` (24 of 24), ``bench`` (16 of
16) and ``record`` (17 of 17 figures within 2% of P43's record) among the passes. This is the
first whole run in which the partition is signed off.
