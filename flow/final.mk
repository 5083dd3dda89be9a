export PRE_FINAL_REPORT_TCL = flow/scripts/final_report_pre.tcl
