Routing unit specification
==========================

The routing unit is a 4x4 cell switch, one of the 48 units in the mesh of a
router fabric chip. It takes 256-bit cells from its four neighbours, one cell a
cycle on each link under credit flow control, and sends each cell on towards
the node and side at which it leaves the mesh. Cells leave the mesh at its
edge, so a unit on the edge of the mesh also talks to the line cards there.
At 1.0 GHz the four links carry 4 x 256 bits a cycle, 1.024 Tb/s.

Each input buffers 64 cells. Each output has a banked queue that can take three
cells in one cycle (the crossbar speedup) and sends one cell a cycle. The
pins, the cell header, routing, credits and resets are specified in
:doc:`interface`, and the register ring in :doc:`registers`. Those two pages
are the contract at the pins. This page describes how the unit meets it.

East is X+, west X-, north Y+ and south Y-. An input is named after the
neighbour it comes from, so a cell on the east input travels west.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - item
     - name
   * - top level (module and sign-off name)
     - ``routing_unit``
   * - partition (module and sign-off name)
     - ``output_port``, placed as ``u_port_east``, ``u_port_west``,
       ``u_port_north``, ``u_port_south``
   * - core clock, 1.0 GHz
     - ``clk``
   * - ring clock, 100 MHz, asynchronous to ``clk``
     - ``ring_clk``
   * - resets, active low, asserted asynchronously
     - ``rst_n`` (core), ``ring_rst_n`` (ring)
   * - modes
     - ``func``, and ``shift`` (scan shift, both clocks at 10 ns,
       ``scan_en`` high)
   * - size parameter
     - ``SPEEDUP`` (2 to 4, planned 3), with ``BANKS`` = ``SPEEDUP`` + 1


Units
-----

The unit has two levels. The top level holds the input ports, route select,
the request and grant logic and the reset synchronizers. The partition
``output_port`` holds everything that belongs to one output. It is hardened
once and placed four times.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit
     - level
     - contents
   * - input port (x4)
     - top
     - link input register at the edge, four ``fakeregfile_64x64`` holding one
       64-bit slice of the cell each (a circular FIFO of 64 cells), a
       prefetch of three cells in flops, the head register, and the credit
       return register at the edge
   * - route select (x4)
     - top
     - picks the output of each prefetched cell from its header, the node
       position and the partitions' ``credit_level``, one cycle before the
       cell reaches the head
   * - request and grant
     - top
     - one-hot request flops per input, the OR of the four partitions'
       grants per input, FIFO pop and credit return
   * - crossbar and bank writer
     - partition
     - capture registers for the four source buses, a round-robin pick of up
       to ``SPEEDUP`` requests each into a different writable bank, and an
       order FIFO in flops (``BANKS`` x 64 bank numbers, up to ``SPEEDUP``
       pushes and one pop a cycle)
   * - output queue
     - partition
     - ``BANKS`` single-port ``fakeram7_64x256`` banks, each a circular FIFO
       with separate pointers
   * - output arbiter and link
     - partition
     - read pick from the order FIFO head while a credit is held, bank read,
       read mux, output link register, outstanding-cell count and
       ``credit_level``
   * - ring node (x5)
     - both
     - one register stage of the ring each. The top node holds
       ``ROUTE_MODE``, ``NODE_POSITION`` and the per-input counters, and each
       partition node holds ``CREDIT_LIMIT`` and the per-output counters
   * - reset and clock
     - top
     - a synchronizer for each reset into each clock domain (four in all)

The SRAMs sit behind the wrappers ``regfile_64x64`` and ``bank_64x256``, with
simulation models of our own, because the kit's models are empty or have other
ports. A write in these models replaces the word and must not OR into the
old data. Clock gates sit behind ``clock_gate``, and synchronizers behind a
wrapper too.


Data flow
---------

A cell is taken into the link input register at the arm mouth and written
into the input FIFO in the next cycle, 64 bits into each of the four regfiles.
The FIFO issues its regfile reads from flops, one read a cycle, into a
prefetch of three cells. Route select works on the prefetch, so by the time a
cell reaches the head register its output is already known and the request
flop for that output is set.

Three prefetch entries are what a read rate of one cell a cycle needs. A
regfile read takes a cycle, so with one pop a cycle the head, one prefetched
cell and one read in flight are all taken while the next read must already be
issued. With two entries an input only manages three pops in four cycles.

The request goes to the partition of that output with the head cell on the
source bus. The partition grants in the same cycle, captures the granted cells
at the end of it, and writes each into a different bank in the next cycle. The
order FIFO records the bank of each cell in arrival order, and the output
arbiter reads the banks back in that order, one cell a cycle, into the output
link register.

