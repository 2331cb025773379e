Interface
=========

The routing unit has four cell links, each made of an input link and an
output link, a register ring and the scan ports. Every link moves one 256-bit
cell per ``clk`` cycle under credit flow control. This page gives what is seen
at the pins of the top level ``routing_unit`` and of the partition
``output_port``, and the outcome wherever two requests can meet on one
resource. The register map and the ring frame are in :doc:`registers`.

Directions are named after the neighbour: ``east`` is X+, ``west`` is X-,
``north`` is Y+ and ``south`` is Y-. A cell that arrives on the east input
came from the east neighbour and travels west.

Top-level ports
---------------

In the table, D stands for each of ``east``, ``west``, ``north`` and
``south``. Every port is synchronous to ``clk`` unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - port
     - dir
     - function
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously (fabric-wide)
   * - ``ring_clk``
     - in
     - ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asserted asynchronously
   * - ``D_in_cell[255:0]``
     - in
     - cell from neighbour D, sampled when ``D_in_valid`` is high
   * - ``D_in_valid``
     - in
     - a cell is on ``D_in_cell`` in this cycle
   * - ``D_in_credit``
     - out
     - one-cycle pulse, returns one credit to neighbour D
   * - ``D_out_cell[255:0]``
     - out
     - cell to neighbour D, from a register
   * - ``D_out_valid``
     - out
     - a cell is on ``D_out_cell`` in this cycle, from a register
   * - ``D_out_credit``
     - in
     - one-cycle pulse, neighbour D returns one credit
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ring words, synchronous to ``ring_clk``
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ring words, synchronous to ``ring_clk``
   * - ``scan_en``
     - in
     - scan shift enable; held low in functional operation
   * - ``scan_in[47:0]``, ``scan_out[47:0]``
     - in, out
     - the partitions' scan chains. Bit 12p+i is wired straight to chain i
       of partition p (p = 0 east, 1 west, 2 north, 3 south), so bits
       12p+11 are on ``ring_clk`` and the rest on ``clk``.
   * - ``scan_in_top[15:0]``, ``scan_out_top[15:0]``
     - in, out
     - scan chains of the top's own flops, 0 to 13 on ``clk`` and 14 and 15
       on ``ring_clk``. ``scan_out_top`` is tied low in the RTL and driven
       by the chains in the layout.

Cell format
-----------

A cell is one 256-bit word. The low eleven bits are the header. The unit
reads the header and never changes any bit of a cell.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - bits
     - field
     - meaning
   * - ``[3:0]``
     - ``dest_x``
     - column of the exit node
   * - ``[7:4]``
     - ``dest_y``
     - row of the exit node
   * - ``[9:8]``
     - ``exit_side``
     - side on which the cell leaves the mesh at the exit node:
       0 east, 1 west, 2 north, 3 south
   * - ``[10]``
     - ``adaptive``
     - 1 asks for north-last adaptive routing, 0 for XY routing
   * - ``[255:11]``
     - payload
     - carried unchanged

Route select
------------

The unit knows its own position (``NODE_POSITION``, x and y) and compares it
with the header as unsigned numbers. The output for a cell is chosen as
follows, in this order.

#. At the exit node (``dest_x`` = x and ``dest_y`` = y) the output is
   ``exit_side``.
#. Under XY routing (``adaptive`` = 0, or ``ROUTE_MODE.ADAPTIVE_EN`` = 0):
   east if ``dest_x`` > x, west if ``dest_x`` < x, otherwise north if
   ``dest_y`` > y, otherwise south.
#. Under north-last routing the cell goes north only when no other direction
   is productive. Where both the X direction and south are productive
   (``dest_x`` differs from x and ``dest_y`` < y), the output with the larger
   ``credit_level`` is taken, and the X direction on a tie. In every other
   case the XY choice stands.
