Register ring
=============

The configuration and the counters of the routing unit are reached over a
word-serial ring on ``ring_clk``. The ring passes through five nodes in a
fixed order: the top node, then the east, north, west and south partitions,
then ``ring_out``. Every node is one register stage, so a word sampled at
``ring_in`` at ring edge k is on ``ring_out`` from ring edge k + 4, and is
sampled by the next unit at ring edge k + 5. The
hop count reaches the five nodes of one unit, so each unit sits on a ring
segment of its own from the fabric's configuration controller.

Frame format
------------

A frame is three consecutive words with ``ring_in_valid`` high, and frames are
separated by at least one idle cycle (``ring_in_valid`` low).

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - word
     - bits
     - field
   * - 0
     - ``[15:13]``
     - hop count: the number of nodes to pass before the addressed one
       (0 top, 1 east, 2 north, 3 west, 4 south)
   * - 0
     - ``[12]``
     - 1 for a write, 0 for a read
   * - 0
     - ``[11]``
     - reply flag, set by the node that serves the frame
   * - 0
     - ``[10]``
     - error flag, set with the reply flag when the access was refused
   * - 0
     - ``[9:8]``
     - reserved, must be zero
   * - 0
     - ``[7:0]``
     - register address
   * - 1
     - ``[15:0]``
     - data bits 15 to 0
   * - 2
     - ``[15:0]``
     - data bits 31 to 16

Each node handles a frame as follows.

* A frame whose reply flag is set passes unchanged.
* Otherwise, if the hop count is not zero, the node decrements it and passes
  the frame.
* Otherwise the node serves the frame in its own slot and sets the reply
  flag. On a read it replaces the two data words with the register value. On
  a write it passes the data words unchanged and performs the write once the
  third word has arrived.
* The error flag is set, and the data words pass unchanged, when the address
  is not implemented, the reserved bits are not zero, a read-only register is
  written, or a ``clk``-domain register is accessed while the core is in
  reset or before the first counter copy after a reset of either domain has
  completed. That copy is complete for every node when the header is sampled
  at ``ring_in`` at the sixth ``ring_clk`` edge after the reset ends, or later.

Every word is forwarded, one ``ring_clk`` later, whatever its content. A node
restarts its word count on every idle cycle. A frame of one or two words is
passed on and not served. Words after the third, up to the next idle cycle,
are passed on and ignored. After its reset a node takes a header only after
it has seen an idle cycle. A frame that returns with the reply flag clear had
a hop count above 4.

Timing of accesses
------------------

Registers in the ``clk`` domain are written through a synchronized request
with held data, and read from a copy in the ring domain that a free-running
handshake renews every few ``ring_clk`` cycles.

* A write to a ``clk``-domain register takes effect at a ``clk`` edge at most
  8 ``ring_clk`` periods after the frame's third word was sampled at
  ``ring_in``.
* A read of a ``clk``-domain register returns a value that the register held
  at a ``clk`` edge between 12 ``ring_clk`` periods before and 6 periods after
  the frame's header was sampled at ``ring_in``.
* So a read whose header is sampled at least 20 ``ring_clk`` periods after a
  write's third word returns the written value.
* Ring-domain registers (``NODE_ID``, ``SCRATCH``) are read and written in
  the frame's own slot.

Top node (hop count 0)
----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 14 32

   * - address
     - register
     - access
     - domain
     - reset
     - content
   * - 0x00
     - ``NODE_ID``
     - RO
     - ring
     - 0x52550001
     - identifies the top node
   * - 0x01
     - ``SCRATCH``
     - RW
     - ring
     - 0
     - 32 bits, no function
   * - 0x02
     - ``ROUTE_MODE``
     - RW
     - clk
     - 0x1
     - bit 0 ``ADAPTIVE_EN``: 0 routes every cell XY; other bits read 0
   * - 0x03
     - ``NODE_POSITION``
     - RW
     - clk
     - 0
     - bits 3:0 x, bits 7:4 y; other bits read 0
   * - 0x10 to 0x13
     - ``RX_CELLS``
     - RO
     - clk
     - 0
     - cells sampled at the east, west, north and south inputs, including
       those discarded for overflow
   * - 0x14 to 0x17
     - ``DROPPED``
     - RO
     - clk
     - 0
     - U-turn cells discarded, per input in the same order
   * - 0x18 to 0x1B
     - ``OVERFLOW``
     - RO
     - clk
     - 0
     - cells discarded because the input was full, per input

Partition node (hop count 1 to 4)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 10 10 14 32

   * - address
     - register
     - access
     - domain
     - reset
     - content
   * - 0x00
     - ``NODE_ID``
     - RO
     - ring
     - 0x4F500001
     - identifies a partition node
   * - 0x01
     - ``SCRATCH``
     - RW
     - ring
     - 0
     - 32 bits, no function
   * - 0x02
     - ``CREDIT_LIMIT``
     - RW
     - clk
     - 64
     - bits 6:0, the most cells outstanding on the output link; other bits
       read 0
   * - 0x10
     - ``TX_CELLS``
     - RO
     - clk
     - 0
     - cells sent on the output link
   * - 0x11
     - ``EXCESS_CREDITS``
     - RO
     - clk
     - 0
     - credit pulses that arrived with no cell outstanding
   * - 0x12
     - ``STALL_CYCLES``
     - RO
     - clk
     - 0
     - cycles in which a cell was queued and no credit was held

Counters are 32 bits wide, wrap, and are cleared by the core reset. The
counters of the east input and of the east output are at the lowest address
of their group.
