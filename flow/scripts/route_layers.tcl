# M1 to M4 are blocked over the macros, so routes that cross them run on M5 to M7. the platform's 25% derate
# on every layer overflowed M6 there, and the upper layers, which carry few pins, keep 10%. set here rather
# than at the floorplan, so that placement is unchanged
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10