Each cell that leaves an input, by a grant or by a U-turn discard, returns one
credit to the upstream neighbour on ``D_in_credit``. Each output counts its
outstanding cells (sent and not yet credited), as described in :doc:`interface`.
The count is cleared by the core reset, rises by one for each cell sent and
falls by one for each credit. A cell is sent only while the count is below
``CREDIT_LIMIT``, and ``credit_level`` is the limit minus the count, floored at
zero. Because we count cells and not credits, a limit can be changed at any
time without losing credits. For example, with 40 cells outstanding a limit
lowered from 64 to 16 stops sending until the count falls below 16, and
raising it back to 64 lets sending resume at once, with all 64 places of the
neighbour usable again. A credit that arrives with nothing outstanding is an
excess credit. It is ignored and counted in ``EXCESS_CREDITS``.

Routing and legal sources
~~~~~~~~~~~~~~~~~~~~~~~~~

The header names the exit node (``dest_x``, ``dest_y``) and the side on which
the cell leaves the mesh there (``exit_side``). Away from the exit node a cell
follows XY routing, or north-last routing when the header asks for it and
``ROUTE_MODE.ADAPTIVE_EN`` is set. At the exit node the cell turns to
``exit_side``, which lets it leave at any mesh edge. For example, a cell that
enters at the west edge of row 0 for a line card on the east edge of row 3
runs east along row 0, north up the last column, and turns east at its exit
node. The exact rules are in :doc:`interface`.

A cell whose chosen output is the side it arrived on (a U-turn) is discarded by
route select and does not request. With the final turns included, each output
can be reached from the three inputs that are not on its side.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - output
     - under XY
     - added by north-last
     - added by a final turn
   * - east
     - west
     - north
     - south
   * - west
     - east
     - north
     - south
   * - north
     - east, west, south
     -
     -
   * - south
     - east, west, north
     -
     -

So three writes a cycle can happen at any output, not only at north and
south, and four-way contention does not reach a partition.


Arbitration cycle
-----------------

Arbitration takes one cycle and crosses the partition boundary twice. The
request flops in the centre square of the top feed the four partitions. Each
partition picks up to ``SPEEDUP`` requesters in round-robin order and gives
each winner a different writable bank. The pick is enabled only while the output
holds at least one credit, and a bank is writable when it is neither full nor
chosen for reading in the next cycle. Both checks come from flops. The grants
return to the top in the same cycle, where the four partitions' grants are
ORed per input, the FIFO is popped and the next request and head cell are
loaded.

The read pick for cycle t+1 is made in cycle t from flops only (the order FIFO
head and the outstanding count), so the write pick of cycle t can leave that
bank out. A cell written at edge t+1 can be read from edge t+2.

The cycle is budgeted as follows. These are first figures and are replaced by
placed figures.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - segment
     - budget
     - constrained in
   * - top request flop to partition pin
     - 150 ps
     - partition SDC, input delay on ``src_S_request`` and ``src_S_cell``
   * - partition pin to grant pin
     - 350 ps
     - partition SDC, 470 ps output delay on ``src_S_grant`` (the top's 400 ps
       and 70 ps of skew between the levels)
   * - grant pin to the top's pop flops, setup included
     - 400 ps
     - top
   * - left for clock uncertainty and skew
     - 100 ps
     -

The source bus leaves the head register beside the request flop, so it takes
the same 150 ps as the request.

The partition's link ports get budgets derived from the top's 650 ps. Between
the partition pin and the die pin there is the port buffer that sign-off
requires (61 to 82 ps at SS) and, for the east and west copies, a run of 10 to
55 um round their corner (about 20 ps). The first figure is 750 ps output
delay on ``link_cell`` and ``link_valid`` and 750 ps input delay on
``link_credit``, which leaves 250 ps inside the partition. Placed figures of
the top replace it.


Pipeline without contention
---------------------------

With no contention and a credit held, a cell passes the following stages. The
input pin's cycle is stage 1.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - stage
     - level
     - work
   * - 1
     - top
     - input pin into the link input register
   * - 2
     - top
     - FIFO write into the four regfiles, read issued for the same entry
   * - 3
     - top
     - regfile read, route select on the read data, into the head register and
       request flop (or into a prefetch entry when the head is taken)
   * - 4
     - both
     - arbitration, partition captures the cell
   * - 5
     - partition
     - bank write and order FIFO push
   * - 6
     - partition
     - read pick
   * - 7
     - partition
     - bank read
   * - 8
     - partition
     - read mux into the output link register, on the pin

The plan had a separate prefetch stage and a head stage, 10 cycles in all. The
RTL lets the regfile read data load the head register directly when the
prefetch is empty, which costs two 2:1 muxes on a path that already ends in
the head register, so a cell taken at edge t is on the output pins from edge
t + 8. That is N = 8 in the terms of :doc:`interface`, against the 12 allowed,
and the ``latency`` run measures it. The same direct path is what lets three
prefetch entries sustain one pop a cycle. Without it an input manages four
pops in five cycles.


