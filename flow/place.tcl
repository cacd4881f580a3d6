# Placement

source flow/platform.tcl
source flow/checks.tcl

read_timing_views {slow fast}
read_db $out/3_pdn.odb
read_sdc_strict flow/constraints/$level.func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set_flow_dont_use
set_routing_layers -signal M2-$max_signal_layer

# Drop the synthesis buffers and buffer the ports
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
check_constrained $out/reports/place_constrained.txt $unstitched_endpoints

# Global placement, timing driven. The CI run stops here and leaves out the timing-driven passes, which take
# most of its time and change none of its checks. It legalises the result, since global placement lets a few
# cells overhang the keep-out.
if {[info exists ::env(PLACE_UNTIL)] && $::env(PLACE_UNTIL) eq "global"} {
  global_placement -routability_driven -density $place_density
  detailed_placement
  write_db $out/3_global.odb
  exit
}
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max

# Repair slew, capacitance and fanout without SLVT, then legalise
set_dont_use *_ASAP7_75t_SL
repair_design
detailed_placement
estimate_parasitics -placement

# Repair setup at SS with SLVT allowed, then hold at both corners with RVT and LVT buffers
unset_dont_use *_ASAP7_75t_SL
set_flow_dont_use
repair_timing -setup -setup_margin $setup_margin_ps

# Repair setup once more on the legalised placement
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies $block
estimate_parasitics -placement

# Report and write
report_utilisation $block $out/reports/place_area.txt
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/4_place.odb
