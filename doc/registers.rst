Register ring
=============

The configuration and the counters of the routing unit are reached over a
word-serial ring on ``ring_clk``. Inside the unit the ring passes five nodes in
a fixed order: the top node, then the east, north, west and south partitions,
and then ``ring_out``. Every node is one register stage, so a word sampled at
``ring_in`` at ring edge k is on ``ring_out`` from ring edge k + 4 and is
sampled by whatever follows at ring edge k + 5. A node serves a frame in
passing, so a request comes back at ``ring_out`` as its own reply and the
nodes need no address straps.

The hop count of a frame reaches exactly the five nodes of one unit, so each
unit needs a ring segment of its own from the fabric's configuration
controller.

Frame format
------------

A frame is three consecutive words with ``ring_in_valid`` high. Frames are
separated by at least one idle cycle (``ring_in_valid`` low).

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - word
     - bits
     - field
   * - 0
     - ``[15:13]``
     - hop count, the number of nodes to pass before the addressed one
       (0 top, 1 east, 2 north, 3 west, 4 south)
   * - 0
     - ``[12]``
     - 1 for a write, 0 for a read
   * - 0
     - ``[11]``
     - reply flag, sent as 0 and set by the node that serves the frame
   * - 0
     - ``[10]``
     - error flag, sent as 0 and written by the serving node, 1 when the access
       was refused
   * - 0
     - ``[9:8]``
     - reserved, must be 0
   * - 0
     - ``[7:0]``
     - register address
   * - 1
     - ``[15:0]``
     - data bits 15 to 0
   * - 2
     - ``[15:0]``
     - data bits 31 to 16

How a node handles a frame
--------------------------

Each node looks at the header word as it passes.

* A header with the reply flag set passes unchanged, and so does the rest of
  its frame.
* A header with the reply flag clear and a hop count above zero passes with
  the hop count decremented.
* At hop count zero the node serves the frame. It sets the reply flag and
  writes the error flag. On a read it replaces the two data words with the
  register value, both halves taken in the same ring cycle. On a write the
  data words pass unchanged and the register is written as the third word
  passes the node.

The access is refused, with the error flag set and the data words passed
unchanged, when any of these holds:

* the address is not implemented in that node,
* the reserved bits are not zero,
* a read-only register is written,
* a ``clk``-domain register is accessed while the core is in reset, which
  holds for a header sampled at ``ring_in`` from the second ``ring_clk`` edge
  after ``rst_n`` falls (one sampled at the first edge may still be served,
  with the value from before the reset), or before the first counter copy
  after a reset of either domain has completed. That copy is complete for
  every node once the header is sampled at ``ring_in`` at the sixth
  ``ring_clk`` edge after the reset ends, or later.

Every word is forwarded one ``ring_clk`` later whatever it holds. A node
restarts its word count at every idle cycle, and after its own reset it takes
a header only once it has seen an idle cycle, so a frame cut by a ring reset
loses only itself. Frames of other lengths behave as follows.

* A frame of one or two words gets the reply flag (and the error flag where
  the access is refused) from its node, but no write is made. A two-word read
  has its first data word replaced.
* Words after the third, up to the next idle cycle, pass unchanged, and the
  first three words are served as usual.
* A frame with a hop count of 5 to 7 passes all five nodes and leaves at
  ``ring_out`` with the reply flag still clear and its hop count reduced by 5.

Timing of accesses
------------------

Registers in the ``clk`` domain are written through a synchronized request
with held data, and read from a copy in the ring domain that a free-running
handshake renews every three ``ring_clk`` periods. The configuration registers
of that domain are read from the same copy, so a read right after a write may
still return the old value.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - access
     - bound
   * - write to a ``clk``-domain register
     - takes effect at a ``clk`` edge at most 8 ``ring_clk`` periods after the
       frame's third word was sampled at ``ring_in``
   * - read of a ``clk``-domain register
     - returns a value that the register held at a ``clk`` edge between 12
       ``ring_clk`` periods before and 6 periods after the frame's header was
       sampled at ``ring_in``
   * - read after a write to the same ``clk``-domain register
     - returns the written value when its header is sampled at least 20
       ``ring_clk`` periods after the write's third word
   * - ``NODE_ID`` and ``SCRATCH``
     - read and written in the frame's own slot

Each bound is given at the top's ``ring_in``. A partition sees each word 1 to
4 ``ring_clk`` edges later, so at the partition's own ``ring_in`` a write takes
effect within 4 ``ring_clk`` periods of its third word, a read returns a value
held between 13 periods before and 2 periods after its header, a
``clk``-domain access is refused from the third ring edge after
``core_rst_ring_n`` falls, and the first copy after a reset is complete for a
header at the fifth ring edge at which both ``ring_rst_n`` and
``core_rst_ring_n`` are seen high, or later.

Top node (hop count 0)
----------------------

In both kinds of node, bits outside the fields read 0 and ignore what is
written to them, and a write to a read-only (RO) register is refused.

