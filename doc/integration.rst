Integration notes
=================

The routing unit goes to the fabric array as one hardened block, and the array
places it 48 times to form the mesh. Each unit talks to its four neighbours
over cell links on its four edges, takes one ``clk`` and one ``ring_clk``, and
is configured over a register ring of its own. This page is for whoever
places the units, wires the links between them, and builds the clock, reset,
power and test networks above them. The protocol at the pins is in
*Interface*, and the registers in *Register ring*.

The unit is **not signed off**, because the own check of the clock trunk
layers fails at both levels (see Open items). Release 1.2 is commit
``48613af``, built by run S13 (``make signoff THREADS=6 RUN=S13`` in a fresh
clone), and both levels read SIGNOFF PASS there. The figures on this page come
from S13 except where a table names another run, and each table names its run
so that it can be brought up to date in one place. The notes of release 1.1
(run S12) are those of commit ``96b97b6``, and those of release 1.0 (run S2)
are those of commit ``688e00c``.

Outline and placement
---------------------

The die is a 330.48 um square. Inside it the four ``output_port`` partitions,
each a 137.16 um square, sit in the quadrants, with a 36.16 um cross between
them and a 10 um channel round the edge (2 x 10 + 2 x 137.16 + 36.16 =
330.48 um). The input ports and their register files lie in the arms of the
cross, so the link inputs come in at the middle of each edge, while each
partition brings its output link out near one corner.

The unit must be placed at R0. A mirrored or turned copy would move the east
pins to another edge and break the direction names that routing relies on.

The abstract blocks every layer from M1 to M9 over the whole outline, so no
signal of the array may cross a unit. The links between neighbours run in the
gaps between units, which must be wide enough for them (see Links between
units).

Pins
----

Positions are in um along the edge, measured from the die's south-west corner
(x on the north and south edges, y on the east and west edges). Each output
link's span follows the partition's link pins.

.. list-table:: Pin positions (run S13)
   :header-rows: 1
   :widths: 40 10 18 14

   * - pins
     - edge
     - span (um)
     - layers
   * - ``east_in_valid``, ``east_in_credit``, ``east_in_cell[255:0]``
     - east
     - 148.2 to 182.2
     - M4, M6
   * - ``east_out_valid``, ``east_out_credit``, ``east_out_cell[255:0]``
     - east
     - 12.0 to 68.1
     - M4, M6
   * - ``west_in_valid``, ``west_in_credit``, ``west_in_cell[255:0]``
     - west
     - 148.2 to 182.2
     - M4, M6
   * - ``west_out_valid``, ``west_out_credit``, ``west_out_cell[255:0]``
     - west
     - 262.4 to 318.5
     - M4, M6
   * - ``north_in_valid``, ``north_in_credit``, ``north_in_cell[255:0]``
     - north
     - 148.2 to 182.2
     - M5, M7
   * - ``north_out_valid``, ``north_out_credit``, ``north_out_cell[255:0]``
     - north
     - 262.3 to 318.3
     - M5, M7
   * - ``south_in_valid``, ``south_in_credit``, ``south_in_cell[255:0]``
     - south
     - 154.2 to 176.3
     - M5, M7
   * - ``south_out_valid``, ``south_out_credit``, ``south_out_cell[255:0]``
     - south
     - 12.2 to 68.3
     - M5, M7
   * - ``scan_en``, ``scan_in[47:0]``
     - south
     - 148.2 to 152.7
     - M5, M7
   * - ``scan_in_top[15:0]``
     - south
     - 152.7 to 154.1
     - M5, M7
   * - ``clk``
     - south
     - 164.7
     - M5
   * - ``rst_n``
     - south
     - 165.8
     - M5
   * - ``scan_out[47:0]``
     - south
     - 176.4 to 180.8
     - M5, M7
   * - ``scan_out_top[15:0]``
     - south
     - 180.9 to 182.3
     - M5, M7
   * - ``ring_clk``, ``ring_rst_n``
     - west
     - 1.7 and 1.9
     - M4, M6
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - west
     - 2.1 to 5.6
     - M4, M6
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - west
     - 5.8 to 9.4
     - M4, M6
   * - ``VDD``
     - over the die
     - x = 2.73 to 324.98, every 5.556 um
     - M9
   * - ``VSS``
     - over the die
     - x = 5.51 to 327.75, every 5.556 um
     - M9

