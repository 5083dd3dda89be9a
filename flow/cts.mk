export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export DESIGN_SDC = constraints/func.sdc
export HOLD_SLACK_MARGIN = 15
export SKIP_REPORT_METRICS = 1
