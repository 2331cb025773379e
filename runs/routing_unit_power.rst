Routing unit: power grid fed at the bumps
=========================================

The top's grid is M1 and M2 rails and M5 and M6 straps in the cross and the edge channel,
M7 straps over the whole die, and an M8 and M9 mesh that the chip's bumps feed. The
partition copies are hardened blocks whose M6 straps are their supply pins, and the top
reaches them from M7. Each copy draws the power of the partition's own run.

Cause
-----

The first full pass (T11) read the top's static drop well over its 2.5% share:

.. code-block:: text

   FAIL  ir  drop/VDD  9.9267 % (at most 2.5), 69.5 mV at u_input_south.u_fifo.u_regfile_3.u_macro (153.34, 26.88)
   FAIL  ir  drop/VSS  7.9741 % (at most 2.5), 55.8 mV at u_input_north.u_fifo.u_regfile_1.u_macro (153.34, 96)
         note: static, with ideal supplies: VDD over its 6 pin shapes on M9; VSS over its 7 pin shapes on M9

Sign-off had no sources, so it fed each net over its M9 pins, which were a single 1.6 um
strap of each rail every 50 um. That mesh was too thin in any case. M9 is about 0.4 ohm a
square, so a 1.6 um strap has 0.25 ohm/um, and each rail's mesh covered only 3% of M8 and
M9. Fed at the bump pads instead, the same grid reads worse still (table below).

The drop map also showed that the mesh was only part of it. With M7 to M9 made ideal in
the estimate, the register files still read 15 to 17 mV. Each register file draws about
13.6 mA (9.5 mW), and its local grid (M5 at 2.16 um, the core's M6 at 5.4 um and one M7
strap) took that on a few vias of one or two cuts. Note that the solver draws a macro's
current at its centre line on every supply bar or pin strap, so the M4 bars of a register
file carry its whole current sideways to the nearest M5 strap, and each partition's current
enters its M6 pins at the partition's centre line. Both make the lumped figures higher than
a spread load would give, and sign-off uses the same solver.

Fix
---

The chip's bump rule now lives in the setup, and the mesh is built from it. Each rail has a
50 um grid of 16 um pads, VDD a quarter pitch below the die centre and VSS a quarter pitch
above it in both axes, and a pad counts only when all of it lies on the die. On the 330.48
um die that is 6 x 6 pads of each rail (VDD from 52.74 um, VSS from 27.74 um), the fewest
that any placement of the two grids gives. ``scripts/bump_sites.tcl`` reads the floorplan
and writes sign-off's ``power.sources``, four points 4 um apart along each strap of the
pad's rail under each pad (432 points a rail), into a generated block at the end of
``signoff/routing_unit.toml``.

The mesh has nine straps of each rail to a bump pitch (5.556 um), VDD and VSS alternating,
with a VDD strap on every VDD pad's centre line, so three straps of the pad's own rail lie
under every pad. In the floorplan every pad's three straps sit within 12 nm of their
intended place. 1.6 um straps 1.178 um apart are the densest lattice that keeps the deck's
1.0 um spacing for wide M8 and M9 at this pitch.

The register files got a grid of their own up to the mesh, and the partitions and the rest
of the die keep M7 as it was. In the same estimate the M7 pitch was tried at 16.2 and 21.6
um, and the partitions then read 14.6 and 18.1 mV against 8.0 mV at 10.8 um, so 10.8 um
stays.

.. list-table:: Grid as built
   :header-rows: 1

   * - layer
     - where
     - width (um)
     - spacing (um)
     - pitch of a pair (um)
     - cut pitch to the layer above (um)
   * - M5
     - cross and edge channel
     - 0.12
     - 0.072
     - 2.7
     - pdngen's default
   * - M6
     - cross and edge channel
     - 0.288
     - 0.096
     - 5.4
     - 0.078
   * - M7
     - whole die but the register files
     - 0.544
     - 0.544
     - 10.8
     - the via rule's 0.078
   * - M8, M9
     - whole die
     - 1.6
     - 1.178
     - 5.556
     - 0.114 (M8 to M9)
   * - M5
     - register files and their 2 um halo
     - 0.216
     - 0.072
     - 1.08
     - pdngen's default
   * - M6
     - register files and their 2 um halo
     - 0.288
     - 0.096
     - 2.7
     - 0.078
   * - M7
     - register files and their 2 um halo
     - 0.544
     - 0.544
     - 2.72
     - the via rule's 0.078

