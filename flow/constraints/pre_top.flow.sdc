# Top constraints for the flow after placement

# Leave scan enable and test mode free, so that the repair steps also see the shift paths at core speed.
set core_period 1111
set ring_period 8000
set test_controls_free 1
source flow/constraints/pre_top.common.sdc
