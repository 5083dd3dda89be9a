export PRE_FLOORPLAN_TCL = flow/scripts/core_area.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/floorplan.tcl
export PDN_TCL = flow/scripts/pdn.tcl
export MAX_ROUTING_LAYER = M7

