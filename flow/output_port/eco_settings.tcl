# ECO settings of the output port partition, read by the ECO stage after setup.tcl
#
# One round. Extraction drops the wires' patches, so a round routes the whole partition again
# (eco_route_all): every signal net globally, then every wire in detail from its guides.
# No wire is kept, since the detailed router breaks the kept wires of unchanged nets
# ("checkConnectivity break") and crashes. Every signal net is routed globally, because the
# new buffers' nets, routed on their own, carry most of the slew misses left after the round.
set eco_rounds 1
set eco_route_all 1

# Routing every wire again moves a path by up to about 20 ps, so the round's repair aims
# further over than the route stage's.
set eco_setup_margin 25
set eco_hold_margin 15

# Routed again whole, the partition takes other detours than at the route stage, so the round
# repairs slew once more on its own global route before the detailed route. The margin is 30%
# because the detailed route can stretch a repeater net to nearly twice its pins' span, and at
# 20% such a net still breaks the limit.
set eco_route_slew_margin 30
