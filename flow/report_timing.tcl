# Timing of one stage in one mode

source flow/platform.tcl
source flow/checks.tcl

set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_timing_views {slow fast}

# Placed stages estimate their wires; the final one reads its extracted parasitics and its built tree
if {$stage eq "final"} {
  read_db $out/final.odb
  set ::clock_tree_built 1
  read_sdc_strict flow/constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]
  read_spef $out/final.spef
} else {
  read_db $out/4_place.odb
  read_sdc_strict flow/constraints/$level.$mode.sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Slack and the limiting paths at each corner
set report $out/reports/${stage}_timing_$mode.txt
set file [open $report w]
foreach corner {slow fast} {
  set setup [sta::worst_slack -scene $corner -max]
  set hold [sta::worst_slack -scene $corner -min]
  set setup_tns [sta::total_negative_slack -scene $corner -max]
  set hold_tns [sta::total_negative_slack -scene $corner -min]
  puts $file [format "%s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" \
    $mode $corner $setup $setup_tns $hold $hold_tns]
}
close $file
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack -fields {fanout cap slew} -format full_clock_expanded \
  >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded >> $report
check_constrained $out/reports/${stage}_constrained_$mode.txt [expr {$stage eq "final" ? {} : $unstitched_endpoints}]
puts [exec head -2 $report]