#. If the chosen output is the side that the cell arrived on (a U-turn), the
   cell is invalid. It is discarded at the head of its input FIFO without a
   request, its credit is returned, and ``DROPPED`` of that input counts it.

So the legal sources of an output are the XY and north-last turns plus any
final turn at the exit node, and a U-turn is never forwarded. Three cells can
therefore reach one output in a cycle, and a fourth cannot.

Input link
----------

A cell is taken when ``D_in_valid`` is high at a rising edge of ``clk``. The
neighbour may send only while it holds a credit. Each input holds up to
64 cells. Each cell that leaves the input, by a grant or by a U-turn discard,
returns one credit as a one-cycle pulse on ``D_in_credit``, one or more cycles
later. A cell that arrives while the input already holds 64 cells breaks the
credit protocol. It is discarded, and ``OVERFLOW`` of that input counts it.

Output link
-----------

The output keeps a count of outstanding cells, those sent and not yet
credited. The count is cleared by the core reset, rises by one for each cell
sent and falls by one for each credit pulse. A cell is sent only in a cycle
in which the count, as registered, is below ``CREDIT_LIMIT``. A credit pulse
that arrives while the count is zero is an excess credit. It is ignored and
``EXCESS_CREDITS`` counts it. This holds even when a cell is sent in the same
cycle, because that cell's credit cannot come back in its own cycle.

``CREDIT_LIMIT`` can be changed at any time. Lowering it below the count
stops sending until enough credits have returned, and no credit is lost.
Raising it lets sending resume at once.

The queue of an output accepts new cells only while the output holds at least
one credit (count below the limit), so a stalled neighbour stops its inputs
and the credits to their upstream neighbours.

Ordering
--------

Cells from one input to one output leave in the order in which they arrived.
Cells from different inputs that are granted in the same cycle are queued in
round-robin order in the cyclic order east, west, north, south, starting from
the input after the one that was first in the previous cycle with a grant. No
other order between inputs is promised.

Latency
-------

Without contention and with credits available, a cell taken at the input pins
at edge t is on the output pins from edge t + N, with N at most 12. The
measured N is given in the README with the run that measured it.

Resets
------

Both resets are asserted asynchronously and released synchronously inside the
unit, each through a synchronizer into each clock domain.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - reset
     - what it does
     - minimum length
   * - ``rst_n`` alone
     - discards every cell held, clears every outstanding count and every
       counter, returns ``ROUTE_MODE``, ``NODE_POSITION`` and
       ``CREDIT_LIMIT`` to their reset values, and leaves the ring running
     - 40 ns, which covers 4 ``ring_clk`` periods for the core reset's
       synchronizer into the ring domain and its register stage
   * - ``ring_rst_n`` alone
     - loses any frame in flight and returns ``SCRATCH`` to zero; cells,
       configuration and counters are kept, and no configuration write is
       made by the reset
     - 40 ns, for the same reason
   * - both
     - both of the above
     - 40 ns

While a domain is in reset, no port of that domain accepts a transfer.
During a core reset ``D_in_valid`` and ``D_out_credit`` are ignored, and
``D_out_valid`` and ``D_in_credit`` are low from the second rising ``clk``
edge after ``rst_n`` falls. During a ring reset ``ring_in_valid`` is ignored,
and ``ring_out_valid`` is low from the second rising ``ring_clk`` edge after
``ring_rst_n`` falls.

Take edge 1 as the first rising edge of ``clk`` at which the unit's
synchronizer sees ``rst_n`` high. Cells are taken from edge 3 on, and credits
on ``D_out_credit`` from edge 4 on, because the partitions register the
synchronized reset once more. A link partner sees the release at its own pins,
which can be one ``clk`` edge before the unit's synchronizer sees it. So a
partner sends cells from its edge 4 and credits from its edge 5. Note that
``NODE_POSITION`` and ``ROUTE_MODE`` are back at their reset values after a
core reset, so the fabric must hold traffic until the ring has written them
again.

