# Clock trunk of the top

# Place a buffer and return it
proc trunk_buffer {block master name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Drive a new net from a buffer's output
proc trunk_net {block inst name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Build the trunk: a buffer at the clock pin, a balanced H-tree along the spine to every slice clock pin, and a
# tap beside the H-tree's root that feeds the top's own registers. Returns the tap's net, for the tree builder.
proc build_clock_trunk {block} {
  global trunk_master
  set clock_net [[$block findBTerm clk_core] getNet]

  # Remove the buffers that placement put on the clock net
  while {1} {
    set loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || ![regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      break
    }
    set buffer [[lindex $loads 0] getInst]
    set output_net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    foreach iterm [$output_net getITerms] {
      $iterm disconnect
      $iterm connect $clock_net
    }
    odb::dbNet_destroy $output_net
  }

  # Take the slice clock pins off the clock net, by column
  set columns [dict create]
  set pin_y {}
  foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend columns $x $iterm
    lappend pin_y $y
    $iterm disconnect
  }
  set xs [lsort -integer [dict keys $columns]]
  if {[llength $xs] != 4} {
    error "clock trunk: [llength $xs] slice columns found, four expected"
  }
  set spine_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
  set centre_x [expr {([lindex $xs 1] + [lindex $xs 2]) / 2}]

  # Buffer the pin where it enters the die
  set box [[$block findBTerm clk_core] getBBox]
  set pin_buffer [trunk_buffer $block $trunk_master clk_trunk_pin [$box xMin] [expr {[$box yMax] + 2000}]]
  set loads {}
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      lappend loads $iterm
    }
  }
  [$pin_buffer findITerm A] connect $clock_net
  set pin_net [trunk_net $block $pin_buffer clk_trunk_pin_net]

  # Root of the H-tree at the spine's centre, a branch for each half, a leaf for each column
  set root [trunk_buffer $block $trunk_master clk_trunk_root $centre_x $spine_y]
  [$root findITerm A] connect $pin_net
  set root_net [trunk_net $block $root clk_trunk_root_net]
  foreach half {0 1} {
    set first [lindex $xs [expr {2 * $half}]]
    set second [lindex $xs [expr {2 * $half + 1}]]
    set branch [trunk_buffer $block $trunk_master clk_trunk_half$half [expr {($first + $second) / 2}] $spine_y]
    [$branch findITerm A] connect $root_net
    set branch_net [trunk_net $block $branch clk_trunk_half${half}_net]
    foreach x [list $first $second] {
      set column [lsearch $xs $x]
      set leaf [trunk_buffer $block $trunk_master clk_trunk_column$column $x $spine_y]
      [$leaf findITerm A] connect $branch_net
      set leaf_net [trunk_net $block $leaf clk_trunk_column${column}_net]
      foreach iterm [dict get $columns $x] {
        $iterm connect $leaf_net
      }
    }
  }

  # Tap for the top's registers beside the root
  set tap [trunk_buffer $block $trunk_master clk_trunk_registers $centre_x [expr {$spine_y - 3000}]]
  [$tap findITerm A] connect $pin_net
  set tap_net [trunk_net $block $tap clk_core_registers]
  foreach iterm $loads {
    $iterm connect $tap_net
  }
  puts "clock trunk: [llength $loads] register clock pins on the tap, eight slice pins on the H-tree"
  return $tap_net
}

# Delay the side that is early, so that the top's registers meet the slices' registers, whose clock arrives at
# the slice pin plus the slice's own insertion delay
proc balance_clock_trunk {block slice_latency_ps} {
  global trunk_delay_master trunk_delay_limit
  set pins [get_pins u_slice*/clk_core]
  for {set step 0} {$step <= $trunk_delay_limit} {incr step} {
    set registers [mean_clock_arrival clk_core slow]
    set slice_pins 0.0
    foreach pin $pins {
      set slice_pins [expr {$slice_pins + [get_property $pin arrival_max_rise] / [llength $pins]}]
    }
    set difference [expr {$registers - $slice_pins - $slice_latency_ps}]
    puts [format "clock trunk: registers %.1f ps, slice pins %.1f ps, slice registers %.1f ps, difference %.1f ps" \
      $registers $slice_pins [expr {$slice_pins + $slice_latency_ps}] $difference]
    if {abs($difference) < $::trunk_balance_ps} {
      return
    }
    set side [expr {$difference > 0 ? "clk_trunk_root" : "clk_trunk_registers"}]
    set inst [$block findInst $side]
    lassign [$inst getLocation] x y
    set dbu [$block getDefUnits]
    insert_buffer -buffer_cell $trunk_delay_master -load_pins [get_pins $side/A] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]] \
      -buffer_name clk_trunk_delay$step -net_name clk_trunk_delay${step}_net
    estimate_parasitics -placement
  }
  error "clock trunk: not balanced after $trunk_delay_limit delay buffers"
}
