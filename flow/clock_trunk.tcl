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
# tap for the top's registers at each column leaf, next to the slices that the column's registers talk to.
# Returns the taps' nets, for the tree builder.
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
  set column_nets {}
  set ::trunk_slices [dict create]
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
        dict lappend ::trunk_slices $column "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend column_nets $leaf_net
    }
  }

  # The top's registers get a trunk of their own below the spine's centre line, from the root through a branch
  # for each half to a tap at each column, so that registers in different columns share the delay that meets
  # the slices. With a tap on each column leaf, run r5's paths from column 2 to the victim arbiter on column 3
  # shared the clock only down to the half, and the derates on the 340 ps apart cost them 26 ps.
  set register_y [expr {$spine_y - 3000}]
  set feed [trunk_buffer $block $trunk_master clk_trunk_registers_root $centre_x $register_y]
  [$feed findITerm A] connect $root_net
  set feed_net [trunk_net $block $feed clk_trunk_registers_root_net]
  set register_half_nets {}
  foreach half {0 1} {
    set half_x [expr {([lindex $xs [expr {2 * $half}]] + [lindex $xs [expr {2 * $half + 1}]]) / 2}]
    set branch [trunk_buffer $block $trunk_master clk_trunk_registers_half$half $half_x $register_y]
    [$branch findITerm A] connect $feed_net
    lappend register_half_nets [trunk_net $block $branch clk_trunk_registers_half${half}_net]
  }
  set tap_nets {}
  foreach x $xs {
    set column [lsearch $xs $x]
    set tap [trunk_buffer $block $trunk_master clk_trunk_registers$column $x $register_y]
    [$tap findITerm A] connect [lindex $register_half_nets [expr {$column / 2}]]
    lappend tap_nets [trunk_net $block $tap clk_core_registers$column]
  }

  # Registers far from the spine, in the channels between the slice columns, hang on taps of their own. On a
  # column's tap, run r4's tree for column 1 first branched at its few registers 150 um south of the spine,
  # and its spine registers arrived 100 to 280 ps after the column's mean.
  global trunk_spine_reach_um trunk_cluster_um
  set dbu [$block getDefUnits]
  set reach [expr {$trunk_spine_reach_um * $dbu}]
  set far {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    if {abs($y - $spine_y) > $reach} {
      lappend far $iterm
    }
  }

  # Cluster them, joining any two registers within trunk_cluster_um of each other, and give each cluster a
  # tap. With one tap for a whole channel, run r5's tree drove registers 120 um apart from one buffer, and
  # four of them saw 169 ps of clock slew at TT.
  set join [expr {$trunk_cluster_um * $dbu}]
  set clusters [dict create]
  set next 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] x y
    set merged [list $iterm]
    dict for {id members} $clusters {
      foreach member $members {
        lassign [[$member getInst] getLocation] member_x member_y
        if {abs($x - $member_x) + abs($y - $member_y) <= $join} {
          lappend merged {*}$members
          dict unset clusters $id
          break
        }
      }
    }
    dict set clusters [incr next] $merged
  }

  # Place each cluster's tap at its centre, numbered from the spine outwards on each side
  set centres {}
  foreach members [dict values $clusters] {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set cluster_x [expr {$sum_x / $count}]
    set cluster_y [expr {$sum_y / $count}]
    lappend centres [list [expr {abs($cluster_y - $spine_y)}] $cluster_x $cluster_y $members]
  }
  set channel_taps [dict create]
  set side_count {south 0 north 0}
  foreach entry [lsort -integer -index 0 $centres] {
    lassign $entry distance cluster_x cluster_y members
    set side [expr {$cluster_y < $spine_y ? "south" : "north"}]
    set group _$side[dict get $side_count $side]
    dict incr side_count $side

    # Move a tap whose centre falls on a slice into the channel beside it, with room for the tree's root
    # buffers that go to its right. A cluster of three registers at a slice's west edge put its tap at the
    # end of a row, and its root buffer then overlapped the row's end cap and the slice.
    global halo_um
    set room [expr {int(($halo_um + 5.0) * $dbu)}]
    foreach macro [$block getInsts] {
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      set box [$macro getBBox]
      if {$cluster_x > [$box xMin] - $room && $cluster_x < [$box xMax] + $room &&
          $cluster_y > [$box yMin] && $cluster_y < [$box yMax]} {
        if {$cluster_x - [$box xMin] < [$box xMax] - $cluster_x} {
          set cluster_x [expr {[$box xMin] - $room}]
        } else {
          set cluster_x [expr {[$box xMax] + $room}]
        }
      }
    }
    set tap [trunk_buffer $block $trunk_master clk_trunk_registers$group $cluster_x $cluster_y]

    # Feed the tap through a buffer at the nearest column leaf, as the column taps are fed, so that the H-tree's
    # routed delay moves its registers with the rest. In trials on run r5's placement, taps fed from the root
    # came out up to 90 ps before the column registers after global routing, and a tap on the root net itself
    # drew the wire repair onto that net and made the west half's slices 27 ps late.
    set column 0
    foreach column_x $xs {
      if {abs($cluster_x - $column_x) < abs($cluster_x - [lindex $xs $column])} {
        set column [lsearch $xs $column_x]
      }
    }
    set feed [trunk_buffer $block $trunk_master clk_trunk_feed$group [lindex $xs $column] $spine_y]
    [$feed findITerm A] connect [lindex $column_nets $column]
    [$tap findITerm A] connect [trunk_net $block $feed clk_trunk_feed${group}_net]
    set net [trunk_net $block $tap clk_core_registers$group]
    lappend tap_nets $net
    foreach iterm $members {
      dict set channel_taps $iterm [list $group $net]
    }
    puts [format "clock trunk: %d registers on channel tap %s at (%.1f, %.1f) um" [llength $members] \
      [string range $group 1 end] [expr {$cluster_x / double($dbu)}] [expr {$cluster_y / double($dbu)}]]
  }

  # Hang each other register on the tap of the nearest column, and keep the registers that each tap clocks,
  # those behind clock gates included, for the balancing after the tree is built
  set ::trunk_registers [dict create]
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    if {[dict exists $channel_taps $iterm]} {
      lassign [dict get $channel_taps $iterm] group net
      $iterm connect $net
    } else {
      set group 0
      foreach column_x $xs {
        if {abs($x - $column_x) < abs($x - [lindex $xs $group])} {
          set group [lsearch $xs $column_x]
        }
      }
      $iterm connect [lindex $tap_nets $group]
    }
    set sinks [list $inst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      set sinks [lmap load [$gated getITerms] {expr {[$load isInputSignal] ? [$load getInst] : [continue]}}]
    }
    foreach sink $sinks {
      dict lappend ::trunk_registers $group "[$sink getName]/CLK"
    }
  }
  dict for {group names} $::trunk_registers {
    puts "clock trunk: tap clk_trunk_registers$group clocks [llength $names] registers"
  }
  return $tap_nets
}

