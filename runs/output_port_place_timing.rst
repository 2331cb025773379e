Output port: placed timing and the repair sequence
==================================================

With timing-driven global placement, ``repair_design`` and legalization alone, run P2 ended
at -110 ps at SS. Every failing path belongs to the write pick (``write_pick.sv``) of the
crossbar and bank writer, in three groups:

.. code-block:: text

   -110.1 src_north_request -> src_east_grant
    -60.2 src_north_request -> src_west_grant
    -46.3 _25157_/QN -> u_write_pick.grant_table_q[1]$_DFF_P_/D
    -33.5 src_north_request -> u_queue.g_bank[2].write_pointer_q[5]$_SDFFE_PN0P_/D
   failing endpoints: 37

The worst path is the arbitration loop inside the partition: request pin to grant pin in
460 ps against the 350 ps that the SDC leaves. The pins sit within 3 um of the north-west
corner, but the placer put the pick logic 60 um further south, next to the bank state that
it also reads, so the path goes down and back up through six wire buffers (about 150 ps).
The second group is a 26-stage cone from a pick pointer flop into ``grant_table_q``.

We tried two changes on the P2 netlist in a scratch copy of the stage:

.. list-table::
   :header-rows: 1

   * - variant
     - WNS (ps)
     - TNS (ps)
   * - P2 as run
     - -110.1
     - -1385.3
   * - net weight 5, 20% of nets timing-driven in global placement
     - -110.1
     - -1385.3
   * - ``repair_timing -setup`` after ``repair_design``
     - +10.0
     - 0

The placer's net weights changed nothing, while sizing and rebuffering closed the loop, so
the stage now runs ``repair_timing -setup -setup_margin 10`` before legalization.

The same look at the reports found the scan enable unbuffered. The SDC holds ``scan_en``
constant in both modes, so ``repair_design`` never touched its net, and run P3 reported
slews of 17 ns on the SE pins:

.. code-block:: text

   u_link.data_select_q[1]$_SDFF_PN0_/SE  100.00 17089.78 -16989.78 (VIOLATED)

The stage now lifts the case analysis on ``scan_en`` while it repairs, as it does for the
shift paths, and sets it again before the figures are taken, so the reports still follow
the SDC as written.

.. list-table::
   :header-rows: 1

   * - run
     - flow
     - WNS (ps)
     - TNS (ps)
   * - P2
     - global placement, repair_design, legalization
     - -110.1
     - -1385.3
   * - P3
     - the same, next netlist
     - -58.7
     - -266.3
   * - P4
     - with repair_timing and the scan enable buffered
     - +16.8
     - 0

Hold at SS is about -7 ps in every run. It is not repaired at placement, and the fast
corner is not timed here, so hold is left to the clock tree stage.
