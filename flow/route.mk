export PRE_GLOBAL_ROUTE_TCL = flow/scripts/route_layers.tcl

# markers after every detailed-route pass, to map where the router works hardest
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1
