Routing unit: clock trees and routing
=====================================

Clock tree
----------

``clk`` enters at the middle of the south edge. The trunk is placed by
``flow/routing_unit/clock.tcl`` before the tree builder runs: a root buffer 12 um up the
south arm, two more about 50 um apart, and a centre buffer at the middle of the die. The
centre buffer drives a BUFx12f next to each partition's clock pin, and a branch buffer for
each arm and one for the centre square. A branch drives the clock gates of its arm and an
inner and an outer level 15 um and 122 um out along the arm. Each level feeds a hang stage,
one more stage and then a tap, and the tree builder only builds the leaves below the taps
and below the clock gates. The gates sit three stages above the taps, because a gated tree
of 256 flops is a level deeper than a tap's and the gate is slower than a buffer. A tap with
fewer than 8 registers (the lone link registers at the arm mouths) gets no leaves from the
tree builder, so it gets two more stages in front.

The 32 register file clock pins come off the clock before the tree is built. Each gets a
BUFx12f of its own at the pin, whose input is hung on the nearest hang stage after the tree,
so the register files are clocked about two stages ahead of the registers.

``ring_clk`` takes the route of the ring nets: a root at the south-west corner, three stops
along the south channel, two up the south arm and a centre buffer, with the same partition
drivers and one branch for the ring node.

Partition balance
-----------------

The registers that talk to the partitions must be clocked as late as the partitions' own
registers. The top's clock pin to a partition register is the trunk, one partition driver
and the partition's own insertion, which ``clock.tcl`` reads from the partition's SS view
(midway between ``min_clock_tree_path`` and ``max_clock_tree_path``). Our registers are
about 152 ps (``clk``) and 115 ps (``ring_clk``) further from the centre buffer than a
partition pin is, measured on the first tree. The shorter side gets pad stages of about
15 ps each right after the centre buffer:

.. code-block:: text

   clock: clk partition insertion 184.4 ps, 2 pad stages on the register side
   clock: ring partition insertion 107.2 ps, 1 pad stages on the partition side

Both depths are settings in ``setup.tcl`` and must be measured again if the tree changes.
The present ones were measured late at SS at the global route of T23:

.. list-table::
   :header-rows: 1

   * - clock
     - mean register (ps)
     - partition pins (ps)
     - pad stages (ps)
     - depth (ps)
   * - ``clk``
     - 392.4
     - 163.7
     - 47.4 in three
     - 181.3
   * - ``ring_clk``
     - 345.0
     - 240.8
     - none
     - 104.2

Routing layers
--------------

The global router has one layer range for signal nets and one for clock nets that drive no
register (``set_routing_layers -clock``). A leaf clock net takes the signal range, so with
one pass the leaves had M5 to M7 as well. ``flow/route.tcl`` now routes in three passes
with ``set_nets_to_route``: the trunk nets with both ranges on M6 and M7, the leaf nets
with the signal range on M2 to M4, and then the signal nets on M2 to M7. A pass keeps the
guides of the passes before it. Two traps came up:

* ``set_nets_to_route`` looks names up like ``get_nets``, so a name with brackets is not
  found and only warns. It gets the names as one plain string, and every net of a pass
  with two pins or more must have guides afterwards.
* Every clock pin is checked against the clock range in every pass, and a partition clock
  pin is on M5 (GRT-0029). The leaf pass's clock range ends at M5.

One trunk buffer of the north head tree sits where a VDD/VSS pair of M6 straps crosses a
pair of M7 straps, so neither trunk layer has a track in its gcell. The clock passes allow
that overflow, count it in the figures and leave it to the detailed router.

Routed runs
-----------

The partition's routed views did not exist in time, so T9 and T10 read interim views,
written one corner a session from the partition's tree database with placement parasitics
(SS insertion 121 to 248 ps). The GDS step of T10 stopped on the missing partition GDS;
the final database, netlist and SPEF were written before it.

T9 reached global route with the tree estimated on M6 resistance. Its leaves then showed
72 ps of clock slew, against 60, and the detailed router stopped at once on an option that
this release has removed (DRT-0509). T10 builds the tree with M3 resistance and a sink
cluster diameter of 25 um, and runs the router on ``set_routing_layers`` alone:

.. code-block:: text

   global route, before repair: setup_wns_ps -26.4 ... hold_wns_ps -12.5
   global route: ... overflow 1 ... overflow_trunk 1 overflow_leaf 0 overflow_signal 0
                 overflow_repair 0 ... setup_wns_ps 2.7 ... hold_wns_ps 6.1 ...
                 clock_slew_ps 45.8
   Completing 100% with 15372 violations  (then 5035, 3829, 500, 112, 25, 11, 11, 0)

