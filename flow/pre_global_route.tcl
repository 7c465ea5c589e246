# =============================================================================
# pre_global_route.tcl : global routing capacity adjustments
# =============================================================================

# M2 and M3 carry the pin access of every cell. With the flow's flat
# adjustment, run 05 left M2 at 39% of its capacity against 5% on M5 and
# M6, and 71% of the first detailed-routing pass's violations were on M2.
# Lower layers now keep more capacity in hand, so global routing moves the
# longer nets up. The adjustments are set here and not at the floorplan,
# because the placer reads them there and would inflate the cells.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.25