.. list-table::
   :header-rows: 1
   :widths: 11 17 9 15 7 12 8 21

   * - address
     - register
     - bits
     - field
     - width
     - reset
     - access
     - domain and content
   * - 0x00
     - ``NODE_ID``
     - 31:0
     - (whole register)
     - 32
     - 0x52550001
     - RO
     - ring, identifies the top node
   * - 0x01
     - ``SCRATCH``
     - 31:0
     - (whole register)
     - 32
     - 0
     - RW
     - ring, no function, cleared by the ring reset only
   * - 0x02
     - ``ROUTE_MODE``
     - 0
     - ``ADAPTIVE_EN``
     - 1
     - 1
     - RW
     - ``clk``, 0 routes every cell XY, 1 allows north-last routing where the
       header asks for it
   * - 0x03
     - ``NODE_POSITION``
     - 3:0
     - ``X``
     - 4
     - 0
     - RW
     - ``clk``, column of this unit in the mesh
   * - 0x03
     - ``NODE_POSITION``
     - 7:4
     - ``Y``
     - 4
     - 0
     - RW
     - ``clk``, row of this unit in the mesh
   * - 0x10 to 0x13
     - ``RX_CELLS``
     - 31:0
     - (whole register)
     - 32
     - 0
     - RO
     - ``clk``, cells sampled at the east, west, north and south inputs,
       including those discarded for overflow
   * - 0x14 to 0x17
     - ``DROPPED``
     - 31:0
     - (whole register)
     - 32
     - 0
     - RO
     - ``clk``, U-turn cells discarded, per input in the same order
   * - 0x18 to 0x1B
     - ``OVERFLOW``
     - 31:0
     - (whole register)
     - 32
     - 0
     - RO
     - ``clk``, cells discarded because their input already held 64 cells,
       per input in the same order

Addresses 0x04 to 0x0F and 0x1C to 0xFF are not implemented.

Partition nodes (hop count 1 to 4)
----------------------------------

The four partition nodes are the same layout and hold the same registers, one
set for each output: hop count 1 reaches the east output, 2 the north, 3 the
west and 4 the south. All four return the same ``NODE_ID``, so software tells
them apart by the hop count.

.. list-table::
   :header-rows: 1
   :widths: 11 17 9 15 7 12 8 21

   * - address
     - register
     - bits
     - field
     - width
     - reset
     - access
     - domain and content
   * - 0x00
     - ``NODE_ID``
     - 31:0
     - (whole register)
     - 32
     - 0x4F500001
     - RO
     - ring, identifies a partition node
   * - 0x01
     - ``SCRATCH``
     - 31:0
     - (whole register)
     - 32
     - 0
     - RW
     - ring, no function, cleared by the ring reset only
   * - 0x02
     - ``CREDIT_LIMIT``
     - 6:0
     - ``LIMIT``
     - 7
     - 64
     - RW
     - ``clk``, the most cells outstanding on the output link. 0 stops the
       output, and 65 to 127 are a configuration error because the neighbour
       holds 64 cells.
   * - 0x10
     - ``TX_CELLS``
     - 31:0
     - (whole register)
     - 32
     - 0
     - RO
     - ``clk``, cells sent on the output link
   * - 0x11
     - ``EXCESS_CREDITS``
     - 31:0
     - (whole register)
     - 32
     - 0
     - RO
     - ``clk``, credit pulses that arrived with no cell outstanding
   * - 0x12
     - ``STALL_CYCLES``
     - 31:0
     - (whole register)
     - 32
     - 0
     - RO
     - ``clk``, cycles in which a cell was queued and no credit was held

Addresses 0x03 to 0x0F and 0x13 to 0xFF are not implemented.

Counters are 32 bits wide, wrap, and are cleared by the core reset. A core
reset also returns ``ROUTE_MODE``, ``NODE_POSITION`` and ``CREDIT_LIMIT`` to
their reset values, and a ring reset leaves them as they are.

Examples
--------

Setting the north output's credit limit to 32 takes one write frame with hop
count 2. The top node and the east node each take one off the hop count, and
the north node serves the frame.

.. code-block:: text

   sent      0x5002 0x0020 0x0000   hop 2, write, address 0x02, data 0x00000020
   returned  0x1802 0x0020 0x0000   hop 0, write, reply

Reading how many cells the north input has taken, at the top node:

.. code-block:: text

   sent      0x0012 0x0000 0x0000   hop 0, read, address 0x12
   returned  0x0812 0x1234 0x0000   reply, RX_CELLS of the north input is 0x1234

The data words of a read that is served are replaced, so any value may be
sent in them.

An access to an address that the node lacks comes back with both flags set,
for example 0x0C05 for a read of address 0x05 at the top node. A bring-up
sequence after a core reset waits until the first counter copy is complete,
writes ``NODE_POSITION`` and, where needed, ``ROUTE_MODE`` and the four
``CREDIT_LIMIT`` registers, and reads them back 20 ``ring_clk`` periods after
the last write.
