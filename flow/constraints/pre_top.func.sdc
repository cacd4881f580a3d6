# Top constraints, functional mode

set core_period 1111
set ring_period 8000
set test_mode_value 0
set scan_en_value 0
source flow/constraints/pre_top.common.sdc
