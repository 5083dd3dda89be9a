set core_period 943
set cfg_period 1886
set test_mode 0
set scan_enable 0

source constraints/common.sdc
