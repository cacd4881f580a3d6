# Slice constraints, memory BIST mode

set core_period 1111
set test_mode_value 0
set scan_en_value 0
source flow/constraints/pre_slice.common.sdc
