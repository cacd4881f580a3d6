# Top constraints, scan shift mode

set core_period 10000
set ring_period 10000
set test_mode_value 1
set scan_en_value 1
source flow/constraints/pre_top.common.sdc