``D_in_credit`` sits with the input link of D and ``D_out_credit`` with its
output link, so each credit runs beside the cells it pays for. The supply
pins are the 1.6 um wide M9 straps of the unit's mesh, which run the full
height of the die (y = 1.07 to 329.41 um).

The 32 pins of ``scan_in_top`` and ``scan_out_top`` sit at the upper end of
the two scan spans.

Links between units
-------------------

A link runs from one unit's output pins to the facing input pins of its
neighbour, and the two ends are not opposite each other. For example, a unit's
``east_out`` pins are near its south-east corner, while the east neighbour's
``west_in`` pins are in the middle of its west edge, so the run moves along
the edge as well as crossing the gap. The same holds for the other three
directions and for the credits, which run the other way.

.. list-table:: Runs between neighbours along the edge, not counting the gap (run T11, whose pins S13 keeps)
   :header-rows: 1
   :widths: 30 30 20

   * - from
     - to
     - offset along the edge (um)
   * - ``east_out_cell``, ``east_out_valid``
     - ``west_in_cell``, ``west_in_valid`` of the east neighbour
     - 114 to 136
   * - ``west_out_cell``, ``west_out_valid``
     - ``east_in_cell``, ``east_in_valid`` of the west neighbour
     - 80 to 170
   * - ``north_out_cell``, ``north_out_valid``
     - ``south_in_cell``, ``south_in_valid`` of the north neighbour
     - 108 to 142
   * - ``south_out_cell``, ``south_out_valid``
     - ``north_in_cell``, ``north_in_valid`` of the south neighbour
     - 80 to 170
   * - ``west_in_credit``, ``east_in_credit``
     - ``east_out_credit``, ``west_out_credit`` of the neighbour
     - 136 and 170
   * - ``south_in_credit``, ``north_in_credit``
     - ``north_out_credit``, ``south_out_credit`` of the neighbour
     - 108 and 80

Two neighbours exchange 516 wires (two buses of 256 cell bits and a valid, and
two credits). Along the east and west edges they need vertical tracks in the
gap, and along the north and south edges horizontal ones. The edge channel
inside the unit carries 364 tracks on M5 and M7 in 10 um (and as many on M4
and M6), so the 516 wires need at least 14.2 um of gap at full use. A gap of
about 20 um leaves a quarter of the tracks free.

The link budgets are the specification's. Every port is timed from the mean
clock arrival at the unit's registers, driven by a ``BUFx4_ASAP7_75t_R`` and
loaded with 10 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 40 12 24 24

   * - ports
     - mode
     - input delay (max, min)
     - output delay (max, min)
   * - input links and outgoing credits (``D_in_*``)
     - ``func``
     - 450 ps, 0
     - 450 ps, 0
   * - output links and incoming credits (``D_out_*``)
     - ``func``
     - 650 ps, 0
     - 650 ps, 0
   * - ring (``ring_in_*``, ``ring_out_*``)
     - ``func``
     - 5 ns, 0
     - 5 ns, 0
   * - scan (``scan_in``, ``scan_out``, ``scan_in_top``, ``scan_out_top``)
     - ``shift``
     - 4 ns, 0
     - 4 ns, 0

The 650 ps on the output side is what the unit leaves outside for the run and
the neighbour's input path, so the unit itself takes at most 350 ps from its
clock to the output pins. The 450 ps on the input side is what it allows for
the neighbour's output path and the run, which leaves 550 ps from the input
pins to its registers. With both units at their budgets, the run between the
pins and the clock skew between the two units must fit in 100 ps at SS. The
minimum of 0 means the unit's hold closure assumes nothing arrives before its
mean clock arrival, so a receiving unit that is clocked later than its sender
needs that skew covered by the run's minimum delay.

