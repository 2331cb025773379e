Routing unit: die, arms and the corner runs
===========================================

Size
----

The die is square, with the four partitions in the quadrants, a 10 um channel round the
edge and a cross of arms between the partitions:

.. list-table::
   :header-rows: 1

   * - item
     - size (um)
   * - partition outline
     - 137.16
   * - edge channel, twice
     - 20.0
   * - arm width
     - 36.16
   * - die, 2 x 10 + 2 x 137.16 + 36.16
     - 330.48

The arm is 36.16 um instead of 36 so that the die is a whole number of sites (6,120) and
rows (1,224), and a multiple of 2.16 um, which keeps the register files on row edges and M4
tracks. Our own logic is 20,618 cells (3,515 um2 after the scan swap) and 16 register files
(3,745 um2), which fill about 21% of the 33,966 um2 left outside the partitions. The
placement density is set to 0.55 so that the input ports stay in their arms.

Register files stand four to an arm. In the east and west arms they form a row across the
middle with 18 um between them, since the rows between two macros must be 14 um long to
hold a tap, and their pins face the centre. In the north and south arms they stack against
the west side of the arm, 2 um off the partition, with the pins facing the 21 um lane of
logic on the other side, so that no short row is left beside them.

Scan chain ends
---------------

The first placement stopped in stitching:

.. code-block:: text

   Error: place.tcl, 26 scan: every flop of chain 35 crosses from another domain

The stitcher then refused to end a chain on any flop whose input cone reached another clock
domain within six gates. Chain 35 is the ring chain of the north partition's sector, and
every flop in it was a counter copy of the ring node, which takes held data from the core
domain. Those are not synchronizer stages. The rule now matches the first stage of the
synchronizer wrapper (``sync_cell``) by name, and check_floorplan holds every chain end to
the same rule.

Partition view
--------------

With the first placed views the worst top path read -104 ps, from ``u_port_west/link_cell``
to ``west_out_cell``, and the partition's output arc came out at -240 ps:

.. code-block:: text

   0.00    0.00 ^ u_port_west/clk (output_port)
   -240.34 -240.34 v u_port_west/link_cell[23] (output_port)

``write_timing_model`` had written the delay through the partition's unbuffered clock
gates, 394 ps, as ``max_clock_tree_path``, and the top's ideal timing subtracts it from every
output arc. With the value set to zero the same path read -498 ps, so the first figure was
400 ps too good. A placed view now carries no insertion, and the views after the clock tree
will carry the real one.

Corner runs
-----------

The output links of the east and west copies leave the partition on its south side and
turn the corner in the edge channel to their own edge. At first the die pins took the bits
in order from the corner outwards on both sides, so bit 0 had the longest run (over 140 um)
and the tail bits the shortest. The die pins now take the bits in reverse order of their
distance from the corner, so every run is about 80 um. The north and south pins stand
straight across from the partition's pins.

The repeaters on those runs then landed far from the wires. Buffers that the placer keeps
from its timing-driven rounds, and the port buffers placed with the rest, are pushed out of
the edge channel by its soft blockage, so a 90 um run went down the west channel to the
west arm and back (450 um of wire, six BUFx12f). The port buffers are now added after
global placement, and the placer keeps none of its resizing, so that ``repair_design``
buffers the runs where they lie.

With the placer keeping no resizing (T6) the top met timing, and the congestion estimate
showed what the repeaters still do wrong:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              829600        191835           23.12%             5 /  0 / 575
   M3             1014277        319633           31.51%             1 /  6 / 784
   Total          4523272       1019606           22.54%            12 / 13 / 1999

Of the 1,999 overflows, 1,741 lie over partitions, where M2 to M6 have no capacity at the
top. They come from seven nets, each about 240 gcells long: five ``ring_out`` bits from
``u_port_south`` to the ring pins at the south-west corner, and ``scan_in[15]`` and
``scan_in[39]``. ``repair_design`` spaces its repeaters along the straight line between the
pins, across the south-west partition, and legalization then puts neighbouring repeaters on
opposite sides of it, so the wire between them has to cross it on M2 to M6.

