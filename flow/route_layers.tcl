# layer adjustments
# The first detailed route spent most of its markers on M2 and M3, which the
# global route had filled to 30% while M5 to M7 stayed under 10%. Less
# capacity on M2 and M3 moves wires up.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
