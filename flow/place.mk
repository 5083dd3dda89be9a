export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_TCL = flow/scripts/global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/place_post.tcl
export PRE_RESIZE_TCL = flow/scripts/fanout_limit.tcl
export POST_RESIZE_TCL = flow/scripts/global_connect.tcl

# layer RC from the sixth run's extraction where the platform's is low, and clock wires on the layer they use
export LAYER_PARASITICS_FILE = flow/scripts/set_rc.tcl

# slew grew by up to 19% from the placement estimate to the routed extraction in the fourth run (381 ps against
# the 320 ps limit), so repair_design after placement and after global routing aims 20% under the limit
export SLEW_MARGIN = 20