Clocks
------

``clk`` enters in the middle of the south edge and ``ring_clk`` near the
south-west corner. Inside the unit both trees are built and balanced to the
unit's own registers, and the Liberty views carry the insertion in their arcs
(propagated clocks, no source latency). All units run from one ``clk``, and
because the units are the same layout, the array's tree should deliver
``clk`` to every unit's pin at the same time. The link budgets above count
from the mean arrival in the table, and the spread of the port registers
around that mean is part of the skew that a link sees.

.. list-table:: Clock insertion (run S13, mode func)
   :header-rows: 1
   :widths: 12 9 20 20 19 20

   * - clock
     - corner
     - mean arrival at the top's registers (ps)
     - port registers, largest distance from the mean (ps)
     - largest insertion, both levels (ps)
     - spread over both levels (ps)
   * - ``clk``
     - SS
     - 351.5
     - 17.3 (limit 50)
     - 407.7
     - 93.8 (limit 100)
   * - ``clk``
     - TT
     - 262.9
     - 8.8
     - 303.3
     - 68.5
   * - ``clk``
     - FF
     - 225.4
     - 5.7
     - 273.4
     - 64.0
   * - ``ring_clk``
     - SS
     - 358.0
     - 4.6 (limit 500)
     - 408.6
     - 43.9
   * - ``ring_clk``
     - TT
     - 270.9
     - 8.0
     - 308.8
     - 33.1
   * - ``ring_clk``
     - FF
     - 234.8
     - 10.6
     - 277.5
     - 29.7

The mean arrival and the port registers' largest distance from it come from
the sign-off ``clocks`` check (1,032 ``clk`` and 85 ``ring_clk`` port
registers).
The insertion and spread over both levels come from ``make flat-timing``, which
times both levels together. The insertion limit through the hierarchy
is 595 ps.

The ring enters at ``ring_in`` on the west edge next to ``ring_clk`` and
leaves at ``ring_out`` just above it, so the ring segment of a unit starts and
ends at its south-west corner. ``ring_clk`` runs at 100 MHz, asynchronous to
``clk``, and both clocks run at 10 ns in ``shift`` mode.

Resets
------

``rst_n`` enters beside ``clk`` in the middle of the south edge and
``ring_rst_n`` beside ``ring_clk`` at the south-west corner. Both are active
low, asserted asynchronously and released inside the unit through a
synchronizer into each clock domain. The path from each reset pin to its
synchronizers is bounded to 1 ns and has no removal check.

.. list-table:: Resets
   :header-rows: 1
   :widths: 14 12 44 30

   * - reset
     - minimum
     - what it does alone
     - release
   * - ``rst_n``
     - 40 ns
     - discards every cell held, clears every outstanding count and counter,
       and returns ``ROUTE_MODE``, ``NODE_POSITION`` and ``CREDIT_LIMIT`` to
       their reset values. The ring keeps running, and ``clk``-domain
       registers answer with the error flag until the first counter copy after
       the release.
     - with edge 1 the first rising ``clk`` edge at which the unit's
       synchronizer sees ``rst_n`` high, cells are taken from edge 3 and
       credits on ``D_out_credit`` from edge 4. A link partner, which can see
       the release one edge earlier at its own pins, sends cells from its
       edge 4 and credits from its edge 5.
   * - ``ring_rst_n``
     - 40 ns
     - loses any frame in flight and clears ``SCRATCH``. Cells, configuration
       and counters are kept, and no configuration write is made.
     - with ring edge 1 the first rising ``ring_clk`` edge at which the
       unit's synchronizer sees ``ring_rst_n`` high, ``ring_in_valid`` must be
       low at ring edge 3, and the first frame may start at ring edge 4. The
       ring controller, which can see the release one edge earlier at its own
       pins, keeps ``ring_in_valid`` low at its ring edges 3 and 4 and starts
       the first frame at its ring edge 5.
   * - both
     - 40 ns
     - both of the above
     - as for each reset