For scan we moved the pins and the chain order. The scan pins now sit at the sides of the
south arm mouth, and every chain runs out from its tail and back, so it starts and ends at
the centre and the scan wires run up the arm (T7). That removed the two scan nets. The five
ring nets remain, with 1,196 of the 1,322 overflows of T7, and are the first thing to
mend before routing. The rest is spread over the centre and the arms at 5 to 7 a net on
the source buses.

Ten rounds of rip-up make a pessimistic estimate. The T6 database, routed globally again
with 50 rounds in a scratch session, ended at 75 overflows after 38 minutes, because the
router found the detours round the partition:

.. code-block:: text

   Total          4523272       1215303           26.87%             3 /  4 / 75
   [INFO GRT-0018] Total wirelength: 785996 um

The detours cost 19% more wire than the 663,506 um of the 10-round estimate, so the
repeaters still belong along the channel.

Ring bends and the corner gcells
--------------------------------

T7 left the five ring nets across the south-west partition. The ring pins sit on the west
edge at the south-west corner and the far ends near the centre: the ``ring_out`` pins of
``u_port_south`` on its east edge at y = 138 um, the loads of ``ring_in`` in the south arm
and those of ``ring_rst_n`` at the west side of the centre. The straight line between the
ends of each net runs across the partition, and ``repair_design`` spaces its repeaters on
it. Traced from the partition pin, one ``ring_out_valid`` chain in T7 went from the west
arm to the south arm, back to the west arm and then down through the partition:

.. code-block:: text

   net41709: wire43249(BUFx6f_ASAP7_75t_L)@79.002 149.445
   net43249: wire43248(BUFx6f_ASAP7_75t_L)@73.17 7.425

The top's own placement step (``flow/routing_unit/place.tcl``, sourced by the placement
stage ahead of repair) now buffers every ring net at the bends of its channel route before
``repair_design`` sees it. The bends are at the foot of the south arm in the south channel
(160.0, 5.0) and at the top of the south arm (160.0, 150.2), just east of the register file
stack. A net gets a bend only while a straight run from its driver to a load would pass
inside a partition, and it takes the reachable bend nearest its loads, so ``ring_out`` and
``ring_in`` get one and ``ring_rst_n`` two:

.. code-block:: text

   ring: 36 bend buffers at (160.02, 5.00) (160.02, 150.16)

``repair_design`` then spaces its repeaters along the channel, and the five long overflows
went away (T8). What was left, 112 after 10 rounds and 98 after 30, sat at two places: the
inner corners of ``u_port_east`` and ``u_port_north`` at x = 183.4 um, where the source buses
of the north and south input ports turn into the east arm along the partition edges. The
partition edge cuts the gcells beside it, and with the 25% derate those gcells kept one or
no track:

.. code-block:: text

   comment: capacity:1 usage:11 overflow:10
   bbox = (182.9700, 146.4900) - (183.5400, 147.0600) on Layer -

A shifted gcell grid (``-grid_origin``) changed nothing. A derate of 15% on every layer routed
the same placement with no overflow after 10 rounds, and with 4.5% less wire, since the
router no longer detours round the corners. Total usage is 19%, so the lighter derate still
leaves the detailed router room.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (10 rounds)
     - wire length (um)
     - WNS (ps)
   * - T7
     - scan pins at the south arm mouth
     - 1,322
     - 652,160
     - +14.6
   * - T8a
     - ring nets bent into the channels
     - 112 (98 after 30 rounds)
     - 647,553
     - +14.6
   * - T8
     - derate 15% instead of 25%
     - 0
     - 618,556
     - +14.6

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ps)
     - overflow
   * - T3
     - first placement
     - -104.0 (the view's artefact)
     - -818.1
     - 0
   * - T4
     - views without insertion, link pins reversed at the corner
     - -118.1
     - -1,118.4
     - 0
   * - T5
     - port buffers after global placement
     - -163.4
     - -14,739.1
     - 0
   * - T6
     - the placer keeps none of its resizing
     - +14.6
     - 0
     - 1,999 (10 rounds)
   * - T7
     - scan pins at the south arm mouth, chains looped at their tail
     - +14.6
     - 0
     - 1,322 (10 rounds)
   * - T8
     - ring nets bent into the channels, derate 15%
     - +14.6
     - 0
     - 0 (10 rounds)