Speedup
-------

``SPEEDUP`` sets how many cells an output can queue in one cycle, and
``BANKS`` = ``SPEEDUP`` + 1 keeps one bank free for the read. It is a package
parameter. It changes the number of grants per output and cycle, the number of
banks per partition and so the queue depth (``BANKS`` x 64 cells), the order
FIFO (``BANKS`` x 64 entries, ``SPEEDUP`` pushes a cycle), the read mux, the
partition area, and the partition's SRAM load on the grid (``BANKS`` x 4 mW).
The ports, routing and pipeline stay the same.

We use 3. Only 3 and 4 give the three queue writes a cycle that the unit is
specified for. The first synthesis (Cell counts at synthesis, in the run
records) gives about 72,700 cells for the unit at 3 and about 100,000 at 4,
against some 98,000 estimated, so 4 lands nearer the estimate. We still use
3, because at most three inputs can request one output (route select discards
U-turns), so at 4 the fourth write port and its share of the pick, about 6,800
cells in each partition, could never be used. That would be logic added to
reach a size. The estimate is therefore not met, and the floorplan below is
sized from the synthesis, not from the estimate.

In the partition, round-robin priority starts at the east input after a core
reset. The k-th winner of a cycle takes the k-th writable bank counted from
the bank after the last one written, which keeps the banks evenly filled. The
credit compare is registered, so a new ``CREDIT_LIMIT`` takes effect one
``clk`` cycle after it reaches the partition, well inside the write bound of
:doc:`registers`. The outstanding count rises at the read pick, two cycles
before the cell is on the pins, so that no more than ``CREDIT_LIMIT`` cells
can ever be past the pick. A bank counts as full when its stored cells plus
those booked in the capture registers reach 64.


Register ring
-------------

The ring is word-serial on ``ring_clk`` and passes the top node and then the
east, north, west and south partition nodes. Each node is one register stage,
serves frames whose hop count has reached zero in the frame's slot, and
sets the reply flag, so each request comes back at ``ring_out`` and the nodes
need no address straps. The frame format, the register map and the timing of
accesses are in :doc:`registers`.

Configuration crosses into ``clk`` as a synchronized request with held data.
Counters are copied into the ring domain by a free-running handshake, and a
read is answered from that copy in the frame's data words. A node serves a
``clk``-domain register only while the core is out of reset, and otherwise
passes the frame with the error flag. The handshake flops of each crossing are
held in reset while either domain is in reset.


Resets
------

``rst_n`` is the fabric's core reset and reaches both ends of every link in the
same cycles, so the link partners are reset together with the unit. Each reset
is asserted asynchronously and released through a synchronizer into each
clock domain, four synchronizers in all. The partitions take the four
synchronized resets through one register stage. Functional flops reset
synchronously.

What each reset does alone and both together is given in :doc:`interface`. In
short, a core reset discards all cells, clears the counts and counters and
returns the ``clk``-domain registers to their reset values while the ring keeps
running. Ring frames for ``clk``-domain registers get the error flag until the
first counter copy after the core reset. A ring reset loses any frame in flight
and clears ``SCRATCH``, and the cells and the configuration are kept. Note
that ``NODE_POSITION`` returns to 0 at each core reset, so cells are routed as
at node (0, 0) until the ring writes it again.

Release
~~~~~~~

Take edge 1 as the first ``clk`` edge at which the synchronizer's first flop
sees ``rst_n`` high. The synchronizer output rises after edge 2, the top's
flops run from edge 3 and the partitions' flops, one register stage later,
from edge 4. The top's link input register takes cells from edge 3. The
partitions' first work comes much later, because no request can reach them
before a cell has passed the input pipeline. The ring domain follows the same
count in ``ring_clk`` edges. The top node samples ``ring_in`` normally from
ring edge 3, where it must see an idle cycle, and a frame may start at ring
edge 4. The partition nodes sample normally from ring edge 4 and get each word
at least one ring edge after the top node, so they also see an idle cycle
before the first header.

While the reset is asserted the flops clear at the first edge of their clock
(top) or the second (partition). A partition output such as ``D_out_valid``
therefore falls at the second ``clk`` edge after ``rst_n`` falls, and
``ring_out_valid`` at the second ``ring_clk`` edge after ``ring_rst_n`` falls.

Minimum length
~~~~~~~~~~~~~~

The synchronizers assert at once, so what a reset must outlast is the clocked
logic behind them.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - flops
     - cleared at
     - worst time after assertion
   * - top, ``clk``
     - first ``clk`` edge
     - 1 ns
   * - partition, ``clk``
     - second ``clk`` edge
     - 2 ns
   * - top, ``ring_clk``
     - first ring edge
     - 10 ns
   * - partition, ``ring_clk``, including the ring side of the
       ``CREDIT_LIMIT`` crossing and of the counter copy
     - second ring edge
     - 20 ns

