Output port: global and detailed routing
========================================

The route stage runs global routing in three passes (clock trunks, clock leaves, then signal
nets), repairs timing on the global-route parasitics, and then routes in detail.

Layers of the clock nets
------------------------

``set_routing_layers -clock`` in OpenROAD 26Q2 sets one layer range for clock nets, and the
global router applies it only to nets that it takes for non-leaf clock nets
(``GlobalRouter::isNonLeafClock``). Every other clock net, the leaf nets included, takes the
signal range. No command gives one net or one class of nets a layer range of its own, and a
non-default rule carries only width, spacing and vias. The stage therefore routes the trunk
nets first with both ranges at M5 to M6, then the leaf nets with both ranges at M2 to M4, and
the signal nets last with ``set_nets_to_route``. Each later pass keeps the guides of the
earlier ones. Guide lengths after the repair in run P15:

.. list-table::
   :header-rows: 1

   * - nets
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
   * - trunk (um)
     - 152
     - 201
     - 259
     - 254
     - 1,166
     - 895
   * - leaf (um)
     - 1,420
     - 3,872
     - 2,460
     - 198
     - 46
     - 0

The trunk guides below M5 are the pin stacks of the trunk buffers, one gcell each. The 46 um
of leaf guides on M5 belong to clock nets that ``global_route -end_incremental`` routed again
after legalization had moved one of their pins, and that pass has only the signal range.

Congestion
----------

Run P13 put 3,726 hold buffers into the north-west corner and ended global routing with 6,325
overflow (see ``output_port_clock_tree.rst``). With the delay cells in P14 the signal pass
ended at 20 after 50 rounds, in one spot of the west logic:

.. code-block:: text

   Total          1734325        585352           33.75%             2 /  1 / 20
   Horizontal congestion capacity:18 usage:19 overflow:1 (31.9200, 89.4900) - (32.4900, 90.0600)

The signal pass now derates every layer by 0.20 instead of the placement's 0.25, and P15
routed with no overflow in any pass:

.. code-block:: text

   Total          1060287          2868            0.27%             0 /  0 /  0
   Total          1461079          8858            0.61%             0 /  0 /  0
   Total          1822288        530536           29.11%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 355584 um

Timing at global route
----------------------

On global-route parasitics the tree stage's slack fell to +2.0 ps for setup and -14.4 ps for
hold at FF, and 321 nets broke the 100 ps slew limit by fractions of a picosecond. The stage
repairs them between ``global_route -start_incremental`` and ``-end_incremental``:

.. code-block:: text

   global route, before repair: setup_wns_ps 2.0 setup_tns_ps 0.0 hold_wns_ps -14.4
   [INFO RSZ-0038] Inserted 580 buffers in 321 nets.
   [INFO RSZ-0046] Found 52 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Hold repair left one endpoint at -2.4 ps (``u_arbiter.credit_q$_SDFF_PN0_/D``).

Detailed routing and the final database
---------------------------------------

Detailed routing took 31 minutes on six threads and ended clean:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 17088.
   [INFO DRT-0199]   Number of violations = 14.
   router_violations 0

The whole route stage took 37 minutes and the final stage with the GDS 2.5. Timing of P15
after extraction, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - clk latency SS, min / mean / max (ps)
     - clk skew SS (ps)
   * - tree (placement parasitics)
     - +13.2
     - +8.0
     - 157.5 / 179.0 / 200.2
     - 42.7
   * - global route, repaired
     - +12.7
     - -2.4
     - 173.5 / 190.3 / 224.8
     - 51.3
   * - final, extracted
     - -4.7
     - -5.0
     - 96.5 / 145.5 / 162.5
     - 66.0

The extracted figures are not to be trusted for the clock. Every trunk net carried the name of
the buffer that drives it (``clk_root`` and so on), so the SPEF reader took internal nodes such
as ``clk_root:80`` for instance pins, and the 17 trunk nets were timed without parasitics:

.. code-block:: text

   [WARNING STA-1652] build/output_port/6_final.spef line 1763722, pin clk_root:80 not found.
   fail SS: 17 of 25716 loaded nets have no or partial parasitics (unrouted or open?): clk_root, ...

The trunk nets are now named ``<buffer>_net``, which takes a new tree and route.

Sign-off's timing group on P15 also found 1,306 pins over the 100 ps slew limit at SS (the
worst, ``wire18346/A``, at 242 ps), all on buffers that ``repair_design`` added at global
route, so the global-route estimate is far from the extraction there. One setup endpoint
(``u_order_fifo.second_select[3]``, -4.7 ps) and one hold endpoint (``link_credit`` to
``u_arbiter.credit_q``, -5.1 ps at FF) miss. Repair on extracted parasitics after detailed
routing is not in the flow yet.
