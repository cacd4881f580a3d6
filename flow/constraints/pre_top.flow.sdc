# Top constraints for the flow after placement

# Repair in the functional mode, with the shift paths through the slices' scan pins at the shift period. Within
# the top every scan flop keeps its SI setup and hold arcs with scan_en held low, so functional hold repair
# also serves the top's own chains.
set core_period 1111
set ring_period 8000
set test_mode_value 0
set scan_en_value 0
set shift_paths_at_shift_period 1
source flow/constraints/pre_top.common.sdc
