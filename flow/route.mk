export PRE_GLOBAL_ROUTE_TCL = flow/scripts/route_layers.tcl
