# Slice constraints for the flow after placement

# Repair in the functional mode. Every scan flop keeps its SI setup and hold arcs with scan_en held low, so
# functional hold repair also serves the chains, and the scan-enable tree is built to its slew, not timed at
# the core period, since sign-off holds scan_en by case analysis in every mode.
set core_period 1111
set test_mode_value 0
set scan_en_value 0
source flow/constraints/pre_slice.common.sdc
