source flow/scripts/scan_stitch.tcl
global_connect
