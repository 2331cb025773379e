Output port: clock trunk and hold repair
========================================

The partition's clock enters at the north-west corner, while the link registers sit in
the south strip under the eastern bank column, 190 um of Manhattan distance away. The
tree is therefore built in two parts. ``flow/output_port/clock.tcl`` places a root buffer
at the pin, branch buffers and tap buffers, and hands the tap nets and the nets behind
the seven clock gates to ``clock_tree_synthesis -clk_nets``, which builds only the leaf
trees below them. The clock gates hang on the branch nets in place of tap buffers.

Run P12 used three branches, with both bank columns on the south branch. The figures at
SS after the tree, with placement parasitics, showed two faults:

.. code-block:: text

   clk_south Y arrival SS 95.3 slew 51.1
   clk_bank_east Y arrival SS 152.1 slew 67.1
   u_queue.g_bank[2].u_bank.u_macro/clk arr 178.6 slew 75.0
   u_link.u_link_gate.u_icg/GCLK arr 171.0 ... ICGx2_ASAP7_75t_R

The south branch buffer drove 275 um of wire and four 25 fF bank clock pins, so the banks
were clocked no earlier than the registers and broke the 60 ps clock slew limit. The link
registers came 53 ps after the mean arrival, and the ten worst setup paths of the stage were
all ``link_cell`` registers to their output ports.

For P13 the banks got a branch of their own with one buffer beside each clock pin, the
clock gates were sized to ICGx4 in SLVT (the drive and threshold of the tap buffers), and
the link branch kept its two long segments. We then measured each branch before repair:

.. code-block:: text

   BR clk_tap_west          n= 161 min  148.7 mean  154.1 max  156.6
   BR clk_tap_north         n= 277 min  161.0 mean  162.5 max  164.5
   BR u_link.link_clk       n= 256 min  201.1 mean  202.4 max  204.2
   BR u_ring_node.u_snapshot.snapshot_clk  n= 103 min  145.6 mean  146.4 max  147.4

The link branch spends about 40 ps more in wire than the others, and splitting it into
more segments only adds buffer delay. The north and west branches therefore pass through
one more buffer near the root (``clk_upper``), which brings the rest of the registers up to
within 20 ps of the link registers. The insertion delay grows by 15 ps in the mean.

.. list-table::
   :header-rows: 1

   * - tree, before repair (SS)
     - latency min / mean / max (ps)
     - skew (ps)
     - worst clock slew (ps)
     - banks (ps)
   * - P12, three branches
     - 150.7 / 172.6 / 225.3
     - 74.7
     - 74.8
     - 169 to 179
   * - P13, bank branch, gates sized
     - 145.6 / 164.1 / 204.2
     - 58.7
     - 36.6
     - 131 to 155
   * - P13, with ``clk_upper``
     - 157.2 / 178.6 / 199.8
     - 42.6
     - 36.6
     - 126 to 151

The banks now see the clock 30 to 50 ps ahead of the registers, which covers most of the
50 ps hold requirement of their inputs.

Hold repair in P13 still inserted 3,726 buffers, and global routing then ended with 6,325
overflow after 30 rounds, all of it in the north-west corner:

.. code-block:: text

   [INFO RSZ-0046] Found 1529 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3726 hold buffers.
   Total          1734325        698831           40.29%            17 / 19 / 6325

Of the 1,085 hold misses at FF before repair, 1,028 were D pins of the crossbar capture
registers. Their source cell inputs have a minimum input delay of 0 from the mean clock
arrival, so each needs about 25 ps of delay once the derates are applied, and three BUFx2
cells for each of 1,024 inputs did not fit beside the capture registers. Hold repair now
may use the HB delay cells, which the grade's ``*xp*`` rule bars everywhere else, and the
margin is 8 ps. In a scratch session on the same tree this took one HB4xp67 an endpoint:

.. code-block:: text

   [INFO RSZ-0046] Found 1274 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1274 hold buffers.

.. list-table::
   :header-rows: 1

   * - run
     - hold cells
     - cell area (um2)
     - setup WNS SS (ps)
     - hold WNS FF (ps)
   * - P12
     - 4,224 BUFx2
     - 3,043.6
     - +6.2
     - +11.9
   * - P13
     - 3,735 BUFx2
     - 3,008.6
     - +13.2
     - +11.8
   * - P14
     - 1,291 HB4xp67
     - 2,867.3
     - +13.2
     - +8.0

Clock slew in the routed runs
-----------------------------

The routed runs read the clock slew at SS against the 60 ps limit. The tree builder hangs
all 16 buffers below the north-west tap on that tap tree's first buffer, and with a BUFx12f
there their inputs came out just over the limit. Every tap tree now starts at a BUFx16f. At
the banks, one BUFx12f a column driving both of the column's clock pins was also over:

.. list-table::
   :header-rows: 1

   * - pins
     - driver
     - run
     - worst slew at SS (ps)
   * - inputs below the north-west tap
     - BUFx12f first buffer
     - S5
     - 61 to 62.5
   * - inputs below the north-west tap
     - BUFx16f first buffer
     - P36c
     - 52.8
   * - far bank clock pin of a column
     - one BUFx12f a column
     - S4
     - 70.8
