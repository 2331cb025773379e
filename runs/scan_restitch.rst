Scan chains re-stitched by clock leaf
=====================================

Until now the chains were stitched once, by angle about a centre point, right after
global placement. At the top, chain 12p+i ran from ``scan_in[12p+i]`` through the top's
own flops into ``scan_in[i]`` of partition p. That rewired 48 partition pins that the RTL
connects to top ports, so sign-off's ``equiv`` and ``rtl`` of the top failed on their
``macros`` items. The angular order also made neighbours on a chain hang on different
leaves of the clock tree, often below different clock gates. Every such step sees the
skew between two leaves and the derates on the clock paths that they do not share, and
hold repair then puts a delay cell on the scan input. In the top's tree stage of run T11,
3,738 of the 6,617 hold buffers feed scan inputs.

We made three changes (design review, scan ports). The partitions' scan pins now keep
their own top ports, and the top's flops have 16 chains on the new ports ``scan_in_top``
and ``scan_out_top``, declared in the RTL with the outputs tied low. After the tree is
built, ``restitch_by_clock_leaf`` stitches every chain again, leaf after leaf on a short
path, and writes ``4_cts.scan``. A step onto a later clock counts 5 um of wire for each
ps. The placement stitch stays, so that placement and its repair see scan nets.

Runs
----

P18 and P19 are the partition's tree stage on a copy of the placed database of the first
full pass, with the flow scripts of the day, which hold the trunk changes made since P16.
P18 has no re-stitch. P19 has these lines after the tree figures in ``flow/cts.tcl``:

.. code-block:: tcl

   restitch_by_clock_leaf $scan_chains $scan_centre $scan_sweep_from $scan_leaf_weight $results/4_cts.scan
   estimate_parasitics -placement

