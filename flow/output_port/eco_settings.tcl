# ECO settings of the output port partition, read by the ECO stage after setup.tcl
#
# One round. Extraction drops the wires' patches, so a round routes the whole partition again
# (eco_route_all): every signal net globally, then every wire in detail from its guides.
# Keeping the unchanged nets' wires broke them ("checkConnectivity break") and crashed in run
# S1, as at the top in T30. On a copy of run S2's partition, one round (run P29) took setup
# from -21.9 ps to +9.7 ps and slew misses from 61 to 49; those 49 lay on the new buffers'
# nets, which the global router had routed alone, and the round now routes every signal net
# globally (run P32).
set eco_rounds 1
set eco_route_all 1

# Routing every wire again moves a path by up to about 20 ps (S4: -2.5 ps after a round aimed
# 10 ps over), so the round's repair aims further over. On a copy of S4's routed partition
# (run P35) setup came to +11.3 ps and hold to +11.5 ps.
set eco_setup_margin 25
set eco_hold_margin 15

# Routed again whole, the partition takes other detours than at the route stage, and the round
# repairs slew once more on its own global route before the detailed route, aiming 20% under the
# limit. On a copy of P37's routed partition, slew misses after the round went from 74 (P37)
# to 16 with 15% (P40) and to 8 with 20% (P41), with setup at +26.0 and +25.9 ps. Run S7's
# partition had 9 after the round with 20%, and 1 at sign-off after the SLVT swaps, on a net
# that the detailed route took 86 um for 47.1 um between pins: the margin is 30%.
set eco_route_slew_margin 30
