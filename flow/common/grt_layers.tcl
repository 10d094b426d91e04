# Global routing layer capacities

# Cut Metal2 hardest and leave the upper layers nearly whole
# Crowding Metal2 slows detailed routing on this kit. Set here rather than
# in the floorplan, because the placer reads the adjustments too.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Repair hold at global route with a wider margin than the earlier stages
# The routed partition lost 0.07 ns of hold at the fast corner between
# global route and extraction, and ended 23 ps short with 0.05 ns.
set ::env(HOLD_SLACK_MARGIN) 0.15
