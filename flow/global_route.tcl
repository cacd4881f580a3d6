# Global routing

source flow/platform.tcl
source flow/settings/$level.route.tcl
source flow/checks.tcl

read_timing_views {slow fast}
read_db $out/5_2_cts.odb
set ::clock_tree_built 1
read_sdc flow/constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
read_global_route_rc
set block [ord::get_db_block]
set_flow_dont_use
set_dont_use *_ASAP7_75t_SL
set_routing_layers -signal M2-$max_signal_layer -clock $clock_layers

# Repair slew and capacitance before routing where the level's settings ask for the placement estimate, and
# legalise the new buffers before the router sees them. The test pins that the level lists lose their case
# values meanwhile, because repair passes over constant nets and sign-off checks their slew in every mode.
if {$repair_design_estimate eq "placement"} {
  foreach {port value} $repair_free_ports {
    unset_case_analysis [get_ports $port]
  }
  estimate_parasitics -placement
  repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
  foreach {port value} $repair_free_ports {
    set_case_analysis $value [get_ports $port]
  }
  detailed_placement
}

# Route with reduced capacity on the crowded lower layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 50 {*}$groute_args -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on global-route parasitics, then reroute what moved, or everything where the incremental router
# does not converge
if {$groute_incremental} {
  global_route -start_incremental
}
if {$repair_design_estimate eq "global_routing"} {
  foreach {port value} $repair_free_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
  foreach {port value} $repair_free_ports {
    set_case_analysis $value [get_ports $port]
  }
}
# The incremental router can route a repaired net much longer than the repair estimated, so where it serves,
# the repair runs a second time on the rerouted nets.
set passes [expr {$groute_incremental ? 2 : 1}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  if {$pass > 1} {
    estimate_parasitics -global_routing
    puts "groute: repair pass $pass, after the reroute of pass [expr {$pass - 1}]:"
    report_worst_slack -max
    report_worst_slack -min
    global_route -start_incremental
  }
  unset_dont_use *_ASAP7_75t_SL
  set_flow_dont_use
  repair_timing -setup -setup_margin $groute_setup_margin_ps -repair_tns 100
  set_dont_use *_ASAP7_75t_SL
  repair_timing -hold -hold_margin $hold_margin_ps
  detailed_placement
  if {$groute_incremental} {
    global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
  } else {
    global_route -congestion_iterations 50 {*}$groute_args -congestion_report_file $out/reports/congestion_repair.rpt
  }
}
check_placement -verbose
global_connect
check_supplies $block

# Report and write
estimate_parasitics -global_routing
report_utilisation $block $out/reports/groute_area.txt
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/6_1_groute.odb
