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

# Route with reduced capacity on the crowded lower layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_iterations 50 {*}$groute_args -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repeat a repair step after a full reroute where the router stops in its 3D maze (GRT-0183, heap underflow),
# at most $repair_reroutes times. OpenROAD 26Q2 stops on the net that it cannot reroute during the repair,
# where later versions restore the edge and go on, and the top's repair met it in run r10.
proc repair_rerouted {args} {
  global groute_args repair_reroutes
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {uplevel 1 $args} message]} {
      return
    }
    if {![string match *GRT-0183* $message] || $attempt > $repair_reroutes} {
      error $message
    }
    puts "global_route: [lindex $args 0] stopped in the router ($message), full reroute $attempt of $repair_reroutes"
    global_route -congestion_iterations 50 {*}$groute_args
    estimate_parasitics -global_routing
  }
}

# Repair on global-route parasitics, then reroute what moved, or everything where the incremental router
# does not converge. The test pins that the level lists lose their case values while slew and capacitance are
# repaired, because repair passes over constant nets and sign-off checks their slew in every mode.
if {$groute_incremental} {
  global_route -start_incremental
}
foreach {port value} $repair_free_ports {
  unset_case_analysis [get_ports $port]
}
repair_rerouted repair_design -slew_margin $slew_margin_percent -cap_margin $cap_margin_percent
foreach {port value} $repair_free_ports {
  set_case_analysis $value [get_ports $port]
}
unset_dont_use *_ASAP7_75t_SL
set_flow_dont_use
repair_rerouted repair_timing -setup -setup_margin $groute_setup_margin_ps -repair_tns 100
set_dont_use *_ASAP7_75t_SL
repair_rerouted repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
if {$groute_incremental} {
  global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
} else {
  global_route -congestion_iterations 50 {*}$groute_args -congestion_report_file $out/reports/congestion_repair.rpt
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
