# ECO settings of the output port partition, read by the ECO stage after setup.tcl
#
# No round is run. Extraction drops the wires' patches, so a round has to route the whole
# partition again (eco_route_all), and routing it again with the unchanged nets' wires kept
# broke them ("checkConnectivity break") and crashed in run S1, as at the top in T30. The
# routed partition of S1 met setup (+2.7 ps) and hold (+6.9 ps) on extracted wires and missed
# only the slew limit (101 pins), which stays listed.
set eco_rounds 0
