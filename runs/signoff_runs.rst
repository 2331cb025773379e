Sign-off runs
=============

A sign-off run is ``make signoff`` on a clean clone of one commit, and its figures are the
ones the README gives. The stages of each run are recorded level by level in Output port:
closure runs and Routing unit: closure of the top's timing and clock. This page keeps what
each run meant for the design as a whole.

Run S2 (release 1.0)
--------------------

Release 1.0 is commit ``688e00c``, which carries the layout of run S2, made by the flow of
commit ``1678cf3``. The hand-off notes of the release are the integration notes as they
stand at ``688e00c``, and those of the current tree give S13's figures. Release 1.0 is not
signed off.

S2 was made in one clone with an empty build folder but in two ``make`` invocations, since
the partition's route stage had run first as P28 on an uncommitted change, committed
unaltered as ``1678cf3``. Its partition missed setup by 21.9 ps on 2 endpoints and the slew
limit on 56 pins. Its top met setup (+7.9 ps) and hold (+6.8 ps) and missed the slew limit
on 10 pins. The release runs read FAIL at both levels on those open items.

The release records are ``runs/s2/``, ``runs/output_port.png`` and
``runs/routing_unit.png``, and the S2 sections of the closure records.

S4 is not a release. It nearly closes the partition's setup but misses setup and hold at the
top, where S2 met both. S5 to S11 are not releases either, because S5 to S8 are not signed
off at both levels, and S9 and S11 miss the clock trunk layers.

Run S9
------

S9 ran on commit ``ec3a1ef`` and its records are ``runs/s9/`` and the closure records. Both
levels read SIGNOFF PASS there too, but the run was given twice after a session ended in its
top's detailed route.

Run S10
-------

S10 was ``make signoff THREADS=6`` on a clean clone of ``553e24e``, the same commit as S11.
It was cut off by the end of a session in the partition's route stage and was not resumed.

Run S11
-------

S11 ran in a fresh clone of ``553e24e`` with ``build`` linked to an empty folder, as ``make
signoff THREADS=6``, from 19:44 to 22:42 (2 hours 58 minutes) without a break, while trial
runs on copies of S9 shared the machine. It was given once. No step ran outside ``make`` and
no database came from elsewhere.

What S11 changed
~~~~~~~~~~~~~~~~

S11 is the first whole run of commit ``553e24e``, whose route stage moves every clock guide
that runs along more than one gcell on a layer outside its kind's range to the nearest layer
of the range with the same direction, before the detailed route (``legalize_clock_guides`` in
``flow/lib/route.tcl``). Against S9, the top's clock wire off its layers fell from 879.6 to
537.3 um on trunks (79 to 68 nets) and from 588.6 to 414.9 um on leaves (68 to 51 nets). The
partition moves 2 guides (1.9 um) and reads as in S9. The top's route and ECO stages came out
otherwise a little different: setup +5.5 ps instead of +8.3 ps, hold +11.3 ps instead of
+10.1 ps, port skew 9.0 ps instead of 10.7 ps.

Results
~~~~~~~

The last lines of the two sign-off runs inside ``make signoff``::

    SIGNOFF PASS output_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS routing_unit: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The partition ``output_port`` reads SIGNOFF PASS with 28 checks passed, among them ``slack``
(setup +14.3 ps, hold +10.4 ps), ``electrical`` (no slew pin over 100 ps at any corner),
``clocks`` (port skew 41.9 ps), ``drc``, ``lvs``, ``ir`` and ``record``. The top
``routing_unit`` reads SIGNOFF PASS with 29 checks passed, among them ``slack`` (setup
+5.5 ps, hold +11.3 ps), ``electrical`` (no slew pin), ``clocks`` (port skew 9.0 ps),
``drc``, ``lvs``, ``equiv``, ``levels`` and ``record``. Flat timing across both levels meets
setup and hold at every corner, with skew 87.3 ps and insertion 406.2 ps at SS.

Every own check passes except the clock trunk layers. In the partition 10 trunk nets have
71.7 um off M5 and M6 and 3 leaf nets 4.5 um off M2 to M4. At the top 68 trunk nets have
537.3 um off M6 and M7 and 51 leaf nets 414.9 um off M2 to M4. These are the two rows of the
pending list.

The clone had no copy of the locked limits beside it, so sign-off's ``lock`` check found
nothing to compare and read N/A in the run. The same checkout then ran ``signoff run
signoff/LEVEL.toml --only lock`` for both levels, and ``lock`` passed at both (2 of 2).

No record run followed, because both levels' figures lie within the record's bounds of P43's
and T39's. ``record`` passes at both levels against ``runs/signoff.csv``, which holds the
figures of P43 and T39.

