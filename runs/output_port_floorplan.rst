Output port: partition size and pins
====================================

Size
----

The outline is set so that cells and banks fill 46% of the core at the start. From the
first synthesis, with every ``DFFHQNx1`` swapped for ``SDFHx1`` (0.073 um2 more each):

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - standard cells after the scan swap (2,390 flops swapped)
     - 2,003.5
   * - four ``fakeram7_64x256`` banks, 33.25 x 46.8 um each
     - 6,224.4
   * - sum
     - 8,227.9
   * - core needed at 46%
     - 17,887

The core is 135.0 x 132.84 um (2,500 sites by 492 rows), 17,933 um2, so the start is at
45.9%. Later netlists moved the cell area between 1,993 and 2,044 um2, which keeps the
start between 45.8% and 46.1%. The core sits 1.08 um inside the die at the sides and
2.16 um at the top and bottom, so the die is 137.16 um square. The 2.16 um step is the
least common multiple of the row height (0.27 um) and the M4 pitch (0.048 um): a bank on
that grid has its corners on row edges and its 521 pins on M4 tracks. The first try at
133.38 x 131.22 um came out at 47.1%, because the Liberty area of a bank is smaller than
its LEF outline.

Banks
-----

The banks stand in two columns of two against the east edge of the core, all at R0 so
that the pin edge faces west. The eastern column is flush with the core edge, so no short
row is left east of it. The channel between the columns is 24 um, of which 20 um has rows
once the 2 um halos are taken off, well over the 14 um that a row needs for a tap. The
columns stand 12.96 um above the bottom of the core, and that strip holds the output link
register under the link pins. The channel carries a partial blockage of 35% for global
placement only, because the legalizer treats partial blockages as full ones.

Pins
----

The first top-level floorplan stopped on the mirrored copies:

.. code-block:: text

   [ERROR MPL-0005] Couldn't align pin u_port_north/src_north_request from the
   RightWayOnGridOnly layer M6 with the track-grid.

The west side then had M4 and M6 pins in turn. M4 tracks start at 0.012 um on a 0.048 um
pitch and M6 tracks at 0.016 um on 0.064 um, and no offset of an MX copy puts both sets on
track, since the two grids would need offsets that differ by 0.008 um. The west side now
uses M4 alone, one pin every 0.1 um, and the north and south sides M5 alone.

The placed database of run P4 then failed the floorplan check:

.. code-block:: text

   FAIL  pins: links: 66 pins off south on M4 M5 M6, such as {link_cell[0] on south at 46.43 on M5} ...

The link pins ran under both bank columns, from 46 um to 134 um, and a quarter of them lay
in the western half. They now start at the channel, 79 um from the west edge, which is
under the read mux and the strip, and run to the east end (0.21 um apart on M5).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - start utilization
     - check_floorplan
   * - P1
     - core 133.38 x 131.22 um
     - 47.09%
     - not run
   * - P4
     - core 135.0 x 132.84 um, west pins on M4
     - 45.84%
     - 24 passed, 1 failed (link pins)
   * - P5
     - link pins from the channel to the east end
     - 45.82%
     - 25 passed, 0 failed
