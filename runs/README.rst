Runs
====

Every run below went through ``make place`` (or its stages) on the synthesized netlist of
the day, with timing at SS, ideal clocks and the level's functional SDC, up to run P11 and
T7. Hold is then the SS figure before any hold repair. From P12 on, runs went on through
``make cts-output_port`` and the later stages, with propagated clocks, setup at SS and hold
at FF, and the figures are those of the last stage reached. Overflow is
from a global route with the level's layers (M2 to M6 in the partition, M2 to M7 at the
top), after 50 rounds of rip-up up to run P10 and T5 and after 10 rounds from then on.
Utilization counts cells, taps and macros over the core, so at the top it includes the four
partitions. The top reads the partition through its placed abstract, so its figures are
estimates until the partition's routed views exist.

From T9 on the top runs past placement. Its timing is then taken with the built tree, after
the repair of the stage reached: setup at SS, hold at FF. Overflow is the sum of the three
global-route passes, and router violations are those left by the detailed router. These
runs read interim partition views, written from the partition's tree database with
placement parasitics, because its routed views did not exist yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - change
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router violations
     - utilization (%)
     - cell area (um2)
   * - P1
     - output_port
     - first floorplan, core 133.38 x 131.22 um
     - stitching, stopped by the scan gate
     -
     -
     -
     -
     -
     - 47.1 at start
     - 2,018
   * - P2
     - output_port
     - core 135.0 x 132.84 um
     - detailed placement
     - -110.1
     - -1,385.3
     - -7.5
     - 0
     -
     - 48.4
     - 2,457
   * - P3
     - output_port
     - next netlist
     - detailed placement
     - -58.7
     - -266.3
     - -6.5
     - 0
     -
     - 48.2
     - 2,415
   * - P4
     - output_port
     - repair_timing, scan enable buffered, west pins on M4
     - detailed placement
     - +16.8
     - 0
     - -7.3
     - 0
     -
     - 48.4
     - 2,447
   * - P5
     - output_port
     - link pins from the channel to the east end
     - detailed placement
     - +11.3
     - 0
     - -6.9
     - 0
     -
     - 48.3
     - 2,441
   * - P9
     - output_port
     - port buffers after global placement
     - detailed placement
     - +26.2
     - 0
     - -8.4
     - 0
     -
     - 48.6
     - 2,493
   * - P10
     - output_port
     - the placer keeps none of its resizing
     - detailed placement
     - +17.0
     - 0
     - -7.8
     - 0 (68 after 10 rounds)
     -
     - 49.7
     - 2,680
   * - P11
     - output_port
     - chains looped at their tail
     - detailed placement
     - +17.0
     - 0
     - -7.8
     - 74 (10 rounds)
     -
     - 49.7
     - 2,680
   * - P12
     - output_port
     - first designed tree, three branches, banks on the south branch
     - clock tree (route stopped for P13)
     - +6.2
     - 0
     - +11.9 (FF)
     -
     -
     - 51.7
     - 3,044
   * - P13
     - output_port
     - bank branch, gates sized, one more buffer on the north and west branches
     - global route, stopped on overflow
     - +13.2
     - 0
     - +11.8 (FF)
     - 6,325 (30 rounds)
     -
     - 51.5
     - 3,009
   * - P14
     - output_port
     - delay cells for hold repair, hold margin 8 ps
     - global route, stopped on overflow
     - +13.2
     - 0
     - +8.0 (FF)
     - 20 (50 rounds)
     -
     - 50.7
     - 2,867
   * - P15
     - output_port
     - clock passes in global route, signal derate 0.20, repair at global route
     - final, extracted (trunk nets without parasitics, see the route record)
     - -4.7
     - -4.7
     - -5.0 (FF)
     - 0
     - 0
     - 51.0 before fill
     - 2,928 before fill
   * - P16
     - output_port
     - P15's routed database with its 17 trunk nets renamed apart from their buffers, final
       stage and views without the ECO
     - final, whole sign-off (FAIL: ir, slack, electrical, record)
     - -3.2
     - -3.2
     - -15.1 (FF)
     - 0
     - 0
     - 51.0 before fill
     - 2,928 before fill
   * - P17
     - output_port
     - ECO on a copy of P15's routed database, repair on extracted parasitics, whole block
       routed again
     - detailed route of the ECO, stopped at 788 violations in its ninth pass
     -
     -
     -
     - 0 (incremental)
     - 788 when stopped
     -
     -
   * - P18
     - output_port
     - link pins packed at the outer corner, credit capture beside its pin, a tie cell a pin,
       clock trunks for slew, clock passes again after the incremental route
     - repair at global route, then a router crash (output_port_closure.rst)
     -
     -
     -
     - 0
     -
     - 49.7 after placement
     - 2,693 after placement
   * - P19
     - output_port
     - link branch through three repeaters after the root
     - tree
     - +9.2
     - 0
     - +7.7
     -
     -
     - 50.8
     - 2,878
   * - P20
     - output_port
     - P19 with one more buffer on the north, west and bank branches; all passes again after
       repair in one session, then in a second session
     - global route after repair, router crash in the session of the repair
     - -190.4
     - -3,395.0
     - -0.5
     - 0
     -
     - 51.8
     - 3,058
   * - P22
     - output_port
     - link branch from the clk pin, leaf re-stitch of the chains, incremental route after
       repair again
     - global route after repair, stopped by the slack floor
     - -564.4
     - -12,645.4
     - -17.6
     - 0
     -
     - 51.8
     - 3,057
   * - P23
     - output_port
     - P22 with the link pins spread again (b1), and without the credit capture step and
       the tie cells as well (b2)
     - global route after repair, stopped by the slack floor
     - -117.3 (b2 -201.2)
     - -252.6 (b2 -201.2)
     - -17.7 (b2 -11.5)
     - 0
     -
     - 51.6 (b2 51.7)
     - 3,024 (b2 3,045)
   * - P24
     - output_port
     - P16's tree with the bank branch by column, the west tap split and the ring copy gate
       on the ring tap; detoured nets routed again in the route stage
     - see output_port_closure.rst
     - +61.4 at global route (estimate)
     - 0
     - -16.2
     - 0
     -
     - 51.7
     - 3,050
   * - P25
     - output_port
     - P24's tree database, derate 0.05 on M6 in the global route
     - global route after repair
     - -8.2
     - -16.2
     - -5.2
     - 0
     -
     - 51.5
     - 3,010
   * - P26
     - output_port
     - P24's tree database, no derate on M6 (output_port_closure.rst, M6 across the bank
       column)
     - detailed route pass 2, stopped: S1 repeated it
     - +4.1 at global route after repair
     - 0
     - +6.7
     - 0
     - 7,424 after pass 2
     - 50.9
     - 2,903
   * - P28
     - output_port
     - the strip in front of the western bank column's face at 45% density
     - route (make route-output_port), then S2
     - +8.4 after repair
     - 0
     - +8.7
     - 0
     - 0
     - 50.9
     - 2,896
   * - P29
     - output_port
     - ECO round on a copy of S2's routed partition, every wire routed again
     - ECO, routed clean after 12 passes
     - +9.7 (extracted)
     - 0
     - +7.8
     - 3 (changed nets alone)
     - 0
     - 51.0
     - 2,913
   * - S1
     - both
     - make signoff in a clean clone of 430c157 (output_port_closure.rst and
       routing_unit_closure.rst, Clean-checkout run S1)
     - partition route stopped on three markers, then continued by hand
     - +2.7 (partition, extracted)
     - 0
     - +6.9
     - 0
     - 3
     - 50.9
     - 2,903
   * - S2
     - both
     - release 1.0: P28's partition through make signoff at 1678cf3 (routing_unit_closure.rst,
       Run S2)
     - whole sign-off of both levels and own checks; not signed off (open items)
     - partition -21.9, top +7.9 (sign-off)
     - partition -40.5, top 0
     - partition +7.5, top +6.8
     - 0
     - 0 at both levels
     - partition 51.2, top 78.6
     - partition 2,896, top 5,510
   * - S3
     - both
     - one make signoff THREADS=6 on a fresh clone of 86211bc
     - partition through its views; the top was stopped in its repair stage, not finished
     - partition -21.9 (extracted, as S2)
     - partition -40.5
     - partition +6.0 (extracted, as S2)
     - 0
     - 0 (partition)
     - 50.9
     - 2,896
   * - P30
     - output_port
     - ECO round's repair on copies of S2's partition, global route of the changed nets three
       ways (alone, incremental, all signal nets named)
     - ECO global route, stopped
     -
     -
     -
     - 3, 30, 3
     -
     - 51.0
     - 2,913
   * - P31
     - output_port
     - route stage without the detour pass, on S2's repair database
     - route, clean after 20 passes
     - +69.0 (global route)
     - 0
     - -19.1 (global route)
     - 0
     - 0
     - 50.9
     - 2,896
   * - P32
     - output_port
     - ECO round with every signal net routed globally again, on a copy of S2's partition
     - ECO, clean after 14 passes
     - -0.6 (extracted)
     - -0.6
     - +7.0
     - 0
     - 0
     - 51.0
     - 2,913
   * - P33
     - output_port
     - as P32, slew repair aimed 30% under the limit
     - ECO, clean after 15 passes
     - -31.8 (extracted)
     - -68.2
     - +0.7
     - 0
     - 0
     -
     -
   * - P34
     - output_port
     - second round on P32's database keeping the unchanged wires, parasitics read
     - ECO, stopped at 44 markers
     -
     -
     -
     - 0
     - 44
     -
     -
   * - S4
     - both
     - one make signoff THREADS=6 on a clean clone of e078320 (routing_unit_closure.rst and
       output_port_closure.rst, Run S4)
     - whole sign-off of both levels and own checks; not signed off (open items)
     - partition -2.5, top -9.3 (sign-off)
     - partition -2.5, top -185.7
     - partition +8.4, top -5.5
     - 0
     - partition 0, top 0 (sign-off's check: 1 spot)
     - partition 51.3, top 78.7
     - partition 2,913, top 5,516
   * - P35
     - output_port
     - ECO round on a copy of S4's routed partition, repair aimed 25 ps over for setup and
       15 ps for hold
     - ECO, clean after 12 passes
     - +11.3 (extracted)
     - 0
     - +11.5
     - 0
     - 0
     - 51.1
     - 2,934
   * - T31
     - routing_unit
     - the same margins on a copy of S4's routed top
     - ECO, clean after 8 passes
     - -7.5 (extracted)
     - -44.0
     - +11.0
     - 0
     - 0
     - 78.4
     - 5,544
   * - S5
     - both
     - one make signoff THREADS=6 on a clean clone of 761c16d, ECO margins 25 and 15
       (routing_unit_closure.rst and output_port_closure.rst, Run S5)
     - whole sign-off of both levels and own checks; not signed off (data slew open)
     - partition +11.3 on outputs, +18.8 on registers; top +25.4 (sign-off)
     - 0 at both levels
     - partition +11.5, top +10.6
     - 0
     - partition 0, top 0 (sign-off's check: clean)
     - partition 51.1, top 78.4 (ECO stage)
     - partition 2,934, top 5,557
   * - T32
     - routing_unit
     - the router's check over S4's ECO database in a fresh session, then the marked nets
       routed again (routing_unit_closure.rst, The M4 spot in S4's top)
     - probe: 191 markers, then 0 after routing 95 nets again, then 80 in a second check
     -
     -
     -
     -
     - 191, 0, 80
     -
     -
   * - P36b
     - output_port
     - from S4's placement: a repeater halfway between the clock root and the south branch
       buffer, bank column buffers BUFx16f (output_port_closure.rst, Partition clock slew)
     - final; clock slew 11 pins over 60 ps (worst 64.3 ps)
     - -8.3 (ECO stage), -3.7 (final stage)
     - -12.0
     - +11.9 (ECO stage), -6.1 (final stage)
     - 0
     - 0
     - 51.0
     - 2,922
   * - P36c
     - output_port
     - P36b with bank column buffers BUFx24 and the tap trees' first buffer BUFx16f
     - final; clock slew 3 pins over 60 ps (worst 76.9 ps)
     - +25.3 (ECO stage), +27.3 (final stage)
     - 0
     - +12.4 (ECO stage), -6.9 (final stage)
     - 0
     - 0
     - 51.0
     - 2,925
   * - P37
     - output_port
     - P36c with every stage reading the SDC again after loading parasitics (output_port_closure.rst,
       The SDC read again with the parasitics)
     - final; sign-off's slack, clocks and electrical run on it; clock slew 3 pins over 60 ps
       (worst 72.2 ps)
     - +27.2 (ECO and final stage; sign-off +27.2, outputs +32.7)
     - 0
     - +11.5 (ECO and final stage; sign-off +11.9)
     - 0
     - 0
     - 51.0
     - 2,928
   * - P38
     - output_port
     - P37's ECO round with repair's maximum wire length at 100 um
     - ECO, stopped in detailed route: repair changed the same 433 cells and 834 nets as P37
     -
     -
     -
     - 0
     -
     -
     -
   * - P39
     - output_port
     - P37's tree database, BUFx2 and BUFx3 kept out of repair_design
     - ECO stage's start (routed, extracted): 272 slew misses (P37: 37), stopped
     - -8.9 (extracted)
     - -18.1
     - +4.0
     - 0
     - 0
     -
     - 2,895 at global route
   * - S6
     - both
     - one make signoff THREADS=6 on a clean clone of 14472b9 (output_port_closure.rst and
       routing_unit_closure.rst, Run S6)
     - whole sign-off of both levels and own checks; not signed off (top setup, data slew)
     - partition +27.2 on registers, +32.7 on outputs; top -12.8 (sign-off)
     - partition 0, top -275.9
     - partition +11.9, top +11.6
     - 0
     - partition 0, top 0 (sign-off's check: clean)
     - partition 51.0, top 78.4 (ECO stage)
     - partition 2,928, top 5,548
   * - P40
     - output_port
     - P37's routed database, the ECO round repairing slew 15% under the limit on its own
       global route, then SLVT twins for the drivers of the misses left (output_port_closure.rst,
       The round's own global route)
     - final; slew misses 16 after the round, 12 after the swaps (2 drivers)
     - +26.0
     - 0
     - +1.7
     - 0
     - 0
     - 51.1
     - 2,936
   * - P41
     - output_port
     - P40 at 20% under the limit
     - final; slew misses 8 after the round, 4 after the swaps (2 drivers); 1 input pin over 100
       ps at the final stage
     - +25.9
     - 0
     - -1.7
     - 0
     - 0
     - 51.2
     - 2,954
   * - P42
     - output_port
     - from P37's placement: P41 with hold repair after slew repair, a repeater beside the link
       gate and a buffer beside each bank clock pin
     - ECO round (its swap step stopped by an edited script), final stage without swaps;
       sign-off's electrical 4 pins over at SS; own clock slew 2 pins over 60 ps
     - +12.6 (sign-off +12.6)
     - 0
     - +13.7 (sign-off +14.3)
     - 0
     - 0
     -
     -
   * - T33
     - routing_unit
     - S5's routed top and partition views, the ECO round repairing slew 15% under the limit on
       its own global route (routing_unit_closure.rst, The ECO round's own global route at the top)
     - stopped at the end of the incremental route by ODB-0269 (a freed report file name)
     -
     -
     -
     -
     -
     -
     -
   * - T34
     - routing_unit
     - T33 at 20%, hold repair after slew repair, report names held for the session
     - final; slew misses 7 after the round, 6 after 30 swaps; 4 input pins over 100 ps at the
       final stage
     - -7.6
     - -20.1
     - +10.6
     - 0
     - 0
     - 78.5
     - 5,578
   * - T35
     - routing_unit
     - T34 with setup repair after slew repair, as in commit 2be189d
     - final; slew misses 7 after the round, 4 after 35 swaps; 2 input pins over 100 ps at the
       final stage (two ring nets between partitions)
     - +31.9
     - 0
     - +10.3
     - 0
     - 0
     - 78.5
     - 5,595
   * - S7
     - both
     - one make signoff THREADS=6 on a clean clone of 2be189d: the ECO round's repair on its own
       global route and the SLVT swaps (output_port_closure.rst and routing_unit_closure.rst,
       Run S7)
     - whole sign-off of both levels and own checks; not signed off (top setup on two credit
       inputs, 1 slew pin at each level)
     - partition +34.2 on registers, +31.6 on outputs; top -26.0 (sign-off)
     - partition 0, top -49.1
     - partition +8.9, top +12.5
     - 0
     - partition 0, top 0 (sign-off's check: clean)
     - partition 51.2, top 78.5 (ECO stage)
     - partition 2,955, top 5,600
   * - S8
     - both
     - one make signoff THREADS=6 on a clean clone of ccb5b22: the clock wires in the ECO round's
       global route, link and bank clock buffers, round margins (output_port_closure.rst, Run
       S8's partition; routing_unit_closure.rst, Run S8)
     - whole sign-off of both levels and own checks; partition signed off, top failing record
       only (S7's setup figure), trunk layers at both levels
     - partition +14.3, top +18.2 (sign-off)
     - 0
     - partition +10.4, top +6.5
     - 0
     - partition 0, top 0 (sign-off's check: clean)
     - partition 51.6, top 78.5 (ECO stage)
     - partition 3,021, top 5,664
   * - S9
     - both
     - make signoff THREADS=6 on a clean clone of ec3a1ef (ring-hop repeaters), given twice: the
       session ended in the top's detailed route, and the same command finished the run
       (output_port_closure.rst, Run S9's partition; routing_unit_closure.rst, Run S9)
     - whole sign-off of both levels and own checks; both levels signed off, trunk layers failing
       at both levels
     - partition +14.3, top +8.3 (sign-off)
     - 0
     - partition +10.4, top +10.1
     - 0
     - partition 0, top 0 (sign-off's check: clean)
     - partition 51.6, top 78.5 (ECO stage)
     - partition 3,021, top 5,652
   * - S10
     - both
     - make signoff THREADS=6 on a clean clone of 553e24e
     - cut off by the end of a session in the partition's route stage, not resumed
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - S11
     - both
     - make signoff THREADS=6 on a clean clone of 553e24e (clock guides moved to their layers),
       given once, uninterrupted (output_port_closure.rst, Run S11's partition;
       routing_unit_closure.rst, Run S11)
     - whole sign-off of both levels and own checks; both levels signed off (``lock`` N/A in the
       run, passed on its own on the same checkout), trunk layers failing at both levels
     - partition +14.3, top +5.5 (sign-off)
     - 0
     - partition +10.4, top +11.3
     - 0
     - partition 0, top 0 (sign-off's check: clean)
     - partition 51.6, top 78.5 (ECO stage)
     - partition 3,021, top 5,652
   * - S12
     - both
     - release 1.1: make signoff THREADS=6 RUN=S12 on a clean clone of 96b97b6 with the locked
       limits beside it (the clock-layer flow of P59 and T47, stand-alone hand-off SDC), given
       once, uninterrupted, then signoff --release at both levels (output_port_closure.rst, Run
       S12's partition; routing_unit_closure.rst, Run S12)
     - whole sign-off of both levels, SIGNOFF PASS in the run and in --release; own checks pass
       but trunk layers (partition 1 net 1.1 um and 2 leaves 8.2 um, top 39 nets 66.6 um and 54
       leaves 433.3 um)
     - partition +11.8, top +21.1 (sign-off)
     - 0
     - partition +7.2, top +11.0
     - 0
     - partition 0, top 0 (sign-off's check: clean)
     - partition 51.5, top 78.5 (ECO stage)
     - partition 3,019, top 5,651
   * - S13
     - both
     - release 1.2: make signoff THREADS=6 RUN=S13 on a clean clone of 48613af with the locked
       limits beside it (the top's tree of T52, the partition's best-round repair of P60e),
       given once, uninterrupted, then signoff --release at both levels (output_port_closure.rst,
       Run S13's partition; routing_unit_closure.rst, Run S13)
     - whole sign-off of both levels, SIGNOFF PASS in the run and in --release; own checks pass
       but trunk layers (partition 1 net 1.1 um and 2 leaves 6.2 um, top 16 nets 35.1 um and 4
       leaves 7.9 um)
     - partition +11.8, top +23.2 (sign-off)
     - 0
     - partition +7.2, top +10.8
     - 0
     - partition 0, top 0 (sign-off's check: clean)
     - partition 51.5, top 78.5 (ECO stage)
     - partition 3,019, top 5,637
   * - T36
     - routing_unit
     - S7's routed top and partition views, the round's hold repair with the setup margin,
       the credit paths reported at each repair (routing_unit_closure.rst, Clock wires in the
       ECO round's global route)
     - stopped in the detailed route: on the round's global route the clock nets had no
       parasitics, and a delay cell went on each of two credit inputs again
     -
     -
     -
     -
     -
     -
     -
   * - T37
     - routing_unit
     - T36 with the clock nets in the round's global route and their guides given back
       before the detailed route
     - final, sign-off's slack, electrical and clocks; 1 pin over 100 ps at SS
     - +0.7 (sign-off +0.7)
     - 0
     - +12.1 (sign-off +12.1)
     - 0
     - 0
     - 78.5
     - 5,586
   * - T38
     - routing_unit
     - T37 with the top's round aiming setup 40 ps over and slew 30% under the limit (commit
       76dfcd4)
     - final, sign-off's slack, electrical and clocks; 2 pins over 100 ps at SS on one ring hop
       between partitions
     - +19.9 (sign-off +19.9)
     - 0
     - +7.1 (sign-off +7.4)
     - 0
     - 0
     - 78.5
     - 5,660
   * - T39
     - routing_unit
     - from the floorplan on P43's partition views, stage scripts of ccb5b22 and a repeater on
       each ring hop between partitions (routing_unit_closure.rst, Ring hops between
       partitions)
     - final, sign-off's slack, electrical and clocks, record run; no slew pin
     - +8.3 (sign-off +8.3)
     - 0
     - +9.6 (sign-off +10.1)
     - 0
     - 0
     - 78.5
     - 5,652
   * - T40 to T44
     - routing_unit
     - S9's repair database, guides moved to their layers; clock nets routed first (T40), then
       trunks in a session of their own behind blockages with windows round pins (T41 to T44)
       (routing_unit_closure.rst, Clock trunk layers at the top)
     - T40 out of memory; T41 to T43 stopped on 1 to 16 markers; T44 clean, 31 trunk nets with
       46.5 um off M6/M7 in the trunks' session
     - -
     - -
     - -
     - -
     - 1 to 16 (T41 to T43), 0 (T44)
     - -
     - -
   * - T45
     - routing_unit
     - S9's repair database, route stage with the guides moved to their layers (commit
       553e24e's step)
     - route stage clean; clock wire off its layers 867.8 to 515.2 um on trunks, 586.0 to
       402.0 um on leaves
     - -
     - -
     - -
     - -
     - 0
     - -
     - -
   * - T46
     - routing_unit
     - S9's ECO database, the off-layer clock nets routed again on their own behind obstructions
       over their old strays, guides grown by 1.2 um (routing_unit_closure.rst, Clock nets
       routed again on their own after the ECO stage)
     - not clean after 30 passes (75 markers); 42 trunk nets with 261.5 um off, 47 leaf nets
       with 536.3 um off
     - -
     - -
     - -
     - -
     - 75
     - -
     - -
   * - P43
     - output_port
     - from S7's placement: the clock wires in the round's global route, a repeater beside the
       link gate, a buffer beside each bank clock pin below the column buffer, slew margin 30%
       on the round's global route (output_port_closure.rst, Clock wires in the round's global
       route, link and bank clock buffers)
     - final and views, sign-off's slack, electrical and clocks, record run; no slew pin, own
       clock slew within 60 ps
     - +14.3 (sign-off +14.3)
     - 0
     - +9.2 (sign-off +10.4)
     - 0
     - 0
     - 51.6
     - 3,021
   * - P44
     - output_port
     - S9's repair database, clock nets routed in detail first, then the signal nets
       (output_port_closure.rst, Clock trunk layers)
     - route stage, stopped on 1 marker; 15 trunk nets with
       127.2 um off M5/M6
     - -
     - -
     - -
     - -
     - 1
     - -
     - -
   * - P45, P46
     - output_port
     - trunks first behind blockages outside their pin windows, then the leaves
       with and without blockages
     - stopped in the leaves' route (over 8,000 markers): the
       router keeps a session's first blockages
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - P47, P48
     - output_port
     - trunks in a session of their own behind the blockages (windows 0.6 and
       0.35 um), leaves and signal nets in the next
     - trunks' session: 4 nets with 5.2 um off
       (P47), 1 net with 1.2 um (P48); after the signal nets 11 trunk nets with 64.7 um off and 1
       marker (P47)
     - -
     - -
     - -
     - -
     - 1 (P47)
     - -
     - -
   * - P49, P50
     - output_port
     - P47's trunk database, trunks marked FIXED (P49) or special (P50), then
       leaves and signal nets
     - P49: trunk wire off M5/M6 78.2 to 141.4 um; P50: the router
       stopped with signal 11
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - P51 to P58
     - output_port
     - S9's ECO database, the off-layer clock nets routed again on their own with every other
       wire kept: plain (P51), layer range M5-M6 (P52), obstructions over their old strays
       (P53, P54), guides grown by 1.2 um as well (P55, P56), the leaf with range M2-M4 (P57)
       and a third round (P58) (output_port_closure.rst, Clock nets routed again on their own
       after the ECO stage)
     - clean but P52 and P57 (router stopped); best P56: no trunk net off M5/M6, 1 leaf net
       with 4.4 um off; P58 3.6 um on that leaf
     - -
     - -
     - -
     - -
     - 0 (P51, P53 to P56, P58)
     - -
     - -
   * - P59
     - output_port
     - the route stage of 5050f84's flow with one trunk and leaf rule for flow and check, the
       supply straps barred to the clock passes, trunk guides grown by 1.2 um and two rounds of
       clock layer repair, on the repair database of a build of 5050f84 (output_port_closure.rst,
       Clock layers fixed in the route and ECO stages)
     - route, clean; before the repair 5 trunk nets with 6.3 um and 5 leaf nets with 8.1 um off,
       after it 2 trunk nets with 2.2 um and no leaf off (the same flow's build: 10 with 72.1 um
       and 5 with 9.1 um)
     - +48.0 (global route)
     - 0
     - -
     - 0
     - 0
     - -
     - -
   * - P59e
     - output_port
     - the ECO stage of the same flow on P59's routed database, two repair rounds after the
       round's detailed route
     - ECO stage, clean; 1 trunk net with 1.1 um and 2 leaf nets with 3.8 um off (S11: 10 with
       71.7 um and 3 with 4.5 um)
     - +10.5
     - 0
     - +5.9
     - 0
     - 0
     - -
     - -
   * - T47
     - routing_unit
     - route, ECO and final stages of P59's flow (no clock layer repair at the top) on the top's
       repair database of a build of 5050f84 (routing_unit_closure.rst, Clock layers in the
       route and ECO stages at the top)
     - final, clean; 43 trunk nets with 73.6 um and 48 leaf nets with 403.7 um off (S11: 68 with
       537.3 um and 51 with 414.9 um)
     - +18.6
     - 0
     - +11.3
     - 0
     - 0
     - -
     - -
   * - T48
     - routing_unit
     - T47 with every clock cell of the tree script that shares a spot moved 2 um along the arm
       (routing_unit_closure.rst, Clock stages spread along the arm)
     - route, clean; 45 trunk nets with 72.8 um and 53 leaf nets with 416.5 um off
     - +70.8 (global route)
     - 0
     - -
     - 0
     - 0
     - -
     - -
   * - T49
     - routing_unit
     - clock trunk stages stepped 8 um across the arm, sink clusters of at most 10 um, on S12's
       placed top (routing_unit_closure.rst, Leaves across the register files and hops between
       neighbours)
     - tree; 33 of 601 leaf nets still with a register on each side of a register file; stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - T50
     - routing_unit
     - stepped stages, no tap without registers, leaf sinks moved to their side of the register
       files, clusters of 25 um again
     - ECO, clean; 20 trunk nets with 35.9 um and 7 leaf nets with 23.2 um off; flat clk skew at
       the route stage 104.5 ps
     - +27.1
     - 0
     - +13.8
     - 0
     - 0
     - 78.52
     - 5,643.7
   * - T51
     - routing_unit
     - T50, leaf buffers copied, partition drivers 6 um out, every tree cell nearer than 6 um to
       its driver moved out to 8 um
     - route, clean; 22 trunk nets with 53.9 um and 7 leaf nets with 13.4 um off; ECO stopped
     - -5.2 (flat, SS)
     - -39.9
     - -4.7
     - 0
     - 0
     - -
     - -
   * - T52
     - routing_unit
     - T51 with only the clock gates stepped back from the root buffers, two pad stages on each
       clock
     - ECO, clean; 18 trunk nets with 35.8 um and 4 leaf nets with 5.7 um off; flat clk skew
       92.2 ps
     - +28.2
     - 0
     - +13.1
     - 0
     - 0
     - 78.52
     - 5,641.0
   * - T53
     - routing_unit
     - ECO stage of T52 again, with the clock layer repair (best round kept) on at the top for
       that stage
     - ECO, clean; the three rounds left 43.5, 63.5 and 77.9 um of trunk wire off, so the
       state before them was kept: T52's figures exactly
     - +28.2
     - 0
     - +13.1
     - 0
     - 0
     - 78.52
     - 5,641.0
   * - P60
     - output_port
     - the clock layer repair keeps its best round and runs after the marker nets' reroute, route
       stage on a copy of S12's repair database (output_port_closure.rst, Best round of the
       clock layer repair kept)
     - route, clean, as S12 in every figure; three equal repair rounds, round 3 kept: 2 trunk
       nets with 2.2 um off, no leaf off
     - +48.0 (global route)
     - 0
     - -
     - 0
     - 0
     - 50.88
     - 2,899
   * - P60e
     - output_port
     - the ECO stage of P60's flow on P60's routed database
     - ECO stage, clean; repair round 2 of 3 kept (S12 kept round 3): 1 trunk net with 1.1 um
       and 2 leaf nets with 6.2 um off (S12 8.2 um)
     - +11.8
     - 0
     - +6.5
     - 0
     - 0
     - 51.54
     - 3,019
   * - P60w
     - output_port
     - runs/trials/wire_restore.tcl on S12's routed database: one repair round routed, taken
       back from the copies and routed again
     - every wire and guide as read, drt's check 193 markers before and after, the round again
       the same; fails with the restore of the wires left out (P60w3)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - P60o
     - output_port
     - obstructions and layer ranges given to the detailed router after its first run in a
       session, on S12's routed database
     - neither reaches the router until pin_access reads the design again
     - -
     - -
     - -
     - -
     - 8, 0, 1 (the three obstruction tests)
     - -
     - -
   * - P61e, P61f
     - output_port
     - P60e with the design read again (pin_access) before each repair round's detailed route
       (P61e); the two leaves of P60e's database routed again in a fresh session (P61f)
     - both stopped: DRT-1231, no access point for a scan flop's SE pin
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - P27
     - output_port
     - P26's tree database, derates 0.45 on M2 and 0.35 on M3 as well
     - global route before repair, stopped
     - -231.3
     - -10,766.3
     - -120.5
     - 0
     -
     -
     -
   * - E1
     - output_port
     - ECO on a copy of P16, incremental global route, changed nets without wires
     - detailed route stopped at 613,870 violations at 30% of its first pass
     -
     -
     -
     -
     -
     -
     -
   * - E2
     - output_port
     - 40 nets without wires on a copy of P16, every other net without guides
     - detailed route, 5 passes, clean
     -
     -
     -
     -
     - 0
     -
     -
   * - T1
     - routing_unit
     - first floorplan
     - floorplan, stopped by MPL-0005
     -
     -
     -
     -
     -
     -
     -
   * - T2
     - routing_unit
     - west partition pins on M4 alone
     - stitching, stopped on a chain end
     -
     -
     -
     -
     -
     - 76.6 at start
     - 3,542
   * - T3
     - routing_unit
     - synchronizer rule by name
     - detailed placement
     - -104.0
     - -818.1
     - +12.0
     - 0
     -
     - 77.7
     - 4,763
   * - T4
     - routing_unit
     - views without insertion, link pins reversed at the corner
     - detailed placement
     - -118.1
     - -1,118.4
     - +12.1
     - 0
     -
     - 77.5
     - 4,577
   * - T5
     - routing_unit
     - port buffers after global placement
     - detailed placement
     - -163.4
     - -14,739.1
     - +12.2
     - 0
     -
     - 77.8
     - 4,829
   * - T6
     - routing_unit
     - the placer keeps none of its resizing
     - detailed placement
     - +14.6
     - 0
     - +12.1
     - 1,999 (10 rounds), 75 (50 rounds)
     -
     - 77.9
     - 4,931
   * - T7
     - routing_unit
     - scan pins at the south arm mouth, chains looped at their tail
     - detailed placement
     - +14.6
     - 0
     - +12.2
     - 1,322 (10 rounds)
     -
     - 77.8
     - 4,906
   * - T8
     - routing_unit
     - ring nets bent into the channels, routing derate 15%
     - detailed placement
     - +14.6
     - 0
     - +12.2
     - 0 (10 rounds)
     -
     - 77.8
     - 4,887
   * - T9
     - routing_unit
     - designed clock trees, three-pass global route, interim partition views
     - global route, stopped by a removed router option (DRT-0509)
     - +5.0
     - 0
     - +1.1 (FF)
     - 1 (trunk pass)
     -
     - 78.6
     - 5,756
   * - T10
     - routing_unit
     - tree on M3 resistance, leaf pass clock range to M5, interim partition views
     - final database and SPEF, GDS stopped on the missing partition GDS
     - -60.1
     - -20,545.7
     - -8.7 (FF)
     - 1 (trunk pass)
     - 0
     - 93.5 with fill
     - 5,826 before fill
   * - T11
     - routing_unit
     - tree and routing again from the T10 placement against P15's views, clock nets named
       apart, slack floor at global route 60 ps, 36 ring bend nets renamed before the final
       stage, no ECO
     - final, whole sign-off (FAIL, see first_full_pass.rst)
     - -55.7
     - -16,715.1
     - -22.3 (FF)
     - 1 (trunk pass)
     - 0
     - 93.5 with fill
     - 21,759 with fill
   * - T21 to T27
     - routing_unit
     - arm trunks, partition balance, head select and output link drivers, on T11's
       netlist and P16's views (routing_unit_closure.rst)
     - global route (T27 decided)
     - +9.8
     - 0
     - +6.3 (FF)
     - 0
     -
     -
     -
   * - T30
     - routing_unit
     - scan ports and leaf re-stitch, tie cells, arm trunks and head select of T27, bump-fed
       M8/M9 mesh, two-stage route, against P16's views; ECO round stopped, final stage on
       the routed database by hand
     - final, whole sign-off (routing_unit_closure.rst)
     - -10.3
     - -401.7
     - +5.4 (FF)
     - 0
     - 0
     - 93.5 with fill
     - 21,759 with fill

Runs P6 to P8 repeated P5 on later netlists (+15.5, +34.2 and +5.2 ps, no overflow).
A partition run takes about 6 minutes on 8 threads (floorplan 1.5, placement 3.5, views
1), and a top run about 7 (floorplan 1, placement 5.5, of which 2.2 are the global route).

The records:

* ``output_port_floorplan.rst``: the partition's size, bank columns and pin sides
* ``output_port_scan_gate.rst``: the gate on unconstrained endpoints, seen to fire
* ``output_port_place_timing.rst``: the arbitration loop and the repair sequence
* ``output_port_clock_tree.rst``: the partition's clock trunk, the bank branch and the
  delay cells for hold repair
* ``output_port_route.rst``: the clock layers in global routing, congestion and the
  routed results
* ``output_port_eco.rst``: repair on extracted parasitics after detailed routing
* ``routing_unit_floorplan.rst``: the die, the chain ends, the partition view, the
  corner runs and the ring bends
* ``routing_unit_route.rst``: the top's clock trees, the routing passes and the routed runs
* ``output_port_eco.rst``: the ECO stage on extracted parasitics and its trial (P17)
* ``first_full_pass.rst``: the whole sign-off of both levels on P16 and T11
* ``output_port_closure.rst``: the partition's closure runs P18 to P43, E1, E2, S1, the
  partitions of S4 to S9 and S11 to S13, the trunk-layer trials P44 to P59e, and the repair's
  best round and the router tests P60 to P61f
* ``routing_unit_closure.rst``: the top's closure runs T21 to T27, the routed run T30, the
  release run S2, runs S4 to S9 and S11 to S13, the router-check probe T32, the ECO probes T33 to T38, the
  ring-hop probe T39 and the trunk-layer trials T40 to T53
* ``routing_unit_power.rst``: the top's grid fed at the bump pads
* ``scan_restitch.rst``: top-level scan ports and the chains stitched by clock leaf
* ``mutants.rst``: mutant survivors at both levels, the grant-table case and the ring run's
  register coverage
* ``handoff.rst``: what the hand-off holds and how it was checked
* ``signoff_runs.rst``: the clean-checkout runs S2, S9, S10, S11, S12 and S13 and what each changed
* ``trials/clock_reroute.tcl``: the script of the trunk-layer trials P51 to P58 and T46,
  ``trials/clock_stage_step.tcl`` the change of T48 and ``trials/wire_restore.tcl`` the check
  of the repair's undo, P60w (none is part of the flow)
* ``trials/clock_balance.tcl``: the top's mean register and partition pin latencies on a
  routed database, for the pad settings; ``trials/arm_track_use.tcl`` and
  ``trials/track_use_picture.py`` the picture of an arm's M2 to M4 track use and leaf clock
  wire, ``t52/arm_track_use.png`` (S12 and T52, east arm above the west arm)

``s2/``, ``s4/`` to ``s9/`` and ``s11/`` to ``s13/`` hold excerpts of those runs' sign-off, own
checks and hand-off manifest, and ``s4/`` to ``s9/`` and ``s11/`` to ``s13/`` those runs' pictures; ``p43/`` and ``t39/`` the lines of those
probes' record runs.
``output_port.png`` and ``routing_unit.png`` show the routed layouts of run S2, M3 to M7
only (M3 green, M4 orange, M5 purple, M6 blue, M7 yellow), drawn from the GDS by
``scripts/layout_picture.py``.