The last row sets the length, through the crossings. Take a core reset that
starts while a partition's ring side holds a configuration request, or, from a
random start, holds a request with a credit limit of 127. The ``clk`` side of
that crossing samples the request again from the fourth ``clk`` edge after the
reset rises, about 3 ns after the release. If the ring side is not cleared by
then, the ``clk`` side loads the held value and the reset has made a
configuration write. A ring reset gives the same case, because the ``clk`` side
of each crossing also takes the ring reset. So each reset must last at least
20 ns less those 3 ns. We do not count on the release delay and take 20 ns. The
40 ns of :doc:`interface` holds for ``rst_n``, ``ring_rst_n`` and both
together, and leaves two ring periods of margin. The testbench applies the
resets at 40 ns.


Error handling
--------------

Faults at the inputs do not stop the unit. It discards what it cannot serve
and counts it where a counter exists.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - case
     - what the unit does
     - counted in
   * - U-turn (the chosen output is the side the cell came from, for example
       a cell for this node whose ``exit_side`` is its arrival side)
     - discards the cell at the head of its input FIFO without a request and
       returns its credit
     - ``DROPPED`` of that input
   * - ``exit_side`` that points into the mesh
     - sends the cell to that neighbour, where it is a U-turn and is dropped
     - ``DROPPED`` at the neighbour
   * - destination outside the mesh
     - cannot be told from a legal one, so the cell leaves at the mesh edge in
       the direction that XY or north-last routing gives
     - nothing
   * - credit with no cell outstanding
     - ignores it
     - ``EXCESS_CREDITS``
   * - cell on an input that already holds 64 cells
     - discards it
     - ``OVERFLOW`` of that input
   * - ``CREDIT_LIMIT`` above the 64 places of the neighbour
     - sends past the neighbour's space
     - ``OVERFLOW`` at the neighbour
   * - short ring frame, unknown address, reserved bits set, write to a
       read-only register, ``clk``-domain access during or just after a
       core reset, hop count above 4
     - as given in :doc:`registers`, with the error flag or with the reply
       flag clear
     - nothing


Floorplan
---------

The die is square. The four partitions take the four quadrants, and the top
owns a cross between them and a channel round the edge. FinFET rows forbid
turning a standard-cell block by 90 degrees, so the one partition layout is
placed only mirrored.

.. list-table::
   :header-rows: 1
   :widths: 20 18 14 48

   * - instance
     - quadrant
     - orientation
     - link pins come out at
   * - ``u_port_east``
     - south-east
     - R0
     - the south-east corner, and run round it to the east edge
   * - ``u_port_north``
     - north-east
     - MX
     - the north edge near the north-east corner
   * - ``u_port_west``
     - north-west
     - R180
     - the north-west corner, and run round it to the west edge
   * - ``u_port_south``
     - south-west
     - MY
     - the south edge near the south-west corner

In the partition's frame north and west are the inner sides, and the
north-west corner faces the die centre in all four copies. The source buses,
requests, grants, ``credit_level``, clocks, resets, ring and scan pins sit on
the inner sides close to that corner, about 1,100 pins on two sides. The link
pins sit on the south side near the east end, so they come out at a die corner
in each copy.

Sizes
~~~~~

The sizes below are the first figures of the plan, from the cell estimate.
They stand until the floorplan built from the first synthesis replaces them,
and the outline is fixed at RTL freeze. The flow's run records give the
measured figures.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - region
     - first size
     - from
   * - partition
     - 142 x 142 um (526 rows of 0.27 um)
     - (21,000 cells x 0.14 um2 + 4 x 1,556 um2) / 0.46 = 19,920 um2, a side of
       141.1 um, rounded up to whole rows
   * - cross arms and centre
     - 36 um wide
     - regfiles and the arm mouth's 258 pins (below)
   * - edge channel
     - 10 um all round
     - the east and west links and the ring (below)
   * - die
     - 340 x 340 um
     - 2 x 10 + 2 x 142 + 36

The arms hold the input ports, so they are logic regions and not plain
channels. The edge channel, at 10 um, is within the 12 um allowed for a plain
channel.

Each input port lies in its arm, with the link register and pins at the
mouth, the regfiles along the arm and the head register at the inner end. A
regfile is 8.36 x 28 um and cannot be turned, so in the east and west arms it
stands 28 um across the arm and takes 32 um of the 36 um with its 2 um halos,
which leaves 2 um of rows on each side.
In the north and south arms the regfiles stand two abreast (2 x 12.36 =
24.7 um). A regfile has all 208 signal pins on its west edge on M4, and each
pin edge must face logic, not the back of another macro. The mouth's 258 pins
on one layer pair give one pin per 0.28 um on each layer, about four M6 or M7
tracks, and the 258 link register flops fit in about ten rows across the
mouth. The pins alone would fit in 17 um at two tracks a pin, so the regfile
of the east and west arms is what sets 36 um.