The register files' M6 is kept at twice the core's density. At 1.08 um the global router
overflowed beside the inner corners and the register file pins (59 to 229 overflows after
10 rounds), and at 2.16 um it still left 5 to 21, because
over the register files M6 is the only layer left for wires along the east and west arms
and across the north and south ones. The M5 offset keeps the straps clear of the M4 bar
ends, where pdngen had left 288 slivers without vias at another offset.

Estimate at placement
---------------------

The floorplan and placement were run with ``make place-routing_unit THREADS=2`` on the
committed flow with this change, in a build folder of its own, and again with the first
pass's grid as the control. Both placements came out the same, since the grid does not
steer the placer. The drop was then estimated with OpenROAD's own solver on each placed
database, at TT (0.70 V):

.. code-block:: tcl

   source $platform::kit/setRC.tcl
   set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
   set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
   # cells and register files from report_power's instance power, register files 4 mW more,
   # each partition 35.62 mW (its P16 sign-off run)
   set_pdnsim_inst_power -inst $name -power $watts
   analyze_power_grid -net VDD -vsrc VDD.src -voltage_file VDD.voltage.csv -enable_em
   # VDD.src: one line x,y,16,0.70 for each pad

The cells take OpenSTA's default activity, not the workload's, and the total came to 314.7
mW against sign-off's 312.6 mW at T11. The register files rest on their typical-only view,
so every figure below is an estimate at placement. The solver printed for the new grid:

.. code-block:: text

   Net              : VDD
   Worstcase IR drop: 8.80e-03 V
   Percentage drop  : 1.26 %
   Net              : VSS
   Worstcase IR drop: 1.09e-02 V
   Percentage drop  : 1.56 %

.. list-table:: Static drop at placement (estimates)
   :header-rows: 1

   * - grid and feed
     - VDD
     - VSS
     - worst place
   * - first pass's grid, 16 um pads
     - 100.2 mV (14.32%)
     - 86.9 mV (12.41%)
     - south and north register file 3
   * - new grid, 16 um pads
     - 8.8 mV (1.26%)
     - 10.9 mV (1.56%)
     - south and north register file 3
   * - new grid, sign-off's 432 points a rail
     - 9.0 mV (1.29%)
     - 11.5 mV (1.64%)
     - same
   * - new grid, points, M8 and M9 at 0.40 ohm a square
     - 9.8 mV (1.40%)
     - 12.7 mV (1.81%)
     - same

The last row takes M8 and M9 at the 0.01 kohm/um that sign-off states for them instead of
the extraction rules' values. The worst places are the register files at the far ends of the
north and south arms, 26 um from the nearest row of their rail's pads. With the new grid
the partitions read 8.0 mV (VDD) and 6.7 mV (VSS) and the cells at most 9.1 mV.

Because the chip's grid may fall elsewhere, the pads were also moved by 12.5, 25 and -12.5
um in both axes (7 x 7 pads of one rail and 6 x 6 of the other, or the rails swapped). The
worst of these read 10.5 mV (1.50%) for VDD and 10.4 mV (1.49%) for VSS.

Routing resources
-----------------

The global route at placement (10 rounds, M2 to M7) was compared on the same placement:

.. list-table::
   :header-rows: 1

   * - layer
     - first pass's grid, resources
     - new grid, resources
     - new grid, usage
   * - M5
     - 865,368
     - 836,934
     - 19.70%
   * - M6
     - 631,519
     - 629,514
     - 18.71%
   * - M7
     - 642,368
     - 620,915
     - 5.95%
   * - total overflow
     - 0
     - 0
     -
   * - wire length
     - 623,045 um
     - 627,526 um
     -

M7 loses 3.3% of its resources, all of it over the register files, where the M7 straps
take 40% of the width. M7 usage rises from 4.61% to 5.95%.

Checks
------

On the placed database, sign-off's ``grid`` (7 of 7 items) and ``macros`` (11 of 11,
supply pins of every register file and partition included) passed, and ``--early`` passed
sdc, constrained, exceptions and the taps. These ran on the committed flow with this
change, because the working tree's SDC named scan ports that the placed netlist did not
have yet (``func.sdc:84: stoi``). ``signoff validate`` reads the generated sources.

Not run: ``ir`` itself, which needs the workload on the final netlist, the clock tree,
routing and DRC. The grid adds via arrays that the first pass did not have, so DRC of the
routed top must confirm them. They are the V4 and V5 arrays on 0.216 um M5, and V7 arrays
where an M7 strap ends at the edge of a register file grid under an M8 strap. The smallest
of these are nine single rows of cuts in a 48 nm overlap above the east and west register
files, which the technology's via rule allows (no M8 enclosure across the strap). The figures
above are estimates at placement, and sign-off's ``ir`` on the routed top decides.
