# Global routing layer capacities

# Cut Metal2 hardest and leave the upper layers nearly whole
# Crowding Metal2 slows detailed routing on this kit. Set here rather than
# in the floorplan, because the placer reads the adjustments too.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
