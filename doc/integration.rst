Integration notes
=================

The routing unit reaches the fabric array as one hardened block, placed 48
times in the mesh. Its outline is a 330.48 um square, and it is placed at R0
only. Mirroring would move the east pins to
the west edge and break the direction names of the links. The pins and their
protocol are in :doc:`interface` and the register ring in :doc:`registers`.

Hand-off
--------

``make handoff`` builds these views from a clean checkout into
``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - contents
   * - GDS
     - ``routing_unit.gds``, the routed top with the four ``output_port``
       copies merged
   * - LEF
     - ``routing_unit.lef``, abstract of the top: outline, signal pins,
       obstructions and the supply pins
   * - Liberty
     - ``routing_unit_SS.lib``, ``_TT`` and ``_FF``, each written in its own
       session, and the partition's three views
   * - netlist
     - final Verilog of both levels
   * - SPEF
     - both levels, one file each, since the kit has one set of extraction
       rules
   * - SDC
     - ``routing_unit_func.sdc`` and ``routing_unit_shift.sdc`` with
       ``grade.tcl``, which they read
   * - trunk-layer report
     - clock wire length by layer for every clock net at both levels, from
       ``make clock-trunks-LEVEL``
   * - register map
     - ``registers.rst``

The kit supplies its SRAMs as abstract views only, so the GDS contains no
layout for the 32 SRAM instances (16 ``fakeregfile_64x64`` at the top and
4 ``fakeram7_64x256`` in each partition).

Pins
----

Each direction's links use its own edge. The input link sits in the middle of
its edge and the output link near the clockwise end of that edge.

.. list-table::
   :header-rows: 1
   :widths: 34 14 34 18

   * - pins
     - edge
     - place
     - layers
   * - ``east_in_*``
     - east
     - middle
     - M4, M6
   * - ``east_out_*``
     - east
     - near the south-east corner
     - M4, M6
   * - ``west_in_*``
     - west
     - middle
     - M4, M6
   * - ``west_out_*``
     - west
     - near the north-west corner
     - M4, M6
   * - ``north_in_*``
     - north
     - middle
     - M5, M7
   * - ``north_out_*``
     - north
     - near the north-east corner
     - M5, M7
   * - ``south_in_*``
     - south
     - middle
     - M5, M7
   * - ``south_out_*``
     - south
     - near the south-west corner
     - M5, M7
   * - ``ring_*``
     - south-west corner
     - at the corner
     - by edge, as above
   * - ``clk``, ``rst_n``
     - south
     - middle
     - M5, M7
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     -
     - M5, M7

``D_in_credit`` sits with the input link of D and ``D_out_credit`` with its
output link. Between two neighbours the two ends of a link are therefore not
opposite each other. A unit's ``east_out`` pins are near its south-east corner
and the east neighbour's ``west_in`` pins are in the middle of its west edge,
so the run between them moves about 100 to 180 um along the edge. The same
holds for the other three directions.

Timing at the boundary
----------------------

The budgets are the specification's. Each port is driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports
     - mode
     - input delay
     - output delay
   * - input links and their credits (``D_in_*``)
     - ``func``
     - 450 ps
     - 450 ps
   * - output links and their credits (``D_out_*``)
     - ``func``
     - 650 ps
     - 650 ps
   * - ring (``ring_in_*``, ``ring_out_*``)
     - ``func``
     - 5 ns
     - 5 ns
   * - scan (``scan_in``, ``scan_out``)
     - ``shift``
     - 4 ns
     - 4 ns

A link runs from one unit's output pins to its neighbour's input pins. The
650 ps output delay covers the run and the neighbour's input path, and the
450 ps input delay covers the sender's output path and the run. Together they
claim 1,100 ps of a 1,000 ps cycle, so with both units at their budgets the
run between the pins has 100 ps, and the clock skew between the two units
comes out of it. The units' real output and input paths are given in the
timing reports.

Clocks and resets
-----------------

``clk`` (1.0 GHz) enters in the middle of the south edge and ``ring_clk``
(100 MHz, asynchronous to ``clk``) at the south-west corner. All units run on
one ``clk``. The insertion from the ``clk`` pin to the unit's registers is at
most 595 ps with a skew within 100 ps, and the measured figure is in the
clock report for balancing the array's tree. In ``shift`` mode both clocks run
at 10 ns.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and must be held low
for at least 40 ns, alone or together. Each unit synchronizes them into both
of its clock domains. ``rst_n`` is the fabric's core reset and must reach both
ends of every link in the same cycles. No cell can cross a link between two
units until it has passed a unit's pipeline, so a difference of one cycle in
the release between units does no harm. A line card on the mesh edge can
send from the first cycle allowed, so the chip must release ``rst_n`` from a
flop on ``clk`` and deliver it in time for the synchronizers of all units and
line-card ports to see it at the same edge.

After each core reset ``NODE_POSITION`` is 0, ``ROUTE_MODE`` is 0x1 and
``CREDIT_LIMIT`` is 64. A unit routes as if it stood at node (0, 0) until its
position is written, so the chip's controller must write ``NODE_POSITION`` in
each unit before the line cards send cells. A ``clk``-domain register can be
written only after the first counter copy that follows the core reset, and
earlier frames come back with the error flag. A write takes effect within
8 ``ring_clk`` periods, and a read whose header follows the write's last word
by 20 periods or more returns the new value.

Register ring
-------------

The ring passes five nodes inside the unit, in the order top, east, north,
west, south, selected by hop counts 0 to 4. A frame with a larger hop count
passes all five and returns at ``ring_out`` with the reply flag clear. In a
chain of units it would reach only the first three nodes of the next unit, so
each unit needs a separate ring segment from the chip's ring controller. The 5
ns budgets at ``ring_in`` and ``ring_out`` add up to one ring period, and the
controller must meet them at both pins.

Power
-----

VDD and VSS are on M9. The drop is analysed with the chip's bump array as the
feed, and the chip must provide bumps at least as dense. The VDD and the VSS
bumps each sit on a 50 um grid, the two grids offset by 25 um, and each bump is
a 16 um pad fed through source points along the M9 straps under it. The static
drop inside the unit, from the bump pads to any cell, is within 3% of the
supply (2.5% at the top and 0.5% in the partitions). The drop in the package
and bumps is the chip's.

The SRAMs are taken at 4 mW each, 128 mW for the 32 of them. The logic power
is the sign-off power figure, measured on the testbench's workload at 1.0 GHz.

Estimates
---------

The following figures rest on estimates and are marked so in the reports.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - figure
     - rests on
   * - timing through the SRAMs
     - the kit's typical-only SRAM views, with a 10% derate
   * - SRAM power
     - 4 mW per SRAM, assumed, not taken from the views
   * - SRAM layout in DRC and LVS
     - abstract views, since the kit has no SRAM layout
   * - outline and pin positions
     - the first floorplan, until the floorplan from the first synthesis
       replaces it and the outline is fixed at RTL freeze
   * - partition link and arbitration budgets
     - first figures, until placed figures of the top replace them
   * - logic power
     - the testbench's workload activity, not traffic on the chip
