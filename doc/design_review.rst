Design review
=============

Before any design work the plan was reviewed independently of its writing,
against the requirements and the plan alone. Each pass looked for one kind of
fault, and a fault was reported only with a failing case that shows it. Rows
R1 to R13 come from that review
and rows S1 to S3 from a second pass over the revised plan. Later changes to
the architecture get the same review and are added here.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A ring read is taken off the ring by the addressed node, so nothing
       returns at ``ring_out`` and no register can be read back.
     - high
     - The addressed node serves the frame in its slot, replaces the
       data words on a read, passes them on a write, and sets the reply flag.
     - ``ring``
   * - R2
     - Partition link ports closed to the top's 650 ps leave no room for the
       top's port buffer (61 to 82 ps at SS) and the east and west corner
       runs (about 20 ps), so the top cannot meet its 350 ps inside.
     - medium
     - Partition link budgets derived from the top's, with 750 ps as the
       first figure, replaced by placed figures.
     - placement and global-route runs of both levels (runs/), sign-off
       ``timing``, flat timing
   * - R3
     - With two prefetch entries and regfile reads issued from flops, an
       input pops three cells in four cycles (768 Gb/s).
     - medium
     - Three prefetch entries per input.
     - ``workload`` (``FIGURE throughput_gbps`` at 1,024)
   * - R4
     - With the north neighbour out of credits, the pick still grants three
       cells a cycle until 256 are queued, and returns credits upstream for
       cells that cannot leave.
     - medium
     - The pick is enabled only while the output holds a credit, from a
       flop.
     - ``credit``, ``make model`` (``credit_link``)
   * - R5
     - The SRAM views were read in fF instead of pF, which called for 5,120
       read-output buffers and a slew miss that do not exist.
     - medium
     - Risk withdrawn. The 240 ps derated clock-to-output and the 25 fF
       SRAM clock pins are budgeted instead.
     - sign-off ``timing`` at SS, ``clocks`` and the clock slew check at
       every tree pin, the 48 SRAM clock pins included
   * - R6
     - Both resets from an all-ones start: the ring side of a crossing still
       holds a request with a credit limit of 127 when the core side leaves
       reset, and the core loads it. A core reset alone lets a ring write land
       in an undefined cycle.
     - high
     - Each reset synchronized into both domains, crossing handshakes held in
       reset while either domain is, ``clk``-domain registers served only
       out of core reset, and a minimum reset length derived from the
       crossings.
     - ``reset_transfer``, ``reset_both``, both on RTL and netlists
   * - R7
     - A core reset of one unit while its neighbours run: 64 discarded cells
       do not return their credits, and the east counter reloads 64 while the
       neighbour is full, later reaching 128 in a 7-bit count.
     - high
     - ``rst_n`` is the fabric's core reset at both ends of every link, and
       the testbench's partners follow it. Credits are accounted as in S1.
     - ``reset_core``, ``credit``
   * - R8
     - A ring reset with a frame in flight loses a word, the next node counts
       one word off in each later frame, and writes land on wrong
       registers.
     - high
     - At least one idle cycle between frames, the word count restarts on
       idle, short frames are not served, and after reset a header is taken
       only after an idle cycle.
     - ``ring_frame_reset``, ``reset_ring``
   * - R9
     - A read of a ``clk``-domain counter: the snapshot handshake takes longer
       than the frame's two data slots, so the reply carries an old value.
     - medium
     - Counters copied to the ring domain by a free-running handshake and
       read from the copy, with the age of a read bounded in :doc:`registers`.
     - ``ring``
   * - R10
     - Four inputs into one output cannot be built from legal headers, so the
       planned hotspot case does not exist.
     - medium
     - Hotspot defined with the three legal sources of an output. A fourth
       requester only comes from a U-turn, which route select discards.
     - ``hotspot``, ``invalid``
   * - R11
     - 128 mW of SRAMs is 1.1 W/mm2 over the die. With one source point per
       bump at 50 um the top reads about 1.9% from the SRAMs alone and 2.7 to
       3.4% with the logic, over its 2% share.
     - high
     - Each 16 um bump pad fed through points along the M9 straps under it,
       and the drop shared as 2.5% top and 0.5% partition.
     - sign-off ``ir`` at both levels
   * - R12
     - Four banks with all pins on one edge cannot all face the logic in a
       142 um partition. Two face the back of another bank across a 4 um
       halo (1,042 pins).
     - medium
     - Two columns of two banks against the east side, pins facing west,
       with a channel of at least 24 um between the columns.
     - placement and global-route runs of the partition with the congestion
       map (runs/), floorplan check
   * - R13
     - The plan's formula gives 19,920 um2 (141.1 um), not 139 um, and a
       334 um die would lock the partitions above 46%.
     - medium
     - First figures of 142 x 142 um partitions and a 340 um die, recomputed
       from the first synthesis.
     - floorplan check (46% per partition at the start)
   * - S1
     - A credit counter loaded from the limit and clamped at it: a limit
       lowered from 64 to 16 with 40 cells outstanding and then raised again
       leaves the link 48 credits short until the next core reset, and counts
       the returning credits as errors.
     - high
     - The output counts outstanding cells and sends while the count is
       below ``CREDIT_LIMIT``. A credit with nothing outstanding is ignored
       and counted.
     - ``credit``, ``make model`` (``credit_link``)
   * - S2
     - A cell for a line card on the east edge in another row runs east to
       the last column and north to its row, and then needs a turn from Y to
       X that the routing and the legal-source table forbid, so it cannot
       leave the mesh there.
     - high
     - The header names the exit node and side, and the cell turns to that
       side at the exit node. Each output then has three legal sources, and
       three writes a cycle can come at any output.
     - ``hotspot`` (all four outputs), ``workload``, ``make model``
       (``output_queue``)
   * - S3
     - The top's drop analysis took the partitions as blocks that draw no
       current, so it would size the M8 and M9 mesh for the top's 64 mW of
       regfiles and its logic, not for the 128 mW of SRAMs and all the
       logic that the mesh feeds.
     - high
     - Each partition copy draws the power of the partition's own sign-off
       run, banks at 4 mW each included, through its M6 supply pins (the
       sign-off tool's default for a hardened block, so no second entry).
     - sign-off ``ir`` at the top
   * - scan ports
     - Found after RTL freeze. The top's chains run through its own flops into
       the partitions' ``scan_in`` pins, so the stitched layout differs from the
       synthesized netlist and the RTL at those 48 pins, and sign-off's
       ``equiv`` and ``rtl`` of the top fail on them. Stitched by angle before
       the tree, the chains also hop between the gated clock trees, and 3,738
       of the 6,617 hold buffers of the top's tree stage in run T11 feed scan
       inputs.
     - medium
     - The partitions' scan pins keep their own top ports in the RTL, and
       the top's flops get 16 chains on the new ports ``scan_in_top`` and
       ``scan_out_top``, the outputs tied low in the RTL and the ports listed
       as inserted. Both levels stitch their chains again by clock leaf after
       the tree.
     - sign-off ``equiv`` and ``rtl`` at the top, ``scan-shift-LEVEL`` and
       ``check-scan-LEVEL`` with their bad cases, and the run record "Scan
       chains re-stitched by clock leaf". The new ports had one review of
       their own against the shift SDC, the scan budgets of the specification
       and the scan shift simulation. It found no fault in the ports, the
       constraints or the chains, and seven in the checks and documents
       around them: no check read the chains after the tree, the simulation
       netlist before routing came from the placed database, the 48
       pass-through chains had no bad case, and four stale statements. Each
       was fixed.
   * - reset release
     - The unit counts edge 1 at its synchronizer's first flop, which the
       reset pin reaches within 1 ns with no budget against the clock
       insertion (about 400 ps at SS). A line card that samples the same
       ``rst_n`` net can see the release one ``clk`` edge earlier and send its
       first cell at its edge 3, which is the unit's edge 2. The link input
       register is still in reset there, so the cell is discarded uncounted
       and the line card stays one credit short until the next core reset. A
       ring controller that starts its first frame at its own ring edge 4
       meets the unit's ring edge 3 in the same way, and the frame comes back
       unserved.
     - medium
     - A rule for the partners with one edge of tolerance, in the interface
       (Resets) and integration notes (Resets): a link partner sends cells
       from its edge 4 and credits from its edge 5, and the ring controller
       keeps ``ring_in_valid`` low at its ring edges 3 and 4 and starts the
       first frame at its ring edge 5. ``rst_n`` is to reach the pins of
       every unit and line card in the same ``clk`` cycle.
     - ``reset_core`` (a cell on every input at the unit's edge 3 is taken)
       and ``reset_ring`` (noise at ring edges 1 and 2 is ignored, and the
       first frame at ring edge 4 is served). The partner's one edge of
       tolerance rests on these counts; no test delays the unit's release
       against a partner's.