The edge channel carries the east and west links round their corners. Their
258 wires share 208 M5 tracks and 156 M7 tracks in 10 um (364 in all, and the
same on M4 and M6 along the south and north edges), which leaves room for the
ring. The requests, grant OR and pop logic sit in the centre square.

Partition interior
~~~~~~~~~~~~~~~~~~

The data flows diagonally. The capture registers sit at the inner corner, the
banks towards the outer corner, and the output link register at the link pins.
A bank is 33.25 x 46.8 um with all 521 signal pins on its west edge on M4, and
mirroring keeps that edge facing west or east. The banks therefore stand in two
columns of two against the east side, all pin edges facing west, with a
channel of at least 24 um between the columns for the eastern column's pins,
the first read mux level and the banks' hold buffers. The two columns and the
channel take 2 x 33.25 + 24 = 90.5 um of the width, which leaves about 47 um to
the west of them for the logic once the outer halos are counted. Two stacked
banks take 101.6 um of the height with their halos, and they stand above a
strip of about 10 um along the south side that holds the output link register,
the last read mux level and the credit capture under the link pins.

The channel width comes from the eastern column's wires. If they leave the
channel lengthwise, about 790 of them (two write buses, the read bus after the
first mux level, addresses and controls) share 666 M3 and 500 M5 tracks, about
two thirds. At 12 um they would not fit.

Macros keep a 2 um halo and sit flush with a row edge, so that no short row
goes without a tap.

Pin sides and layers
~~~~~~~~~~~~~~~~~~~~

Each direction's links and credits use its own edge. The input link of D sits
in the middle of D's edge at its arm mouth, and the output link near the
corner where D's partition brings its link out. The ring pins are at the
south-west corner and ``clk`` and ``rst_n`` in the middle of the south edge.
The full list is in :doc:`integration`.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - pins
     - layers
   * - top level, east and west edges
     - M4 and M6
   * - top level, north and south edges
     - M5 and M7
   * - partition
     - M4 to M6

Signals route on M2 to M6 in the partitions and on M2 to M7 at the top, which
may cross the partitions on M7 only. M8 and M9 carry power and no signal.


Clocks
------

``clk`` is closed at 1.0 GHz at SS (0.63 V, 100 C), and ``ring_clk`` runs at
100 MHz, asynchronous to it. In ``shift`` mode both run at 10 ns.

``clk`` enters in the middle of the south edge. The top trunk runs on M6 and
M7 up the south arm to the die centre and branches along the arms. All four
partitions have their clock pins at the inner corner beside the centre, so
their top-level insertion is nearly equal. Inside the partition the trunk runs
on M5 and M6 from the inner corner. Leaf nets stay on M2 to M4 at both levels.
All trunk wire length (clock nets above the last buffer level) must be on the
trunk layers, and the trunk-layer report shows it.

The top's sinks that talk to the partitions are balanced against the
partitions' internal insertion as the partition views report it. The top's
farthest sinks are the link registers at the arm mouths, about 170 um from the
centre, and a partition's are at its outer corner, about 284 um of Manhattan
length from its clock pin.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - target
     - value
   * - skew
     - within 100 ps
   * - insertion through the hierarchy
     - at most 595 ps
   * - clock slew at every tree pin, both corners
     - at most 60 ps
   * - data slew
     - at most 100 ps

Each SRAM clock pin is 25 fF and needs a separate driver of about a BUFx12f
to stay within the 60 ps clock slew. There are 48 such pins: two on each of the
16 regfiles and one on each of the 16 banks. Before CTS they are taken off the
separate macro tree, and after CTS each is hung on the register tree through
a separate buffer, so that the SRAMs and the registers that talk to them are
balanced in one tree.

``ring_clk`` enters at the south-west corner with the ring and reaches each
partition's ring pins at its inner corner through the edge channel and the
arms. Paths between the two clocks are held to the specification's maximum
delay of 1.0 ns, not cut.


Power
-----

The supply is 0.63 V at SS and 0.70 V at TT.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - grid
   * - partition
     - M1 and M2 rails, M5 and M6 straps, block pins on M6, and a macro grid
       on M5 over the banks for their M4 supply pins
   * - top
     - M1 and M2 rails and M5 and M6 straps in the cross and the edge channel,
       M7 straps of 0.544 um at 10.8 um, a grid of its own over each regfile
       (M5 0.216 um at 1.08 um, M6 0.288 um at 2.7 um, M7 0.544 um at
       2.72 um), and an M8 and M9 mesh of 1.6 um straps, nine of each rail to a
       bump pitch (5.556 um), that drops onto the partitions' M6 pins through
       M7

