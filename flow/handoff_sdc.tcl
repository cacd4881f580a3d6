# Plain constraints of one mode for the hand-off

source flow/platform.tcl
source flow/checks.tcl

set mode $::env(MODE)
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff

# Resolve the port budgets on the routed tree. The mode's SDC counts them from the register nearest the mean
# clock arrival, which only a propagated clock with extracted wires gives.
read_timing_views {slow fast}
read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc_strict flow/constraints/$level.$mode.sdc

# Write the constraints with every object resolved and nothing sourced
write_sdc -no_timestamp $handoff/$level.$mode.sdc
puts "handoff: wrote $handoff/$level.$mode.sdc"
