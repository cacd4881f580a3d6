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
# OpenSTA passes no clock edge through a clock gate whose enable is held by case analysis, so in shift mode the
# registers behind the gates stay untimed here; the sign-off command times them
set untimed [expr {$stage eq "final" ? {} : $unstitched_endpoints}]

# The top's scan_out ports are false paths outside shift (see the SDC), so they have no check there
if {$level eq "pre_top" && $mode ne "shift"} {
  lappend untimed {scan_out\[*}
}
if {$mode eq "shift"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        lappend untimed [$inst getName]/*

        # The next scan flop's data pin, or the scan output that ends the chain, has no launch either
        set pending [list [[$inst findITerm QN] getNet]]
        while {[llength $pending]} {
          set next [lindex $pending 0]
          set pending [lrange $pending 1 end]
          if {$next eq "NULL"} {
            continue
          }
          foreach port [$next getBTerms] {
            lappend untimed [string map {[ \\[ ] \\]} [$port getName]]
          }
          foreach load [$next getITerms] {
            set load_master [[[$load getInst] getMaster] getName]
            if {[string match SDF* $load_master] && [[$load getMTerm] getName] eq "SI"} {
              lappend untimed [[$load getInst] getName]/SI
            } elseif {[regexp {^(BUF|HB)} $load_master] && [$load isInputSignal]} {
              lappend pending [[[$load getInst] findITerm Y] getNet]
            }
          }
        }
        break
      }
      set input [$driver findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
  }
}
check_constrained $out/reports/${stage}_constrained_$mode.txt $untimed
puts [exec head -2 $report]
