# ============================================================================
# global_route.tcl : routing capacity before global routing
# ============================================================================

# Over the memories M6 is the only horizontal layer left (M2 and M4 lie in
# their obstruction), and the write buses to the west-facing pins of lanes 0
# and 2 cross each pair on it. With the stock quarter held back, two gcell
# edges beside lane 3's memory overflowed by a track, so M6 keeps a tenth.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6    0.10
