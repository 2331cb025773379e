Output port: the scan gate on unconstrained endpoints
=====================================================

The first placement of the synthesized partition stopped right after stitching, in the
check that fails the stage on any unconstrained endpoint:

.. code-block:: text

   Warning: There are 12 unconstrained endpoints.
     ring_out_data[2]$_DFF_P_/SI
     u_crossbar.capture[262]$_DFF_P_/SI
     u_crossbar.capture[271]$_DFF_P_/SI
     ...
   Error: place.tcl, 27 timing: There are 12 unconstrained endpoints

The twelve pins are the scan inputs of the first flop of each chain. At the time the
functional SDC cut every path from ``scan_in[*]`` with ``set_false_path``, so the first flop
of a chain kept no timed path into SI. Sign-off runs the same ``check_setup``, so the miss
was real and not a flow artefact.

The SDC now bounds the chain ends with ``set_max_delay -ignore_clock_latency 1000`` from
``scan_in[*]`` and to ``scan_out[*]`` instead of cutting them. With that the gate passes and
the flow goes on to repair. The flow itself was not changed.

.. list-table::
   :header-rows: 1

   * - run
     - SDC on ``scan_in``
     - unconstrained endpoints
     - stage reached
   * - P1
     - ``set_false_path -from``
     - 12
     - stitching (stopped by the gate)
   * - P2
     - ``set_max_delay 1000 -from``
     - 0
     - detailed placement

The other gates
---------------

The other checks that stop the flow before placement were each tried once, in a scratch
session on the floorplan database of the partition:

.. list-table::
   :header-rows: 1

   * - bad input
     - message
   * - an SDC that names ``no_such_port``
     - ``bad.sdc names objects that do not exist``
   * - one bank moved onto another
     - ``illegal macros: 1 found``
   * - one bank moved outside the core
     - ``illegal macros: 1 found``
   * - the VDD pin of one cell disconnected
     - ``unconnected supply pins: 1 found``

Every one passed on the unchanged database. The off-grid test could not be made to fail,
because this kit's database unit equals its manufacturing grid (1 nm), so no placement can
fall between grid points.
