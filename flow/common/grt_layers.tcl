# Global routing layer capacities

# Cut Metal2 hardest and leave the upper layers nearly whole
# Crowding Metal2 slows detailed routing on this kit. Set here rather than
# in the floorplan, because the placer reads the adjustments too.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Repair at global route with wider margins than the earlier stages
# Against its sign-off, the routed partition lost 0.07 ns of hold at the
# fast corner and 0.36 ns of setup at the slow corner from global route,
# and flip-flop outputs reached 349 fF against 300 fF, with 20% kept in hand.
set ::env(HOLD_SLACK_MARGIN) 0.15
set ::env(SETUP_SLACK_MARGIN) 0.45
set ::env(CAP_MARGIN) 50