# Mean slow arrival at a list of pins
proc mean_arrival {names} {
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $names]}]
}

# Feed pins through one more delay buffer, placed beside the instance that drives them now
proc delay_clock_pins {block names near name} {
  global trunk_delay_master
  set dbu [$block getDefUnits]
  lassign [[$block findInst $near] getLocation] x y
  insert_buffer -buffer_cell $trunk_delay_master -load_pins [get_pins $names] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 1.0}]] \
    -buffer_name $name -net_name ${name}_net
}

# Delay each column's register tap until the column's registers meet the slices' registers, whose clock arrives
# at the slice pin plus the slice's own insertion delay. Every column aims at the latest slices, so the columns
# also meet each other. The slice pins are delayed only when a column's registers come out more than twice the
# tolerance later than that, since a buffer on two slice pins adds about 55 ps in one step.
proc balance_clock_trunk {block slice_latency_ps} {
  global trunk_delay_limit
  for {set step 0} {$step <= $trunk_delay_limit} {incr step} {

    # Mean arrival of each tap's registers, and of the slices' registers on each column
    set late [dict create]
    dict for {group names} $::trunk_registers {
      set registers [mean_arrival $names]
      set slices ""
      if {[dict exists $::trunk_slices $group]} {
        set slices [expr {[mean_arrival [dict get $::trunk_slices $group]] + $slice_latency_ps}]
        puts [format "clock trunk: column %s registers %.1f ps, slice registers %.1f ps" $group $registers $slices]
      } else {
        puts [format "clock trunk: channel tap %s registers %.1f ps" [string range $group 1 end] $registers]
      }
      dict set late $group [list $registers $slices]
    }
    set target [tcl::mathfunc::max {*}[lmap pair [dict values $late] {expr {[lindex $pair 1] eq "" ? [continue] : [lindex $pair 1]}}]]
    set latest [tcl::mathfunc::max {*}[lmap pair [dict values $late] {lindex $pair 0}]]

    # Delay every column's registers at once on the register trunk's root while all of them are early, and
    # what is early after that by one buffer of its own
    set delayed 0
    set columns_early 1
    dict for {group pair} $late {
      lassign $pair registers slices
      if {$slices ne "" && ($registers >= $target - $::trunk_balance_ps || $latest > $target + 2 * $::trunk_balance_ps)} {
        set columns_early 0
      }
    }
    if {$columns_early} {
      delay_clock_pins $block clk_trunk_registers_root/A clk_trunk_registers_root \
        clk_trunk_delay_registers_root_$step
      estimate_parasitics -placement
      continue
    }
    dict for {group pair} $late {
      lassign $pair registers slices
      if {$slices ne "" && $latest > $target + 2 * $::trunk_balance_ps && $slices < $latest - $::trunk_balance_ps} {
        delay_clock_pins $block [dict get $::trunk_slices $group] clk_trunk_column$group \
          clk_trunk_delay_slices${group}_$step
        incr delayed
      } elseif {$registers < $target - $::trunk_balance_ps} {
        delay_clock_pins $block clk_trunk_registers$group/A clk_trunk_registers$group \
          clk_trunk_delay_registers${group}_$step
        incr delayed
      }
    }
    if {!$delayed} {
      puts [format "clock trunk: balanced at %.1f ps" $target]
      return
    }
    estimate_parasitics -placement
  }
  error "clock trunk: not balanced after $trunk_delay_limit delay steps"
}