The static drop of 3% per rail is shared between the levels, because their
drops add. The partition gets 0.5%, fed at its M6 pins, and the top gets 2.5%,
fed from the bumps. At the typical corner (TT, 0.70 V) that is 3.5 mV and
17.5 mV. Each SRAM is taken at 4 mW.

.. list-table::
   :header-rows: 1
   :widths: 34 12 14 40

   * - load
     - count
     - power
     - density
   * - regfiles, top
     - 16
     - 64 mW
     - 2.9 W/mm2 over the 21,744 um2 of the cross, 17 W/mm2 over one regfile
   * - banks, one partition
     - 4
     - 16 mW
     - 0.79 W/mm2 over the partition
   * - SRAMs in all
     - 32
     - 128 mW
     - 1.1 W/mm2 over the die, 183 mA at 0.70 V

The regfiles make the arms the densest load, so we expect the top's drop to
peak there rather than over the banks.

The feed model is the chip's bump array over the block. The VDD and the VSS
bumps each sit on a 50 um grid, VDD a quarter pitch below the die centre and
VSS a quarter pitch above it in both axes, and each bump is a 16 um pad. A pad
counts when it lies wholly on the die, which gives 6 x 6 pads of each rail on
the 330.48 um die, the fewest for any position of the chip's grid. A VDD strap
of the mesh runs on the centre line of every VDD pad, so three straps of the
pad's own rail lie under each pad, and sign-off feeds the pad at four points
along each of them (``scripts/bump_sites.tcl`` writes the points into the
top's configuration).

The top's analysis carries the partitions' load as well as its own. Each
partition copy draws the power of the partition's own sign-off run, which
includes its banks at 4 mW each, through its M6 supply pins, so the M8 and M9
mesh is sized for the whole die. This is the sign-off tool's default for a
hardened block, so the top's configuration has no power entry of its own for
``output_port``, which would count it twice. The M8 and M9 straps are sized from the drop map, not taken from
stock settings.


Timing and grade
----------------

The chassis is qualified for 15 years at 105 C junction, so the unit closes
to the long-life grade, with aging derates on top of the kit's corners. The
grade script builds a run-time copy of the platform under the build folder
that adds the derates and limits and restricts the layers, and leaves the
installed kit untouched.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - value
   * - corners
     - SS (0.63 V, 100 C) for setup, FF (0.77 V, 0 C) for hold, TT
       (0.70 V, 25 C) for power
   * - OCV
     - 5% early and late on cells and nets, at all corners
   * - aging, setup at SS
     - a further 6% late on all cell delays
   * - aging, hold at FF
     - a further 6% late on capture-clock cells
   * - SRAM views
     - typical only, with a 10% derate, so figures that rest on them are
       estimates
   * - uncertainty
     - 30 ps setup, 8 ps hold
   * - max transition
     - 100 ps data, 60 ps clock, at both corners
   * - SLVT cells
     - at most 35% of cells
   * - crossings between ``clk`` and ``ring_clk``
     - maximum delay 1.0 ns

The SRAM views are in ns and pF. Their read outputs reach 100 ps slew only at
212 fF, so they need no special treatment. What binds is the clock-to-output
of 218 ps (253 ps at SS with the 10% typical-view derate and the 6% aging
derate) and the 25 fF clock pins.


Test and scan
-------------

The unit has full scan on mux-D flops (``SDFH*``). These have only a QN
output, so the chains invert. Scan is inserted by our own odb script after the
floorplan, stitched by location after global placement and stitched again by
clock leaf after the clock tree (below). Clock gates are
``ICGx*`` behind ``clock_gate``, with the test enable on ``scan_en``. The reset
synchronizers are the only flops without scan. They need an asynchronous
reset, which no scan flop of the kit has, and they are all at the top:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - synchronizer (in ``u_reset_control``)
     - from
     - into
   * - ``u_core_into_core.u_first_stage``, ``u_second_stage``
     - ``rst_n``
     - ``clk``
   * - ``u_core_into_ring.u_first_stage``, ``u_second_stage``
     - ``rst_n``
     - ``ring_clk``
   * - ``u_ring_into_core.u_first_stage``, ``u_second_stage``
     - ``ring_rst_n``
     - ``clk``
   * - ``u_ring_into_ring.u_first_stage``, ``u_second_stage``
     - ``ring_rst_n``
     - ``ring_clk``

No chain ends on the first stage of a handshake synchronizer (``sync_cell``),
because that stage may be metastable and must feed nothing but the second
stage.

Chains are kept apart per clock domain and hold at most 500 flops each, end
to end. Each partition has 12 chains on its scan pins (0 to 10 on
``clk``, 11 on ``ring_clk``). At the top, ``scan_in[12p+i]`` and
``scan_out[12p+i]`` are wired in the RTL to chain i of partition p (p = 0
east, 1 west, 2 north, 3 south), and nothing is stitched into them. The top's
own flops have 16 chains of their own, from ``scan_in_top`` to
``scan_out_top``, 0 to 13 on ``clk`` and 14 and 15 on ``ring_clk``. These
ports were added after RTL freeze (design review, scan ports), with
``scan_out_top`` tied low in the RTL until the layout stitches the chains.

The top's count follows from its flops at synthesis (run T12), 6,139 on
``clk`` and 482 on ``ring_clk``. Thirteen ``clk`` chains would be the fewest,
at about 472 flops each, so we take 14 to leave room for later netlists. The
482 ``ring_clk`` flops would fit one chain with 18 to spare, so they get two.
The re-stitch after the tree cuts the chains at leaf boundaries, so they come
out uneven. On runs T13 and P19 the top's ``clk`` chains hold 426 to 452
flops and its ``ring_clk`` chains 235 and 247, and the partition's ``clk``
chains hold 192 to 208 flops and its ``ring_clk`` chain 189. The longest
chain leaves 48 flops (10%) under the limit.

The chains are stitched twice. After global placement each domain's flops are
shared out among its chains by angle about a centre point, which gives the
placer and the repair steps their scan nets. In the partition that point is
the inner corner, where the chain ends sit. At the top it is the middle of
the die, and the chain ends sit at the mouth of the south arm, so each chain's
first and last wires run up that arm. After the clock tree we stitch again
by clock leaf, since two flops on one leaf net of the tree are clocked
within a few ps of each other and a shift step between them needs no hold
delay. Each chain now runs leaf after leaf, its leaves again taken by angle
about the same point, on a short path out and back. A step onto a leaf whose
clock comes later is where hold delay is needed, so the path counts each ps
of such a step as 5 um of wire and takes it only where it saves more. For
example, two neighbouring leaves 20 um apart whose clocks differ by 6 ps are
visited later clock first, unless the other order saves over 30 um. The
chains keep their ports and domains, and the final netlist keeps the order of
the second stitch.


Verification
------------

A SystemVerilog reference model of the unit at cell level is the testbench's
scoreboard. The top-level testbench is written from this specification and
:doc:`interface` by someone other than the RTL's author. The partitions are
tested where they stand, and the testbench's link partners follow ``rst_n``.
The runs take under 40 seconds together.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - what it checks
   * - ``workload``
     - every input every cycle with a permutation pattern and random
       payloads, with ``FIGURE throughput_gbps`` over a steady window and the
       activity for power
   * - ``latency``
     - ``FIGURE latency_cycles``, the largest pin-to-pin figure without
       contention
   * - ``hotspot``
     - three inputs into each output in turn, final turns included, with
       three writes a cycle, banks full and order kept per input, and a paced
       case with every bank but the one being read full and south the only
       requester
   * - ``adaptive``
     - the north-last choice by ``credit_level``, the tie to the X direction,
       and XY routing with ``ADAPTIVE_EN`` clear
   * - ``credit``
     - no grant while no credit is held, inputs backing up after 64 cells and
       recovering, a limit lowered below the count and raised again with no
       credit lost, excess credits, and a credit and a send in one cycle
   * - ``invalid``
     - U-turns and own-node destinations, with the credit returned and
       ``DROPPED`` counted, and input overflow
   * - ``ring``
     - write and read back all registers of the five nodes, counters against
       the testbench's counts within the bound of :doc:`registers`, and
       the error cases
   * - ``reset_core``
     - ``rst_n`` alone for 40 ns in mid-traffic with the ring running, and an
       access in the first cycle after it
   * - ``reset_ring``
     - ``ring_rst_n`` alone for 40 ns with frames in flight, and a frame at
       the first ring edge allowed after it
   * - ``reset_both``
     - both resets together for 40 ns from a random start state
   * - ``reset_transfer``
     - each reset asserted in each cycle of a configuration transfer and of a
       counter copy
   * - ``ring_frame_reset``
     - a ring reset in each word position of a frame, followed by correct
       accesses

Two small Murphi models run under ``make model``. ``credit_link`` checks one
output's outstanding count against the neighbour's input FIFO and the credits
in flight, with ``CREDIT_LIMIT`` changed at any time, excess credits and core
resets of both ends. It checks that the neighbour cannot overflow, that no
credit is lost or made up, and that the link cannot deadlock.
``output_queue`` follows the partition cycle by cycle, with the write pick, the
bank rules, the order FIFO and the read pick as this page states them. It
checks the order per input, that no bank is written and read in one cycle,
that no bank or FIFO overflows, and that the queue cannot deadlock.

The models run at the smallest sizes at which requests collide. ``credit_link``
has a neighbour FIFO of 2 cells and a 2-bit limit, so one limit value lies
above the capacity as 65 to 127 does in the design. ``output_queue`` has
``SPEEDUP`` 2, three banks of two cells, a limit of 3 and four inputs, so three
legal requesters already outnumber the write ports. They leave out skew in the
release of ``rst_n`` between the two ends of a link, the delay of a limit write
from the ring, ``SPEEDUP`` 3 itself, pointer wrap, resets inside the queue model
and any check that the RTL matches the model. A depth of 3 did not finish in
five minutes.

What the models found, and what the design does about it:

* A counter of credits held, clamped at the limit, hangs the output when the
  limit is lowered to 0 and raised again while credits are in flight. We count
  outstanding cells instead, and the ``credit`` run lowers the limit to 0 with
  64 cells outstanding, returns every credit and raises it to 64 again.
* A limit above 64 lets the neighbour overflow, and the discarded cell never
  returns its credit, so ``credit_level`` stays one lower until the next core
  reset. A limit above 64 is therefore a configuration error. The ``credit``
  run sets a limit above 64 and checks ``OVERFLOW`` at the neighbour.
* An excess credit is seen only while nothing is outstanding. A credit pulse
  beyond the cells sent, while others are outstanding, is taken as real and
  shows up later as an overflow downstream.
* The core reset must outlast the flight time of a cell on the link, or a cell
  sent before the reset arrives after it. The 40 ns minimum covers the link.
* A bank's space must count the cells already booked in the capture registers,
  and the outstanding count must rise at the read pick. Either rule taken
  the other way overruns a bank or sends three cells on two credits in the
  model. Both hold in the RTL, and the ``hotspot`` and ``credit`` runs check
  that no bank loses a cell at full occupancy and that no more than
  ``CREDIT_LIMIT`` cells are ever outstanding.

Own checks
~~~~~~~~~~

Besides the sign-off command, short scripts of our own cover what it does
not measure. Each exits non-zero on a miss, and each has a ``test-*`` target
that shows it failing on a bad input from ``tests/cases``.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - target
     - what it checks
   * - ``scan-shift-LEVEL``
     - Icarus on the final netlist (the top with the partition's netlist in
       all four places), ``scan_en`` high, resets inactive, both clocks at
       10 ns. Every chain shifts 0011 repeated, a lone 1 and 0011 again. The
       delay and polarity at which ``scan_out`` follows give the chain's
       length and inversion, which must equal the chain list and the SDFH
       stages and inverters found by tracing the netlist. An X after the
       flush fails.
   * - ``check-scan-LEVEL``
     - the chains as the tree stage leaves them, in its database and chain
       list. Each chain must run from its scan input port through its flops in
       the listed order to its scan output port, through nothing but buffers,
       hold delay cells and inverters, on one clock and within the chain
       limit. Every scan flop must be on a chain, and no chain may end on a
       synchronizer's first stage. At the top every partition chain must pass
       straight from its ``scan_in`` port to the partition and from the
       partition to its ``scan_out`` port. The polarity of each chain is
       reported.
   * - ``xcheck-LEVEL``
     - Icarus on the final netlist with every flop and memory starting at X,
       the resets held low for 40 ns with the clocks running and then
       released with idle inputs. For 400 ``clk`` cycles every control output
       (all outputs except cell data, ring data and the scan outputs) must be 0
       or 1.
   * - ``flat-timing``
     - OpenSTA on both final netlists, the top's SPEF and the partition's
       SPEF read once for each copy, every mode and corner. Setup and hold
       slack, and per clock the insertion delay from the top's pin to every
       register clock pin of both levels (at most 595 ps) and the spread of
       those arrivals (at most 100 ps).
   * - ``clock-slew-LEVEL``
     - the slew at every pin of the clock network (buffers, gates, macro and
       register clock pins) on the extracted layout, every mode and corner,
       at most 60 ps
   * - ``clock-trunks-LEVEL``
     - clock wire length by layer. A clock net that drives a register or
       macro clock pin is a leaf and must stay on M2 to M4, and any other is
       a trunk and must lie on M5 and M6 (partition) or M6 and M7 (top).
       Segments of 1 um or less off those layers are pin access and are
       listed apart.
   * - ``targets-LEVEL``
     - SLVT share of the cells (at most 35%), the partition's starting
       utilization (46%), the aging derates at each corner (SS late cells
       1.11, FF late clock cells 1.11), the top's plain channels (at most
       12 um wide, where a plain channel holds no register file) and the
       testbench's latency figure (at most 12 cycles)

The simulations use the kit's cell models, with LVT and SLVT cells simulated
as their RVT twins, and give every flop 20 ps of output delay so that a flop
on a deeper branch of the zero-delay clock tree cannot take its neighbour's
new value. ``check_floorplan.tcl`` holds the placed design and the flow's
settings to the floorplan and scan targets (utilization, keep-outs, pin
sides, macro orientation, chains and routing layers).
