export PLACE_DENSITY = 0.50
export PRE_GLOBAL_PLACE_TCL = flow/scripts/global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/place_post.tcl
export POST_RESIZE_TCL = flow/scripts/global_connect.tcl

# clock wires on the layer they use
export LAYER_PARASITICS_FILE = flow/scripts/set_rc.tcl
