# Clock tree

source flow/platform.tcl
source flow/settings/$level.route.tcl
source flow/checks.tcl

read_timing_views {slow fast}
read_db $out/5_1_scan.odb
read_sdc_strict flow/constraints/$level.flow.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
set_flow_dont_use
set_routing_layers -signal M2-$max_signal_layer -clock $clock_layers

# Estimate clock wires on M5, where the router puts them, rather than at the kit's default resistance
set_wire_rc -clock -layer M5

# Buffer the test controls at their pins and repair their fanout. Placement saw them as constants, so neither
# was buffered there.
set dbu [$block getDefUnits]
foreach port {scan_en test_mode} {
  set box [[$block findBTerm $port] getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -net $port -buffer_cell BUFx2_ASAP7_75t_R -location $location -buffer_name ${port}_input \
    -net_name ${port}_buffered
}
repair_design
detailed_placement

# Take the SRAM clock pins off the clock net. The tree builder would give them a macro tree of their own, clocked
# well before the registers; they join the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend sram_clocks [list $pin [$pin getNet]]
    $pin disconnect
  }
}

# At the top, an own trunk feeds the slices through an H-tree and the registers through a tap at each column,
# and the tree builder works below the taps and on the ring clock only
set cts_nets {}
if {$clock_trunk} {
  source flow/clock_trunk.tcl
  set tree_nets [lmap net [build_clock_trunk $block] {$net getName}]
  lappend tree_nets [[[$block findBTerm clk_ring] getNet] getName]

  # Legalise the trunk's buffers and fix them before the tree is built. Legalised after the tree, next to the
  # tree's own buffers in the full spine, a tap moved 100 um away and left a long unbuffered branch.
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match clk_trunk* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }

  # List the clock gates' outputs too, because a gated net left out of the list gets no tree
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend tree_nets [$gated getName]
      }
    }
  }
  set cts_nets [list -clk_nets $tree_nets]
}

# Build the tree
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter_um \
  -repair_clock_nets {*}$cts_nets {*}$cts_extra_args

# Put the root buffer of each register tap's tree beside the tap and fix it there. Left to the legaliser in
# the full spine, one moved 80 um away and made a whole column's registers 200 ps late.
if {$clock_trunk} {
  foreach tap [$block getInsts] {
    if {![string match clk_trunk_registers* [$tap getName]]} {
      continue
    }
    lassign [$tap getLocation] tap_x tap_y
    set next_x [expr {$tap_x + [[$tap getMaster] getWidth]}]
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
      set root [$iterm getInst]
      if {[$iterm isInputSignal] && [string match clkbuf* [$root getName]]} {
        $root setOrient [$tap getOrient]
        $root setLocation $next_x $tap_y
        $root setPlacementStatus FIRM
        set next_x [expr {$next_x + [[$root getMaster] getWidth]}]
      }
    }
  }
}

# Hang each SRAM clock pin on the nearest leaf net of the tree that it came from
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set flops 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          lappend pending $next
        }
      } elseif {[string match SDF* $master]} {
        incr flops
      }
    }
    if {$flops} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $sram_clocks {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach net [leaf_nets $root] {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of [$root getName] found for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "cts: %s/clk on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDefUnits])}]]
}

# Legalise the tree and time it with propagated clocks; the port budgets now follow the tree's mean arrival. In
# the top's full spine legalisation can move tree buffers far, so the stretched clock wires are buffered there.
detailed_placement
if {$clock_trunk} {
  repair_clock_nets
  detailed_placement
}
set ::clock_tree_built 1
read_sdc flow/constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Meet the slices' insertion delay, written by the slice's final stage
if {$clock_trunk} {
  set file [open $build_root/pre_slice/reports/clock_latency.txt]
  set slice_latency [dict get [read $file] slow]
  close $file
  balance_clock_trunk $block $slice_latency
  detailed_placement
  estimate_parasitics -placement
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup, then hold at both corners without SLVT buffers
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $hold_margin_ps
detailed_placement
check_placement -verbose
global_connect
check_supplies $block
estimate_parasitics -placement

# Report and write
report_utilisation $block $out/reports/cts_area.txt
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $out/5_2_cts.odb