T12 and T13 are the top, synthesized from the RTL with the new ports, then floorplan and
placement (the congestion estimate's global route left out) against the partition views
of P16. T12's tree stage has no re-stitch and T13's has it. Every run used 2 threads.

The partition's re-stitch reads:

.. code-block:: text

   scan: chain 0 on clk, 208 flops on 13 leaves, latest step +0.8 ps, port:scan_in[0] to port:scan_out[0]
   scan: chain 11 on ring_clk, 189 flops on 16 leaves, latest step +3.6 ps, port:scan_in[11] to port:scan_out[11]
   scan: 69 cells left driving nothing removed
   [INFO RSZ-0046] Found 1057 endpoints with hold violations.

The 69 cells are repair buffers left on the old scan nets. At the top 561 went.

Results
-------

Hold buffers are those that ``repair_timing -hold`` inserted in the stage's two rounds.
A buffer feeds a scan input when the buffers after it lead to an SI pin.

.. list-table::
   :header-rows: 1

   * - figure
     - P18
     - P19
     - T12
     - T13
   * - hold buffers at the tree stage
     - 1,310
     - 1,066
     - 6,769
     - 3,430
   * - of them feeding scan inputs
     - 279
     - 35
     - 3,612
     - 254
   * - scan wire from flop to flop (um)
     - 5,859
     - 5,049
     - 34,465
     - 18,770
   * - scan steps over 20 um
     - 17
     - 14
     - 309
     - 40
   * - setup WNS / TNS at SS (ps)
     - -9.5 / -20.1
     - -13.4 / -53.7
     - -26.8 / -223.9
     - -21.8 / -38.7
   * - hold WNS (ps)
     - +7.7
     - +8.0
     - +8.0
     - +8.0

In the first full pass the partition's tree stage took 1,291 hold buffers, 258 of them on
scan inputs. P18 takes 19 more with the trunk changes made since.

Where the partition's remaining scan hold endpoints come from, we counted on its tree
database before repair, with the 8 ps margin of the repair. The old order left 264 scan
inputs under it. The leaf order alone left 38, and with the latency weight 27. Of those,
10 are the first flops of chains, whose ``scan_in`` has a minimum input delay of 0 from the
mean clock arrival, and 17 are steps between leaves that miss by less than 8 ps. No step
within a leaf misses.

P19's setup WNS and TNS are worse than P18's on the same path, from
``u_arbiter.credit_q`` to ``credit_level[6]``. The re-stitch puts the SI pin of
``link_valid`` straight on that flop's output net, where before the scan load sat behind a
repair buffer. This is left to the repair of the later stages. At the top the re-stitch
left setup better (TNS -38.7 against -223.9 ps), which we have not traced.

The chains come out as follows. In the partition, the 11 ``clk`` chains hold 192 to 208
flops and the ``ring_clk`` chain 189. At the top, the 14 ``clk`` chains hold 426 to 452
and the two ``ring_clk`` chains 235 and 247.

Checks
------

Sign-off's ``lock``, ``design``, ``equiv`` and ``rtl`` were run on a copy of the top's
configuration whose files point at T13's synthesized netlist and tree database:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 27 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out_top[0], scan_out_top[1], scan_out_top[2], scan_out_top[3], scan_out_top[4] and 11 more
   PASS  rtl          6 of 6 items passed, 32 s

Both ``macros`` items read "6572 of 6572 macro inputs proved equal", the partitions'
``scan_in`` pins among them. ``bench`` passes on the RTL with the testbench unchanged.

The scan shift simulation flushed every chain of P19's and T13's tree-stage netlists, the
top with P19's netlist in all four places:

.. code-block:: text

   output_port: 12 of 12 chains pass, 497 shift cycles
   routing_unit: 64 of 64 chains pass, 1089 shift cycles

On the bad cases it fails on the chains that are cut and on no other, ``scan_in[5]`` in the
partition, and ``scan_in_top[3]`` and the pass-through ``scan_in[17]`` at the top. The
top's case leaves every pin on ``scan_in[17]`` open, so it names no buffer of the run.

The floorplan check now expects the 16 top chains on their own ports and the 48
pass-through chains. After the tree the same script reads ``4_cts.odb`` and
``4_cts.scan`` (``make check-scan-LEVEL``) and follows buffers, hold delay cells and
inverters between a QN and the next SI. Hold repair puts ``HB4xp67`` cells there, and
walking back from every SI pin meets 244 of them at the top and 26 in the partition. The
check as it stood, which followed buffers alone, fails when pointed at T13's tree database
in place of its placement:

.. code-block:: text

   FAIL  scan: chains connected in order: {0: u_input_south.link_cell\[193\]$_DFF_P_ is not fed from scan_in_top[0]} ...

The tree-stage check passes on both levels, and it finds as many inverting chains as the
scan shift simulation:

.. code-block:: text

   output_port   info  scan: 4 of 12 chains invert from port to port, inverters on the chains: 0
   routing_unit  info  scan: 9 of 16 chains invert from port to port, inverters on the chains: 0

Its bad cases fail as they must. On P19's tree database with an inverter put into chain 2
and chain 5 cut, it fails on chain 5 alone and counts the one inverter. On T13's with two
pass-through chains cut, it reads:

.. code-block:: text

   FAIL  scan: chains connected in order: {u_port_east/scan_in[3] is not fed from scan_in[3]} {u_port_west does not reach scan_out[20]}

The four-state reset check on T13's tree netlist now reports ``scan_out_top`` with the
other scan outputs as data and passes:

.. code-block:: text

   routing_unit: 9 of 9 control outputs known after reset

The scan shift and four-state runs above used netlists that ``make sim-netlist-LEVEL``
now writes from the tree stage. In short:

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - floorplan check, T13 placement
     - 36 pass, 4 fail (chain count, length and ends)
     - 40 of 40 pass
   * - scan check, T13 tree database
     - fails on chains connected in order
     - 12 of 12 pass
   * - scan check, P19 tree database
     - not run
     - 12 of 12 pass
   * - four-state reset check, T13 tree netlist
     - 9 of 10 control outputs known
     - 9 of 9 known

Open
----

Neither level was routed, so no whole sign-off ran on the new chains, and the timing above
uses placement parasitics. The ``sdc`` check, which would read the new ports' shift
budgets, needs a routed layout. The tree-stage scan check has run on T13 and P19 alone and
not yet as part of ``make signoff``.