.. list-table::
   :header-rows: 1

   * - run
     - partition ``output_port``
     - top ``routing_unit``
   * - ``make signoff`` (S11)
     - **SIGNOFF PASS**, 28 passed, ``lock`` N/A
     - **SIGNOFF PASS**, 29 passed, ``drc`` (1,636 s), ``levels`` and ``record`` among
       them, ``lock`` N/A
   * - ``signoff run --only lock``, same checkout
     - ``lock`` PASS (2 of 2)
     - ``lock`` PASS (2 of 2)
   * - own checks
     - scan shift 12 of 12 chains, four-state check 7 of 7 outputs, chain check, clock slew
       and targets pass, trunk layers fail
     - scan shift 64 of 64 chains, four-state check 9 of 9 outputs, chain check, clock slew,
       flat timing and targets pass, trunk layers fail
   * - record runs
     - P43 (the same partition), SIGNOFF PASS, 28 passed
     - T39 (the same top up to its route stage), SIGNOFF PASS, 29 passed

The hand-off (``make handoff``, part of ``make signoff``) wrote 28 files into
``build/handoff`` with its manifest (``runs/s11/handoff_manifest.txt``). The pictures
``runs/s11/output_port.png`` and ``runs/s11/routing_unit.png`` are S11's final-stage
pictures, and ``runs/s11/signoff.txt`` and ``runs/s11/own_checks.txt`` hold the lines of its
log.

Timing through the SRAMs is an estimate, because the kit has typical views only for them
(10% derate). The SRAMs have no layout in the kit, so DRC and LVS see their abstracts only.
Power and IR drop rest on the same views and are estimates too.

Open after S11
~~~~~~~~~~~~~~

The clock wire off the trunk and leaf layers at both levels is the one failing check (figures
above). In the partition the global router's clock passes put trunk guides on M6 in gcell
rows that the M6 supply pair fills, and the detailed router then takes the M4 track below
them (``clk_north_net``, ``clk_link_feed_net``). At the top the trunks also stray beside pins
and between clock cells side by side, and leaves of the input ports' registers in the arms
take M5 where M2 to M4 are full.

Four kinds of attempt are in the closure records: clock nets routed first (P44, T40), trunks
routed alone behind blockages (P45 to P48, T41 to T44), kept trunk wires marked fixed or
special (P49, P50), and the guide move that S11 includes (T45). A fifth, on S9's routed
databases, routed the off-layer clock nets again on their own with their old tracks barred
and their guides grown by 1.2 um. It took the partition's trunks to none off M5/M6 but kept
one leaf net with 3.6 to 4.4 um (P51 to P58), and at the top it left 75 markers (T46). It is
a trial script in ``runs/trials``, not part of the flow.

The flow's test for trunk nets (``trunk_clock_net``) counts a net whose loads include a
``CKINVDCx6p67`` inverter as a leaf, where our trunk-layer check counts it as a trunk. Three
top nets are affected (``u_input_west.link_clk`` and the ring node's ``snapshot_clk`` and
``copy_clk`` branches), and the route stage's guide move sends their guides to the leaf
layers. The partition has no such net. The test is unchanged, since no whole run would
include the change.

Setup at the top after the ECO round rests on the round's margin. The arbitration loop lost
25 to 32 ps from the round's global route to its detailed route (T37, T39), and the margin is
40 ps.

The route step's global-route report (``5_route_global``) has no wire parasitics on signal
nets, since only the clock nets are routed in that session. The slack floor now reads the
repair stage's figures instead.

The router's account of its own result and a fresh check of the same wires disagree by tens
to hundreds of markers (T32). Sign-off found one such spot in S4's top and none in S5 to S9
and S11.

A marker that outlasts the detailed router in a crowded spot stops the route stage. Routing
the nets around it again, with every other wire kept, did not converge (S1, Output port:
closure runs).

