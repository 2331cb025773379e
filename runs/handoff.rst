Hand-off views of the first full pass
=====================================

The hand-off carries both levels to the fabric array: GDS, LEF, Liberty and SPEF at SS, TT
and FF, the final netlists, the SDC of both modes at both levels, the trunk-layer reports and
the register map. ``make handoff`` now checks each view before it copies it and writes a
manifest of what it handed off. This record covers the views of P16 and T11. The flow built
them from copies of those databases in a build folder of its own, and no stage before the
views was run again.

What was run
------------

The routed databases of P16 and T11 (``6_final.odb``, ``.spef``, ``.v`` and ``.gds`` of both
levels) were copied into a separate build folder, with the partition's views of P16. The
grade platform was built there with ``make platform``. ``flow/views.tcl`` then ran once for
each level and corner, with the same command as the views stages, and the hand-off recipe
ran with the views stages held back (``make -o views-output_port -o views-routing_unit
BUILD=... HANDOFF_RUNS="output_port=P16@bc337aa routing_unit=T11@bc337aa" handoff``).
Commit ``bc337aa`` records both runs, and its flow and RTL are unchanged since ``00979e0``.

The top's views were all of one corner
--------------------------------------

The first top session at SS wrote FF files only (``routing_unit_FF.lib`` and the FF copy of
the SPEF). ``views.tcl``
read ``CORNER`` before it sourced the level's ``setup.tcl``, and the top's setup loops over
the corners with a variable of the same name, which leaves it at FF. So each of the three
sessions read the FF libraries and wrote the FF view, and the SS branch, which writes the LEF
and copies the netlist and GDS, never ran at the top. The old recipe would then have
stopped at its copy of ``routing_unit.lef``. The partition's setup has no such loop, so its
views were right. ``views.tcl`` now reads ``CORNER`` after the setup.

.. code-block:: text

   routing_unit SS rc=0 30 s        (before: views/ held routing_unit_FF.lib and _FF.spef)
   library (routing_unit_SS) {      (after)
     nom_voltage                    : 0.63;

.. list-table::
   :header-rows: 1

   * - top view
     - before
     - after
   * - ``routing_unit_SS.lib``
     - not written
     - library ``routing_unit_SS``, 0.63 V, 100 C
   * - ``routing_unit_TT.lib``
     - not written
     - library ``routing_unit_TT``, 0.70 V, 25 C
   * - ``routing_unit_FF.lib``
     - written three times
     - library ``routing_unit_FF``, 0.77 V, 0 C
   * - ``routing_unit.lef``, ``.v``, ``.gds``
     - not written
     - written by the SS session

The hand-off script now holds each Liberty view to its corner's nominal voltage, so a view of
the wrong corner stops the target.

SPEF per corner
---------------

The kit's extraction rules (``rcx_patterns.rules``) hold one density model, and the final
stage extracts once and reads that SPEF at every corner. Each views session now copies it
under its corner's name, so both levels hand off ``LEVEL_SS.spef``, ``_TT`` and ``_FF``. The
three files of a level are the same extraction, and the manifest shows the same SHA-256 for
them.

Trunk-layer reports
-------------------

The trunk-layer check fails at both levels in the first full pass. As a prerequisite of the
hand-off it stopped ``make handoff``, and with it ``make signoff``, before any sign-off ran.
The recipe now deletes the old report and log, runs the check with its exit status ignored,
and hands off both. A check that wrote no report or no verdict leaves the hand-off without
those files, so the hand-off stops. The check still counts as a miss in ``own-checks``.

.. code-block:: text

   FAIL  trunk layers: 72 nets with 1566.5 um off M6/M7, listed above
   FAIL  leaf layers: 69 nets with 618.9 um off M2/M3/M4, listed above
   make: [Makefile:64: handoff] Error 2 (ignored)

Checks on the views
-------------------

``scripts/handoff_manifest.py`` judges every view before it writes anything. A view fails
when it is missing, empty, or lacks what its kind must hold: the GDSII header record, a LEF
macro with signal, power and ground pins and obstructions, the Liberty library and cell of
the level with the corner's nominal voltage, the netlist's module, the SPEF header of the
level, a clock in an SDC, the trunk table in the report and the verdict in the log. On any
failure it writes no folder and removes an earlier hand-off, so a stale one cannot be taken
for a new one.

``make test-handoff`` gives it an empty LEF, a Liberty view that does not exist and a FF
view under the SS name:

.. code-block:: text

   FAIL  output_port.lef: empty tests/cases/handoff_empty.lef
   FAIL  output_port_TT.lib: missing .../test_handoff/missing.lib
   FAIL  output_port_SS.lib: nominal voltage 0.77, not the SS corner's 0.63 V in tests/cases/handoff_wrong_corner.lib
   FAIL  hand-off: not written to .../test_handoff/out

The recipe itself was also run once with the top's TT view emptied, and stopped:

.. code-block:: text

   FAIL  routing_unit_TT.lib: empty .../routing_unit/views/routing_unit_TT.lib
   FAIL  hand-off: not written to .../handoff
   make: *** [Makefile:65: handoff] Error 1

With the views in place the recipe passed and wrote 28 files (590,573,348 bytes). The two
LEFs and the six Liberty views were read back into OpenROAD, which gave 137.16 x 137.16 um
with 1,364 pins for ``output_port`` and 330.48 x 330.48 um with 2,201 pins for
``routing_unit``.

.. code-block:: text

   file                 bytes      run  commit
   output_port.gds      45706086   P16  bc337aa
   output_port_SS.lib   947133     P16  bc337aa
   routing_unit.gds     118095570  T11  bc337aa
   routing_unit_SS.lib  1824983    T11  bc337aa
   routing_unit.lef     359375     T11  bc337aa

Not checked
-----------

The views were not loaded into a tool of the array's flow, and the hand-off GDS was not
checked again for DRC or LVS beyond the sign-off runs of P16 and T11. The views rest on
those runs, so every open item of the first full pass holds for them, and their timing
through the SRAMs is an estimate (typical-only views with a 10% derate). The SDC files
read the sign-off installation's ``sdc.tcl``, which the hand-off does not carry. The scan
chain list that a pattern generator needs is not part of the hand-off.

Release 1.0 (run S2)
--------------------

``make handoff``, run inside ``make signoff`` of S2, wrote 28 files into ``build/handoff``
from S2's final databases, with every check of the target passing; its manifest is kept in
``s2/handoff_manifest.txt``. The run was made without ``HANDOFF_RUNS``, so the manifest
names the layout views' run "unnamed" and their commit as the clone's checkout of the time
(``4a181d1``, whose flow equals ``1678cf3``). The views rest on S2, so its open items hold
for them (Sign-off runs, Run S2).