Take ring edge 1 as the first rising edge of ``ring_clk`` at which the unit's
synchronizer sees ``ring_rst_n`` high. Words at ring edges 1 and 2 are ignored.
``ring_in_valid`` must be low at ring edge 3, and the first frame may start at
ring edge 4. The ring controller sees the release at its own pins, which can be
one ``ring_clk`` edge earlier, so it keeps ``ring_in_valid`` low at its ring
edges 3 and 4 and starts the first frame at its ring edge 5. A frame that was
cut by a ring reset loses only itself, because a node takes a header only after
it has seen an idle cycle since its reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - four inputs on one output
     - cannot occur, because U-turns are discarded by route select. If it
       did, the partition would grant up to ``SPEEDUP`` of them in
       round-robin order.
   * - three inputs on one output
     - all three are granted in one cycle if three banks can be written and
       the output holds a credit, each into a different bank
   * - more requests than writable banks
     - the first inputs in round-robin order are granted, one per writable
       bank; the others keep requesting
   * - write and read on one bank
     - cannot occur: the write pick leaves out the bank chosen for reading in
       the same cycle
   * - credit pulse and send in one cycle (the credit sampled at
       ``D_out_credit`` three ``clk`` edges before the cell is on
       ``D_out_cell``; at the partition, ``link_credit`` and ``link_cell``)
     - both count: the outstanding count is unchanged, unless it was zero, in
       which case the credit is an excess credit and the count becomes one
   * - ring write against traffic
     - the new value is used from some ``clk`` edge inside the bound given in
       :doc:`registers`; cells routed before it use the old value, cells after
       it the new one, and a cell never sees a mix of the two
   * - ring write during a reset of either domain
     - the register afterwards holds either its old value or the written
       value, never another; a core reset then returns it to its reset value
   * - counter event and core reset
     - the counter is cleared; the event is not counted

Partition ports
---------------

The partition ``output_port`` serves one output. S stands for each source
input, ``east``, ``west``, ``north`` and ``south``. All four copies are the
same layout, so the partition also has a source bus for its own direction,
which never requests.

.. list-table::
   :header-rows: 1
   :widths: 30 8 62

   * - port
     - dir
     - function
   * - ``clk``, ``ring_clk``
     - in
     - clocks
   * - ``rst_n``
     - in
     - core reset, synchronized to ``clk``; registered once inside. With
       edge 1 the first ``clk`` edge at which ``rst_n`` is seen high, the
       partition grants requests and takes ``link_credit`` from edge 2, and
       grants nothing before.
   * - ``ring_rst_n``
     - in
     - ring reset, synchronized to ``ring_clk``; registered once inside
   * - ``core_rst_ring_n``
     - in
     - core reset, synchronized to ``ring_clk``; registered once inside
   * - ``ring_rst_core_n``
     - in
     - ring reset, synchronized to ``clk``; registered once inside
   * - ``src_S_cell[255:0]``
     - in
     - head cell of input S, from the top's head register
   * - ``src_S_request``
     - in
     - input S requests this output, from the top's request flop
   * - ``src_S_grant``
     - out
     - input S is granted in this cycle, combinational from the requests
       and the partition's flops
   * - ``link_cell[255:0]``, ``link_valid``
     - out
     - output link, from the output link register
   * - ``link_credit``
     - in
     - credit pulse from the downstream neighbour
   * - ``credit_level[6:0]``
     - out
     - ``CREDIT_LIMIT`` minus the outstanding count, at least zero, from a
       register; read by route select for the adaptive choice
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - ring words to the next node, from a register
   * - ``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``
     - in, in, out
     - scan; chains 0 to 10 are on ``clk``, chain 11 on ``ring_clk``

The grant is returned in the cycle of the request. A granted input must take
the next cell into its head register and request flop at the end of that
cycle, and a request that is not granted stays asserted with the same cell.
The partition captures the cell of every granted input at the end of the
cycle.