The planned total of about 98,000 cells is not met at ``SPEEDUP`` 3 (78,438 at synthesis in
the record Cell counts at synthesis, 78,311 from S11's own synthesis). ``SPEEDUP`` 4 would
come to about 108,800, but its fourth write port could never be used, so it was not taken
(specification, Speedup).

Some mutants survive (record Mutant survivors and the ring run, run M2, 27 of 30 caught in the
partition and 28 of 30 at the top, as in S11). At the top, bit 0 of an input FIFO's committed
count stuck at 1 changes nothing, because the count is only compared against 3. The
NODE_POSITION crossing with its synchronized request inverted into the edge detector loads
one clk cycle later, inside the 8-period write bound. In the partition, the reset value of the
CREDIT_LIMIT crossing's edge detector changes nothing, because the synchronizer in front of it
is cleared by the same reset, and neither does the reset value of the credit compare, because
the limit is back at 64 from the first reset edge. The counter copy with its acknowledge
synchronizer inverted is renewed more often and valid one ring cycle sooner after a reset,
inside the read-age and first-copy bounds.

Run S12 (release 1.1)
---------------------

S12 ran in a fresh clone of commit ``96b97b6`` with ``build`` linked to an empty folder and
the locked limits beside the clone, as ``make signoff THREADS=6 RUN=S12``, from 09:38 to
14:15 (4 hours 37 minutes) without a break, while trial runs on copies of an earlier build shared the
machine. It was given once. No step ran outside ``make``. ``signoff run
signoff/LEVEL.toml --release`` then ran on the same build for both levels, each into a folder
of its own, the partition's while the top was still being built.

What S12 changed
~~~~~~~~~~~~~~~~

S12 is the first whole run of the clock-layer flow of P59, P59e and T47: one trunk and leaf
rule for the flow and the trunk-layer check, the supply straps of the trunk layers barred to
the global router's clock passes, trunk guides grown by 1.2 um, and in the partition three
rounds of clock layer repair after each detailed route. The hand-off now carries a stand-alone
SDC for each mode and corner, and its manifest names the run.

.. list-table:: Clock wire off its layers (own check)
   :header-rows: 1

   * - level and kind
     - S11
     - S12
   * - partition trunks (off M5/M6)
     - 10 nets, 71.7 um
     - 1 net, 1.1 um
   * - partition leaves (off M2 to M4)
     - 3 nets, 4.5 um
     - 2 nets, 8.2 um
   * - top trunks (off M6/M7)
     - 68 nets, 537.3 um
     - 39 nets, 66.6 um
   * - top leaves (off M2 to M4)
     - 51 nets, 414.9 um
     - 54 nets, 433.3 um

Results
~~~~~~~

The last lines of the two sign-off runs inside ``make signoff`` and of the two release
runs::

    SIGNOFF PASS output_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS routing_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS output_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (--release)
    SIGNOFF PASS routing_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults (--release)

``lock`` passed at both levels inside the run (2 of 2). The partition ``output_port`` passes
``slack`` (setup +11.8 ps at SS, hold +7.2 ps at FF), ``electrical`` (no slew pin over
100 ps), ``clocks`` (port skew 40.0 ps, the worst over both modes), ``ir`` (VDD 0.23%, VSS
0.37%), ``drc``, ``lvs``, ``mutants`` (27 of 30 and 20 of 20) and ``record``. The top
``routing_unit`` passes ``slack`` (setup +21.1 ps on a west output link bit, hold +11.0 ps),
``electrical``, ``clocks`` (port skew 19.7 ps, functional at SS, the worst over both
modes), ``ir`` (VDD 1.23%, VSS 1.16%), ``drc`` (2,089 s), ``lvs``, ``equiv``, ``levels``,
``mutants`` (28 of 30 and 20 of 20) and ``record``. Power is 313.2 mW at TT on the workload
and 35.7 mW for a partition alone (estimates). ``record`` passed at both levels against
``runs/signoff.csv``, so no record run followed.

Own checks: scan shift 12 of 12 and 64 of 64 chains, four-state check 7 of 7 and 9 of 9
outputs, chain checks and targets pass (SLVT 8.1% and 6.3%), and the clock slew keeps within
60 ps at every tree pin (partition 57.3 ps, top 46.1 ps at SS). Flat timing across both
levels meets setup and hold at every corner and mode, with skew 90.5 ps and insertion
399.7 ps at SS (64.1 and 267.8 ps at FF). The trunk layers fail at both levels, with the
figures of the table above, and stand as the pending list's two rows. ``make signoff``
therefore ended with an error on the own checks alone. The hand-off was written in full, 35
files with the manifest naming S12, the failing trunk-layer reports among them.

Release 1.1 is commit ``96b97b6`` and is not signed off, because of those two rows.
Excerpts, the hand-off manifest and the pictures are in ``s12/``.

Run S13 (release 1.2)
---------------------

S13 ran in a fresh clone of commit ``48613af`` with ``build`` linked to an empty folder and
the locked limits beside the clone, as ``make signoff THREADS=6 RUN=S13``, from 19:16 to
22:23 (3 hours 7 minutes) without a break, with no trial run sharing the machine. It was
given once. No step ran outside ``make``. ``signoff run signoff/LEVEL.toml --release`` then
ran on the same build for both levels, each into a folder of its own, the partition's while
the top was still being built and the top's while ``make signoff`` ran its own sign-off of the
top.

What S13 changed
~~~~~~~~~~~~~~~~

S13 is the first whole run of the top's clock-tree changes of T49 to T52 and the partition's
best-round layer repair of P60 to P61f: at the top, sinks across an east or west register
file go to a leaf buffer of the same tree on their own side (or to a copy of their buffer
placed there), consecutive trunk stages at one place step 8 um across the arm, levels without
registers build no tap, partition clock drivers stand 6 um from their pins, clock gates step
back from the tree builder's root buffers, and the balance pads rest on depths measured on a
routed database (2 pads on each clock); in the partition the layer repair keeps its best
round and runs after the marker nets' reroute. The partition's RTL, floorplan and tree are
S12's, and its netlist came out the same; its route stage repeated S12's figures, and its ECO
stage kept repair round 2 of 3 where S12 kept round 3, as the trial P60e had shown on S12's
databases.

.. list-table:: Clock wire off its layers (own check)
   :header-rows: 1

   * - level and kind
     - S12
     - T52 (trial on S12's placement)
     - S13
   * - partition trunks (off M5/M6)
     - 1 net, 1.1 um
     - 1 net, 1.1 um (P60e)
     - 1 net, 1.1 um
   * - partition leaves (off M2 to M4)
     - 2 nets, 8.2 um
     - 2 nets, 6.2 um (P60e)
     - 2 nets, 6.2 um
   * - top trunks (off M6/M7)
     - 39 nets, 66.6 um
     - 18 nets, 35.8 um
     - 16 nets, 35.1 um
   * - top leaves (off M2 to M4)
     - 54 nets, 433.3 um
     - 4 nets, 5.7 um
     - 4 nets, 7.9 um

.. list-table:: Top timing and clock, S12 against S13
   :header-rows: 1

   * - figure
     - S12
     - S13
   * - ECO stage's routed database before its round: setup, hold (ps)
     - -1.0, +3.7
     - -0.4, +1.3
   * - after the ECO round: setup, hold (ps)
     - +20.9, +11.0
     - +23.1, +10.8
   * - sign-off setup at SS, hold at FF (ps)
     - +21.1, +11.0
     - +23.2, +10.8
   * - port skew, worst over both modes (ps)
     - 19.7 (func, SS)
     - 22.1 (shift, FF; func 17.3 at SS)
   * - flat skew, ``clk`` at SS and FF (ps)
     - 90.5, 64.1
     - 93.8, 64.0
   * - flat insertion at SS, largest (ps)
     - 399.7
     - 408.6
   * - clock slew at SS, ``clk`` and ``ring_clk`` (ps)
     - 46.1, 41.4
     - 47.8, 41.6

Results
~~~~~~~

The last lines of the two sign-off runs inside ``make signoff`` and of the two release
runs::

    SIGNOFF PASS output_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS routing_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS output_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (--release)
    SIGNOFF PASS routing_unit: 30 passed; not applicable: frozen, antenna, rebuilt, faults (--release)

``lock`` passed at both levels inside the run (2 of 2). The partition ``output_port``
passes ``slack`` (setup +11.8 ps at SS, hold +7.2 ps at FF), ``electrical``, ``clocks``
(port skew 40.0 ps), ``ir`` (VDD 0.23%, VSS 0.37%), ``drc``, ``lvs``, ``mutants`` (27 of 30
and 20 of 20) and ``record``, all as in S12. The top ``routing_unit`` passes ``slack``
(setup +23.2 ps on the west output link bit 11, hold +10.8 ps), ``electrical``, ``clocks``
(port skew 22.1 ps), ``ir`` (VDD 1.23%, VSS 1.16%), ``drc`` (1,530 s), ``lvs``, ``equiv``,
``levels``, ``mutants`` (28 of 30 and 20 of 20) and ``record``. Power is 313.1 mW at TT on
the workload and 35.7 mW for a partition alone (estimates). ``record`` passed at both levels
against ``runs/signoff.csv``, so no record run followed.

Own checks: scan shift 12 of 12 and 64 of 64 chains, four-state check 7 of 7 and 9 of 9
outputs, chain checks and targets pass (SLVT 8.1% and 5.9%), and the clock slew keeps within
60 ps at every tree pin (partition 57.3 ps, top 47.8 ps at SS). Flat timing across both
levels meets setup and hold at every corner and mode, with skew 93.8 ps and insertion
408.6 ps at SS (64.0 and 277.5 ps at FF). The trunk layers fail at both levels, with the
figures of the table above, and stand as the pending list's two rows. ``make signoff``
therefore ended with an error on the own checks alone. The hand-off was written in full, 35
files with the manifest naming S13, the failing trunk-layer reports among them.

Release 1.2 is commit ``48613af`` and is not signed off, because of those two rows. Their
causes and the attempts on them are recorded in Output port: closure runs and Routing unit:
closure of the top's timing and clock. Excerpts, the hand-off manifest and the pictures are in
``s13/``.