During a core reset ``D_out_valid`` and ``D_in_credit`` are low from the second
rising ``clk`` edge after ``rst_n`` falls, and ``D_in_valid`` and
``D_out_credit`` are ignored. During a ring reset ``ring_out_valid`` is low
from the second ``ring_clk`` edge after ``ring_rst_n`` falls.

``rst_n`` is the fabric's core reset and must reach both ends of every link in
the same cycles, so that a link partner is never reset apart from the unit it
talks to. A unit sends nothing before a cell has passed its pipeline, but a
line card on the mesh edge may send from the first cycle allowed. The array
should therefore release ``rst_n`` from a flop on ``clk`` and deliver it so
that it reaches the pins of every unit and line card in the same ``clk``
cycle.

Credits and configuration
-------------------------

Each input holds 64 cells, and each output sends only while its count of
outstanding cells is below ``CREDIT_LIMIT`` (64 after reset). When the
neighbour forwards a cell at once, the cell stays outstanding for 10 cycles,
counted over the registers of the RTL:

* 2 cycles from the read pick, where the count rises, to the output pins,
* 1 cycle to the neighbour's link input register,
* 5 cycles through the neighbour's FIFO, head register and arbitration and
  its two credit registers to its ``D_in_credit`` pin,
* 2 cycles for our credit capture and the count.

The compare against the limit is registered, so one cell a cycle needs a limit
of at least 11, and a lower limit sends that many cells in every 11 cycles.
The default of 64 leaves the rest of the buffer for a neighbour whose input is
held up. Limits above 64 let the neighbour overflow and are a configuration
error.

The limit of each output is ``CREDIT_LIMIT`` at address 0x02 of its partition
node (hop count 1 east, 2 north, 3 west, 4 south). A write takes effect within
8 ``ring_clk`` periods, and a read 20 periods after the write returns the new
value. After every core reset ``NODE_POSITION`` is 0, ``ROUTE_MODE`` is 0x1 and
``CREDIT_LIMIT`` is 64, and a unit routes as if it stood at node (0, 0) until
its position is written. The array's controller must therefore write
``NODE_POSITION`` in each unit, once the first counter copy after the reset is
complete, before the line cards send cells. The frame format and the full map
are in *Register ring*.

The hop count of a frame reaches the five nodes of one unit only, so every unit
needs a ring segment of its own from the controller. The 5 ns budgets at
``ring_in`` and ``ring_out`` add up to one ring period, and the controller must
meet them at both pins.

Power
-----

The unit's M8 and M9 mesh is fed from the chip's bumps. The VDD and the VSS
bumps each sit on a 50 um grid, the two grids offset by 25 um, and each bump
is a 16 um pad on the M9 straps under it. The mesh has nine straps of each
rail to one bump pitch (one every 5.556 um, as the pin table gives), and the
M8 straps below them take the same positions in y. A strap of the pad's own
rail runs along the centre line of every pad, so three straps of that rail lie
under each pad. The pads that lie wholly on the die are centred at 52.74 to
302.74 um in x and y for VDD and at 27.74 to 277.74 um for VSS, which gives
6 x 6 pads of each rail.

The straps sit at the same place in every unit, measured from its origin, so
the chip's bump grid lands on them in every unit only when the units are
placed at a pitch that is a multiple of 50 um. A pitch of 350 um does this and
also gives the 19.52 um gap that the links need. At any other pitch the bump
positions drift from unit to unit and the drop has to be checked for each
position.

The static drop from the bump pads to any cell must stay within 3% of the
supply per rail, shared as 2.5% at the top and 0.5% in the partitions,
because the drops of the two levels add. The drop in the package and the bumps
is the chip's.