.. list-table::
   :header-rows: 1

   * - figure
     - T9, global route
     - T10, global route
     - T10, final (extracted)
   * - overflow (trunk, leaf, signal)
     - 1, 0, 0
     - 1, 0, 0
     -
   * - router violations
     -
     -
     - 0
   * - setup WNS at SS (ps)
     - +5.0
     - +2.7
     - -60.1 (TNS -20,546)
   * - hold WNS at FF (ps)
     - +1.1
     - +6.1
     - -8.7
   * - clk latency at SS, min to max (ps)
     - 284 to 393
     - 284 to 385
     - 215 to 260
   * - clock slew (ps)
     - 72.4
     - 45.8
     - 42.7
   * - cell area (um2)
     - 5,756
     - 5,826
     -

The route took 45 minutes on 6 threads (global route 12, detailed route 30), the tree stage
3 minutes.

Sign-off timing of T10
----------------------

``signoff run signoff/routing_unit.toml --only timing`` took 10 minutes on 6 threads. It
reads the partition's placed views, which were still in place, so its partition arcs carry
no insertion:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
         fail SS: 141 of 43759 loaded nets have no or partial parasitics (unrouted or open?): ring_bend33250, ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 1743 pins over; worst u_reset_control.u_core_into_ring.u_second_stage/RESETN 19.6 ns
   FAIL  slack        39 of 42 items passed
         fail setup/func/SS: -0.054674 ns, request[8]$_SDFFE_PN0P_/QN to head_cell[455]$_DFFE_PP_/D; 231 of 18764 endpoints miss
         fail hold/func/FF: -0.00866 ns ... 21 of 18371 endpoints miss
   PASS  corners, clocks, constrained, exceptions, sdc

Figures: clock latency 236 ps, clock skew 46 ps and port skew 21 ps (our registers only),
clock slew 36.6 ps.

The 141 nets are the ring bend nets and the trunk nets of ``clock.tcl``. Each had the name
of the instance that drives it, and SPEF reads an internal node ``NAME:14`` as pin 14 of
instance ``NAME``, so those nodes were dropped and the nets kept only part of their
resistance. That also gave the 19.6 ns slews on the reset synchronizers, whose
``ring_rst_n`` path runs through two bends. The nets are now named ``..._net`` (in
``add_clock_buffer``, the register file drivers and the bends); this has not been run yet.

ECO round of T30
----------------

Given the kept wires of the unchanged nets, the detailed router of T30's ECO round broke
them (3,068 ``checkConnectivity break`` messages and 2,004,782 violations, in T30 and E3).
The top's round therefore routes the whole level again from its guides. For scale, the full
detailed route of T30's route stage took 18 minutes.

Open points
-----------

* Extraction gave our registers about 110 ps less latency than the global-route estimate,
  and the partition pins only 20 ps less, so after extraction the partitions' registers are
  about 40 ps later than our mean. Every failing setup path is a partition's link output to
  our output port (``east_out_cell[152]``: 467 ps from the partition's clock pin, 67 ps in
  the port buffer, against 650 ps of output delay from our mean). ``setup.tcl`` now holds
  the depth measured on the extracted layout (102 ps instead of 152, so five pad stages
  instead of two). That change has not been run yet. Even balanced, these paths need about
  40 ps from the partition's link output or from the port buffers.
* The trunk-layer check on the T10 route fails: 72 of 167 trunk nets have 1,329 um off M6
  and M7, and 69 of 475 leaf nets have 605 um off M2 to M4. The three passes leave the right
  guides, but the incremental route after repair at global route takes the normal ranges
  for every net whose pins moved, so a leaf net gets the signal range again. The clock
  passes should run once more after that repair. Part of the trunk wire off M6 and M7 is on
  nets whose guides were right, so the detailed router also strays from the guides.
* Of the 5,757 hold buffers of the tree stage, about 3,900 sit on scan inputs. The chains
  are stitched by angle before the tree and hop between gated trees, whose paths share
  little. Reordering the chains by clock leaf after the tree would remove most of them.
* Hold at FF after extraction is -8.7 ps.
* The trunk overflow (one gcell) and the one-stage spread between the direct taps and the
  gated trees are described above. The register files are clocked 25 to 80 ps ahead of the
  registers.
* Nothing here was timed against the partition's routed views.
