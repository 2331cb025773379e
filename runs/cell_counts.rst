Cell counts at synthesis
========================

The partition ``output_port`` was synthesised alone at ``SPEEDUP`` 2, 3 and
4, and the top ``routing_unit`` once, with the partition as a black box. Both
use ``flow/synth/synth.tcl`` at SS with LVT and RVT cells, mapped for delay at
1000 ps. ``SPEEDUP`` was set on the partition's parameter for each run, so the
bank count followed as ``SPEEDUP`` + 1. The counts are from Yosys ``stat``.
Buffers are listed apart because placement repair resizes and replaces most
of them, and the SRAM macros are not counted as cells.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 12 10 10 16 12

   * - level
     - SPEEDUP
     - banks
     - cells
     - flops
     - buffers
     - cells without buffers
     - SRAMs
   * - output_port
     - 2
     - 3
     - 11,032
     - 2,249
     - 911
     - 10,121
     - 3
   * - output_port
     - 3
     - 4
     - 14,460
     - 2,416
     - 1,168
     - 13,292
     - 4
   * - output_port
     - 4
     - 5
     - 22,045
     - 2,909
     - 1,927
     - 20,118
     - 5
   * - routing_unit, own cells
     - any
     -
     - 20,598
     - 6,629
     - 1,084
     - 19,514
     - 16

The top does not depend on ``SPEEDUP``, so the unit total is four partitions
at each ``SPEEDUP`` plus the one top.

.. list-table::
   :header-rows: 1
   :widths: 14 24 24 38

   * - SPEEDUP
     - unit, without buffers
     - unit, all cells
     - against about 98,000 planned
   * - 2
     - 59,998
     - 64,726
     - 39% under
   * - 3
     - 72,682
     - 78,438
     - 26% under
   * - 4
     - 99,986
     - 108,778
     - 2% over

``SPEEDUP`` 4 comes nearest to the planned total, and its partition (20,118)
is also nearest to the planned 21,000. The planned ``SPEEDUP`` 3 gives a
partition of 13,292 cells, 37% under its estimate, and the top's 19,514 cells
are 39% over the 14,000 planned for it. So the split between the levels is off
as well as the total.

Most of the top is the cell datapath of the four input ports. Of its 6,629
flops, 5,168 are the link input registers, the three prefetch entries and the
head registers of the four inputs, and 1,169 sit in the top ring node's
counters, their snapshots and the ring-side copies.
In the partition at ``SPEEDUP`` 3, the four capture registers hold 1,024 flops,
the order FIFO 512 and the output link register 256.

Nothing was added or removed to move these figures. They are synthesis counts,
so the clock tree, the hold buffers and the repair that placement adds are not
in them, and the planned figures are for the placed design. The floorplan
sizes that rest on the planned 21,000 cells should be recomputed from these
counts.

We keep ``SPEEDUP`` at 3. At 4 the fourth write port and its share of the pick
(about 6,800 cells in each partition) could never be used, because route select
discards U-turns and at most three inputs can request one output, so taking it
would add logic to reach a size. The unit total at 3 therefore stays about 26%
under the estimate.