.. list-table:: Power and drop on the workload (TT, 0.70 V)
   :header-rows: 1
   :widths: 46 30 24

   * - figure
     - value
     - run
   * - power of the unit, estimate
     - 313.1 mW
     - sign-off ``power``, S13
   * - power of one partition, estimate
     - 35.7 mW
     - sign-off ``power``, S13
   * - current per rail, estimate
     - 447 mA (313.1 mW at 0.70 V)
     - S13
   * - static drop, top
     - VDD 1.23% (8.61 mV), VSS 1.16% (8.10 mV), limit 2.5%, fed at the 6 x 6
       bump pads of each rail
     - sign-off ``ir``, S13
   * - static drop, partition
     - VDD 0.23% (1.63 mV), VSS 0.37% (2.59 mV), limit 0.5%
     - sign-off ``ir``, S13

The sign-off drop analysis feeds the mesh at four points along each strap of
a pad's own rail under each 16 um pad (``scripts/bump_sites.tcl``), as the
bumps will.

Scan
----

The unit has full scan on mux-D flops, shifted with ``scan_en`` high and both
clocks at 10 ns (100 MHz). Both resets are held high while shifting, as in
the scan-shift simulation.

The array sees 64 chains. The top's own flops are on 16 of them, each from
``scan_in_top[k]`` to ``scan_out_top[k]``, with chains 14 and 15 on
``ring_clk`` and the others on ``clk``. The other 48 pass straight through the
top. ``scan_in[12p + i]`` is wired to chain i of partition p (p = 0 east,
1 west, 2 north, 3 south), which comes back out on ``scan_out[12p + i]`` with
no flop of the top in between. Chains 12p + 11 are on ``ring_clk`` and the
others on ``clk``. The scan flops have only a QN output, so some chains
invert, and the table lists them.

The eight flops of the four reset synchronizers in ``u_reset_control`` are the
only flops without scan, because they need an asynchronous reset that no scan
flop of the kit has.

The figures below come from run S13's final netlists, whose chain order is
that of the tree stage's leaf re-stitch.

.. list-table:: Scan chains (run S13)
   :header-rows: 1
   :widths: 44 36 20

   * - figure
     - value
     - run
   * - chains
     - 16 on ``scan_in_top`` (14 on ``clk``, 2 on ``ring_clk``) and 48 on
       ``scan_in`` (44 on ``clk``, 4 on ``ring_clk``)
     - S13
   * - flops per top chain
     - 431 to 449 on ``clk``, 240 and 242 on the ``ring_clk`` chains, limit 500
     - S13
   * - flops per pass-through chain
     - 192 to 210 on ``clk``, 189 on ``ring_clk``, limit 500
     - S13
   * - inverting chains
     - ``scan_in_top`` 0, 4, 5, 6, 8, 9, 11, 12 and 13, and ``scan_in``
       12p + 5, 12p + 6, 12p + 7 and 12p + 11
     - ``make scan-shift-routing_unit``, S13
   * - chains that shift correctly in simulation
     - 64 of 64 (1,083 shift cycles)
     - ``make scan-shift-routing_unit``, S13

Hand-off
--------

