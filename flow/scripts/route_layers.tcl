# M1 to M4 are blocked over the macros, so routes that cross them run on M5 to M7. the platform's 25% derate
# on every layer overflowed M6 there, and the upper layers, which carry few pins, keep 10%. set here rather
# than at the floorplan, so that placement is unchanged
#
# the sixth run's first detailed-route pass left 25,692 markers, 17,000 of them on M2 (eolKeepOut, shorts)
# at 30% global M2 use while M4 to M7 stayed at 2 to 21%. 60% on M2 and 45% on M3 move a third of the M2
# demand upward with no overflow on the sixth run's tree database (runs/trial_route_layers.rst)
set_global_routing_layer_adjustment M2 0.60
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.10

# the repair after global routing keeps the placement's fanout limit
source flow/scripts/fanout_limit.tcl

# the legalizations after the repairs of this stage reach over the SRAM rows
source flow/scripts/route_legalize.tcl
