# Wire estimate against extraction

source flow/platform.tcl

set stage $::env(STAGE)
set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : $stage}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 500}]
set source_dir $build_root/$level
set start [clock seconds]

proc progress {text} {
  global start level label
  puts [format "rc_correlation: %s %s %4d s  %s" $level $label [expr {[clock seconds] - $start}] $text]
}

proc fail {text} {
  puts "rc_correlation: FAIL $text"
  exit 1
}

# Check the inputs
set databases {groute 6_1_groute.odb route 6_2_route.odb}
if {![dict exists $databases $stage]} {
  fail "STAGE must be groute or route, not '$stage'"
}
set database $source_dir/[dict get $databases $stage]
set routed_spef $source_dir/objects/6_2_route.spef
foreach file [list $database $routed_spef] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
file mkdir $out

# Load the stage at SS in the functional mode, as the flow times it
read_timing_views {slow}
read_db $database
set ::clock_tree_built 1
read_sdc flow/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
if {![grt::have_routes]} {
  fail "$database holds no global routes"
}
progress "loaded $database"

# Annotate the wires: the global-route estimate, or the extraction of the routed wires. LAYER_RC picks the
# estimate's layer values: the flow's (flow), the kit's alone (kit), or a file of set_layer_rc commands read over
# the kit's.
set layer_rc [expr {[info exists ::env(LAYER_RC)] && $::env(LAYER_RC) ne "" ? $::env(LAYER_RC) : "flow"}]
if {$stage eq "groute"} {
  if {$layer_rc eq "flow"} {
    read_global_route_rc
  } elseif {$layer_rc eq "kit"} {
    source $platform/setRC.tcl
  } elseif {[file readable $layer_rc]} {
    source $platform/setRC.tcl
    source $layer_rc
  } else {
    fail "LAYER_RC must be flow, kit or a readable file, not '$layer_rc'"
  }
  progress "layer values: $layer_rc"
  estimate_parasitics -global_routing -spef_file $out/$label.spef
  progress "estimated from the global routes, written to $out/$label.spef"
} else {
  source $platform/setRC.tcl
  read_spef $routed_spef
  progress "read $routed_spef"
}

# Record the worst slack and the worst paths of the stage
set worst [sta::worst_slack -scene slow -max]
set file [open $out/${label}_summary.txt w]
puts $file [format "%s %s setup WNS %.2f ps TNS %.2f ps endpoints failing %d" $level $label $worst \
  [sta::total_negative_slack -scene slow -max] [sta::endpoint_violation_count max]]
close $file
progress [format "setup WNS %.2f ps" $worst]
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -fields {input_pin cap slew fanout} -digits 3 > $out/${label}_paths.txt
report_checks -path_delay max -group_path_count 20000 -endpoint_path_count 1 -format end -digits 3 \
  > $out/${label}_endpoints.txt
progress "wrote the worst $path_count paths and the endpoint slacks"

# Time the other stage's worst paths on these wires, pin for pin
set forced $out/forced_${label}.tcl
if {[file exists $forced]} {
  source $forced
  progress "timed the paths of $forced"
}

# Record each net's wire length and vias by layer, from the global and the detailed routes. The file takes
# every net, where the logger stops printing the same message after a thousand.
if {$stage eq "route"} {
  set block [ord::get_db_block]
  set lengths $out/wire_length.csv
  grt::create_wl_report_file $lengths 1
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      grt::report_net_wire_length $net 1 1 1 $lengths
      incr count
    }
  }
  # Record each net's driver pins
  set file [open $out/driver_nets.txt w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        puts $file "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [$net getName]"
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        puts $file "[$bterm getName] [$net getName]"
      }
    }
  }
  close $file

  utl::redirectFileBegin $out/wire_length_summary.txt
  report_wire_length -global_route -detailed_route -summary
  utl::redirectFileEnd
  progress "wrote the wire length of $count nets by layer to $lengths"
}