``make handoff`` writes the views into ``build/handoff``, checks each one and
lists them in ``MANIFEST`` with the run and commit that made them, their size
in bytes and their SHA-256, so that the receiving side can check what arrived.
The target stops, and writes no folder, when a view is missing, empty or not
of its kind (for example a Liberty view whose nominal voltage is not its
corner's, or an SDC that still sources a file or calls ``at_mean_arrival``).
``make test-handoff`` shows it stopping on such inputs.

The SDC that goes out is written by ``scripts/handoff_sdc.tcl`` (``make
handoff-sdc-LEVEL``), one OpenROAD session for each mode and corner. It reads
the level's final database and SPEF, reads the project SDC as sign-off reads
it, and writes every constraint command that ran, in the order and with the
comments of the project SDC. The grade's limits and derates and the register
picked by ``at_mean_arrival`` are written out as values, so the file reads
with nothing but the kit's Liberty, the level's netlist and, at the top, the
partition's Liberty view. Both the derates and the picked register depend on
the corner, which is why each mode has a file for every corner.

The kit's clock gates put a condition on their falling-only clock arc that
holds while ``scan_en`` is high, and OpenSTA then drops the rising arc, so in
shift the gated registers lose their rising clock edge. Sign-off and the
script read a copy of the Liberty without that condition. Read with the kit's
files as installed, the shift SDC gives the same constraints but slightly
different shift timing.

``RUN`` names the run behind the views of both levels, for example
``make signoff THREADS=6 RUN=S13``. ``HANDOFF_RUNS`` names one for each level
instead, for example
``HANDOFF_RUNS="output_port=P16@bc337aa routing_unit=T11@bc337aa"``, and
without either the manifest reads ``unnamed``.

.. list-table:: Hand-off contents
   :header-rows: 1
   :widths: 26 74

   * - files
     - contents
   * - ``routing_unit.gds``, ``output_port.gds``
     - routed layout. The top's GDS has the four partition copies merged in.
       The SRAMs have no layout in the kit, so their 32 instances
       (16 ``fakeregfile_64x64`` at the top and 4 ``fakeram7_64x256`` in each
       partition) are empty cells.
   * - ``routing_unit.lef``, ``output_port.lef``
     - abstract with the outline, signal pins, supply pins and obstructions
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models of each level, each written in its own session from the
       functional SDC without driving cells and with the built clock trees
   * - ``routing_unit.v``, ``output_port.v``
     - final netlists
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - parasitics of each level. The kit's extraction rules hold a single
       process corner, so the three files of a level are the same extraction.
   * - ``LEVEL_func_SS.sdc``, ``LEVEL_shift_SS.sdc`` and the same at ``TT``
       and ``FF``
     - stand-alone constraints of each mode and corner. The clocks are
       propagated, and the port budgets count from the clock pin of the
       register nearest the mean clock arrival (``-reference_pin``), which
       the comments name.
   * - ``LEVEL_clock_trunks.rpt``, ``LEVEL_clock_trunks.log``
     - clock wire length by layer for every clock net, and the check's
       verdict
   * - ``registers.rst``
     - the register map

Estimates
---------

.. list-table:: Figures that rest on estimates
   :header-rows: 1
   :widths: 34 66

   * - figure
     - rests on
   * - timing through the SRAMs, at both levels
     - the kit's typical-only SRAM views, with a 10% derate
   * - SRAM power, and the power, current and drop figures above
     - 4 mW per SRAM, assumed, not taken from the views, and the testbench's
       workload activity without glitches
   * - DRC and LVS of the SRAMs
     - their abstract views only, since the kit has no SRAM layout

Open items
----------

The following items fail their check in run S13. Each stands in the pending
list with its cause.

.. list-table:: Items not signed off (run S13)
   :header-rows: 1
   :widths: 36 22 28 14

   * - item
     - limit
     - figure
     - run
   * - clock trunk layers, partition
     - trunks on M5 and M6, leaves on M2 to M4
     - 1 trunk net with 1.1 um off, 2 leaf nets with 6.2 um off
     - ``make clock-trunks-output_port``, S13
   * - clock trunk layers, top
     - trunks on M6 and M7, leaves on M2 to M4
     - 16 trunk nets with 35.1 um off, 4 leaf nets with 7.9 um off
     - ``make clock-trunks-routing_unit``, S13

The stray clock wire is part of the extracted parasitics, so timing, clock
skew, slew and the views include it. Every path across the two levels meets
setup and hold in S13, and the links' budgets, the port skew, the clock slew
at every tree pin, the static drop of both levels, DRC, LVS and the
equivalence checks meet their limits.
