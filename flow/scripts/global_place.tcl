# buffer removal must keep the scan mode buffer, which carries the case analysis of every mode
set_dont_touch [get_cells *u_scan_mode_buf*]
