# Scan chain stitching

source flow/platform.tcl
source flow/settings/$level.route.tcl

read_db $out/4_place.odb
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Clock port that drives a clock pin, through clock buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Net on the far side of a single buffer, or the net itself
proc through_buffer {net direction} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      continue
    }
    if {$direction eq "load" && [$iterm isInputSignal]} {
      return [[$inst findITerm Y] getNet]
    }
    if {$direction eq "driver" && [$iterm isOutputSignal]} {
      return [list $inst [$inst findITerm A]]
    }
  }
  return ""
}

# Gather scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  dict lappend domains $root $inst
}
set total 0
dict for {root flops} $domains {
  incr total [llength $flops]
  puts "scan: [llength $flops] flops on $root"
}

# Share the chains among the domains by flop count, at least one each and none over the chain limit
set chains $scan_chain_count
set shares [dict create]
set left $chains
dict for {root flops} $domains {
  dict set shares $root [expr {int(ceil([llength $flops] / double($max_chain_flops)))}]
  incr left -[dict get $shares $root]
}
if {$left < 0} {
  error "scan: $chains chains cannot hold $total flops at $max_chain_flops a chain"
}
while {$left > 0} {
  set longest ""
  set longest_size 0
  dict for {root flops} $domains {
    set size [expr {[llength $flops] / double([dict get $shares $root])}]
    if {$size > $longest_size} {
      set longest $root
      set longest_size $size
    }
  }
  dict incr shares $longest
  incr left -1
}

# Order a strip of flops up its west half and down its east half, so that the chain starts and ends at the
# south edge where the scan pins are
proc strip_order {flops} {
  set points {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -integer -index 1 $points]
  set half [expr {[llength $points] / 2}]
  set west [lsort -integer -index 2 [lrange $points 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 2 [lrange $points $half end]]
  return [lmap point [concat $west $east] {lindex $point 0}]
}

# Cut each domain into strips from west to east, one a chain
set chain_index 0
set chain_lists {}
foreach root [lsort [dict keys $domains]] {
  set points {}
  foreach inst [dict get $domains $root] {
    lassign [$inst getLocation] x y
    lappend points [list $inst $x]
  }
  set points [lsort -integer -index 1 $points]
  set count [dict get $shares $root]
  set size [llength $points]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $size / $count}]
    set last [expr {($strip + 1) * $size / $count - 1}]
    set order [strip_order [lmap point [lrange $points $first $last] {lindex $point 0}]]

    # Keep a synchroniser's first stage off the chain's end, where it would drive the scan output
    set last [llength $order]
    while {$last > 0 && [string match *stage1* [[lindex $order [expr {$last - 1}]] getName]]} {
      incr last -1
    }
    if {$last == 0} {
      error "scan: chain $chain_index holds only synchroniser first stages"
    }
    if {$last < [llength $order]} {
      set tail [lindex $order [expr {$last - 1}]]
      set order [concat [lreplace $order [expr {$last - 1}] [expr {$last - 1}]] [list $tail]]
    }
    lappend chain_lists [list $root $order]
    incr chain_index
  }
}

# Stitch each chain from its scan_in port to its scan_out port
set removed 0
set chain_index 0
set report [open $out/reports/scan_chains.txt w]
foreach chain $chain_lists {
  lassign $chain root order
  set port [expr {$scan_chain_first + $chain_index}]
  set in_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set head [through_buffer $in_net load]
  set previous [expr {$head eq "" ? $in_net : $head}]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]_qn"]
      $qn connect $previous
    }
  }

  # Hang the scan output on the last flop in place of its tie cell
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set output_buffer [through_buffer $out_net driver]
  if {$output_buffer ne ""} {
    set target [lindex $output_buffer 1]
  } else {
    set target ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set target $iterm
      }
    }
  }
  if {$target eq ""} {
    error "scan: no driver found on scan_out\[$port\]"
  }
  set old_net [$target getNet]
  if {$output_buffer eq ""} {

    # Replace the tie cell with a port buffer at the pin, which placement left out on a constant output
    set tie [$target getInst]
    odb::dbInst_destroy $tie
    incr removed
    set box [[$block findBTerm "scan_out\[$port\]"] getBBox]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$port"]
    $buffer setLocation [$box xMin] [$box yMax]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
  } else {
    $target disconnect
    $target connect $previous
    if {$old_net ne "NULL"} {
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          if {[llength [$old_net getITerms]] == 1} {
            odb::dbInst_destroy [$iterm getInst]
            incr removed
          }
        }
      }
      if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
      }
    }
  }
  puts $report [format "chain %3d  %-9s %4d flops  %s .. %s" $port $root [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr chain_index
}
close $report
puts "scan: $total flops in $chain_index chains, $removed tie cells removed; see $out/reports/scan_chains.txt"

# Check that no scan data pin still sits on the enable
foreach iterm [$scan_enable getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
    error "scan: [[$iterm getInst] getName]/SI is still on scan_en"
  }
}

# Buffer the scan enable from its pin where the level's settings ask for it
if {[info exists scan_enable_leaf_loads]} {
  source flow/scan_enable.tcl
}

write_db $out/5_1_scan.odb
