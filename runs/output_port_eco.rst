Output port: repair on extracted parasitics
===========================================

The partition routed clean in run P15, but its extracted timing missed. Sign-off found 1,306
pins over the 100 ps slew limit at SS (17 at TT, 6 at FF), one setup endpoint at -4.7 ps and
one hold endpoint at -5.1 ps at FF. The route stage repairs on global-route parasitics, and
the buffers it adds for slew see a shorter wire there than the router later draws. The ECO
stage (``make eco-LEVEL``, ``flow/eco.tcl``) therefore repairs again on the routed database,
with the wires as extracted, and the final stage reads ``5_eco.odb``.

The stage
---------

The stage reads ``5_route.odb`` with SS and FF, extracts it with the kit's rules and reads
the SPEF at both corners. It then repairs slew, setup and hold as the route stage does, with
``scan_en`` free and the delay cells allowed for hold only. New and resized cells are
legalized while every other cell is locked. The nets that changed are routed again
globally between ``global_route -start_incremental`` and ``-end_incremental``, and the block
is routed in detail. A last extraction gives the figures. The stage stops with an error if
the detailed router leaves a violation.

Clock nets and the buffers of the tree are set dont_touch during repair. Registers and clock
gates stay free, because a dont_touch load pin stops buffer insertion on its data net
(``RSZ-3006`` on a scan input in the first attempt). A register that repair resizes would
move a pin of a routed clock net, so it gets its old master back. None was resized here.

The settings are in the ECO section of the level's ``setup.tcl``, with defaults in the stage
for a level that sets none:

.. list-table::
   :header-rows: 1

   * - setting
     - output_port
     - default
   * - ``eco_rounds``
     - 1
     - 1
   * - ``eco_slew_margin`` (%)
     - 10
     - 10
   * - ``eco_setup_margin`` (ps)
     - 10
     - ``setup_margin``
   * - ``eco_hold_margin`` (ps)
     - 8
     - ``hold_margin``
   * - ``eco_hold_cell``
     - HB1xp67_ASAP7_75t_R
     - HB1xp67_ASAP7_75t_R
   * - ``eco_hold_setup_room`` (ps)
     - 50
     - 50

New nets have no parasitics until the next extraction (``EST-0027``), so slew repair aims
10% under the limit.

The extraction agrees with sign-off's
-------------------------------------

On P15's routed database the stage's own extraction gave exactly sign-off's figures, so the
repair works on the numbers that sign-off judges:

.. code-block:: text

   eco: routed database setup_wns_ps -4.7 setup_tns_ps -4.7 hold_wns_ps -5.0 ... slew_misses 1306

Sign-off sets the kit's via resistances before it extracts and the flow does not. Both
extractions gave 1,306 slew misses and the same slack, so the via resistance does not move
these figures.

Repair
------

.. code-block:: text

   [INFO RSZ-0034] Found 660 slew violations.
   [INFO RSZ-0039] Resized 171 instances.
   [INFO RSZ-0038] Inserted 856 buffers in 585 nets.
   [INFO RSZ-0051] Resized 31 instances: 5 up, 0 up match, 0 down, 26 VT
   [INFO RSZ-0046] Found 36 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 35 hold buffers.

Most misses are long scan hops, a flop's ``QN`` driving the next flop's ``SI`` across the
block (``u_crossbar.capture[52]/QN`` at 188 ps), and the wire buffers of the route stage.
Hold repair gave up on ``link_credit`` to ``u_arbiter.credit_q`` at -5.0 ps. That register
is clocked 29 ps after the mean arrival at FF and has 87 ps of setup slack, so the stage
puts one HB1xp67 ahead of each pin that repair leaves, which brought it to +6.8 ps on
placement parasitics. Legalization moved 1,089 new or resized cells by 0.1 um on average
and 17.5 um at most. The incremental global route rerouted 1,568 nets without overflow.

Detailed routing
----------------

With the old wires left on the unchanged nets, the detailed router routed every net again on
top of them. The first pass reached 801,210 violations by 90%, and the router then crashed
in its connectivity check on ``ring_clk``:

.. code-block:: text

   Completing 90% with 801210 violations.
   Error: checkConnectivity break, net ring_clk

The stage now destroys every wire and routes the whole block again on its guides. The
guides keep each clock net on its trunk or leaf layers. This costs a full detailed route
each round, so one round is run.

Results
-------

Run P17 is the stage on a copy of P15's routed database, on four threads. Extraction and
repair took 4 minutes, legalization and the incremental global route under one. The detailed
route was stopped in its ninth pass after 50 minutes, with 788 violations left:

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - minutes
   * - 0
     - 20,354
     - 8.2
   * - 1
     - 9,311
     - 9.4
   * - 2
     - 9,192
     - 8.5
   * - 3
     - 2,938
     - 6.1
   * - 4
     - 1,964
     - 4.9
   * - 5
     - 1,612
     - 3.6
   * - 6
     - 1,293
     - 3.4
   * - 7
     - 1,052
     - 2.4

P15's own route fell from 17,088 violations to 14 in 31 minutes on six threads, so a full
ECO route on four threads will take about as long as the route stage's detailed route.
Timing after the ECO is not known yet:

.. list-table::
   :header-rows: 1

   * - database
     - slew misses at SS
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
   * - P15, routed
     - 1,306
     - -4.7
     - -5.0
   * - P17, after the ECO
     - not measured
     - not measured
     - not measured

What is open
------------

The stage ran on a copy of P15's database only, and its detailed route was stopped before
the end. The rebuilt partition's routed database was not ready in time either (its router
stayed at 3 violations from pass 27 on), so the first full pass (run P16) went to sign-off
without the ECO, and the ECO's figures are not known. The figures above are the
stage's own extraction, which matched sign-off's on P15.

P15's trunk nets carry the names of their buffers, so the SPEF reader drops their parasitics
(``STA-1652``) in every extraction of this run, as it did at sign-off. The clock figures of
P17 are therefore not to be trusted.

Nothing checks the stage's gates on a bad input yet: the error on router violations and the
error on a clock net changed by repair have not been seen to fire. A second round was not
tried, since each round is a full detailed route. Whether the incremental detailed route can
keep the unchanged wires with other options is not known.
