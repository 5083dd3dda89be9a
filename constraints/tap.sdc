set core_period 10000
set cfg_period 10000
set test_mode 1
set scan_enable 0

source constraints/common.sdc
