export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/scripts/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/cts_post.tcl
export DESIGN_SDC = constraints/func.sdc
# the sixth run's hold slack moved by up to 20.6 ps from global routing to sign-off on endpoints within 40 ps
# (a core_clk to cfg_clk crossing, then 18.5 ps on an SRAM input), so the repairs aim 25 ps over
export HOLD_SLACK_MARGIN = 25
export SKIP_REPORT_METRICS = 1
