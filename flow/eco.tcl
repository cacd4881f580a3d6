# Timing ECO on the routed database

source flow/platform.tcl
source flow/settings/$level.route.tcl
source flow/settings/$level.eco.tcl
source flow/checks.tcl

set routed_spef $out/objects/6_2_route.spef

# Round of the ECO: the first repairs the routed database; each later one, where the level's settings ask for
# it, repairs what the last left on its own extracted wires, in a session of its own. A round that finds nothing
# to repair writes nothing, and the rounds after it are left out.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round > $eco_rounds} {
  puts "eco: the level's settings ask for $eco_rounds round(s), round $round is left out"
  exit
}
if {$round == 1} {
  set eco_in 6_2_route
  set eco_in_spef $routed_spef
  set eco_in_drc $out/reports/route_drc.rpt
  set tag eco
  if {![info exists ::env(ECO_STEP)]} {
    foreach file [glob -nocomplain $out/reports/eco\[0-9\]_* $out/objects/6_3_eco.spef] {
      file delete $file
    }
  }
} else {
  set eco_in 6_3_eco
  set eco_in_spef $out/objects/6_3_eco.spef
  set eco_in_drc $out/reports/[expr {$round == 2 ? "eco" : "eco[expr {$round - 1}]"}]_drc.rpt
  set tag eco$round
  if {![file exists $eco_in_spef] || ![file exists $eco_in_drc]} {
    puts "eco: round [expr {$round - 1}] found nothing to repair, round $round is left out"
    exit
  }
}

# Extract the routed wires in a session of their own. Extraction drops the router's patches from the database
# in memory, so the repair session must not extract before it writes.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  read_db $out/6_2_route.odb
  file mkdir $out/objects
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $routed_spef
  puts "eco: routed wires extracted to $routed_spef"
  exit
}

# Register clock pins over a slew at TT, as pairs of pin and slew
proc clock_slews_over {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    utl::redirectStringBegin
    report_slews -scenes typical $pin
    set line [utl::redirectStringEnd]
    if {![regexp {\^ [-\d.]+:([-\d.]+) v [-\d.]+:([-\d.]+)} $line -> rise fall]} {
      error "eco: unread slew report for [get_full_name $pin]: $line"
    }
    set slew [expr {max($rise, $fall)}]
    if {$slew > $limit} {
      lappend over [list $pin $slew]
    }
  }
  return $over
}

# Pins over their slew limit at one corner
proc slew_misses {corner} {
  utl::redirectStringBegin
  report_check_types -max_slew -scenes $corner -violators -max_count 100000
  set text [utl::redirectStringEnd]
  return [llength [lsearch -all [split $text \n] "*VIOLATED*"]]
}

# Nets with a pin over its slew limit at any corner
proc slew_nets {} {
  set nets [dict create]
  foreach corner {slow typical fast} {
    utl::redirectStringBegin
    report_check_types -max_slew -scenes $corner -violators -max_count 100000
    set text [utl::redirectStringEnd]
    foreach line [split $text \n] {
      if {![regexp {^(\S+)\s.*\(VIOLATED\)$} $line -> name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        set pin [get_ports $name]
      }
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  return [dict values $nets]
}

# Split the loads of a net into groups along the net's longer side, each behind a buffer of its own. Buffers
# and nets take different names, because both get the same counter and Verilog gives nets and instances one
# namespace.
proc split_net {net} {
  global dbu eco_split_loads eco_split_buffer
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $pin $x $y]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  set groups [expr {([llength $loads] + $eco_split_loads - 1) / $eco_split_loads}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set x [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]]) / [llength $group] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]]) / [llength $group] / $dbu}]
    insert_buffer -buffer_cell $eco_split_buffer -load_pins [lmap load $group {lindex $load 0}] \
      -location [list $x $y] -buffer_name eco_split -net_name eco_split_net
  }
  puts "eco: [get_full_name $net] split into $groups groups of its [llength $loads] loads"
}

# Nets with a pin over its slew or capacitance limit at any corner, each as the net, whether its driver pin misses
# (a driver too weak for its load) or only its loads do (a wire too long for one stage), and the worst ratio of
# value to limit
proc electrical_misses {} {
  set misses [dict create]
  foreach corner {slow typical fast} {
    foreach check {-max_slew -max_capacitance} {
      utl::redirectStringBegin
      report_check_types $check -scenes $corner -violators -max_count 100000
      set text [utl::redirectStringEnd]
      foreach line [split $text \n] {
        if {![string match "*VIOLATED*" $line]} {
          continue
        }
        if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+\s+\(VIOLATED\)$} $line -> name limit value]} {
          error "eco: unread line of the $check report: $line"
        }
        set pin [get_pins -quiet $name]
        set at_driver 0
        if {$pin eq ""} {
          set bterm [[ord::get_db_block] findBTerm $name]
          if {$bterm eq "NULL"} {
            error "eco: no pin or port $name in the $check report"
          }
          set net [get_nets [[$bterm getNet] getName]]
        } else {
          set at_driver [expr {[get_property $pin direction] eq "output"}]
          set net [get_nets -of_objects $pin]
        }
        if {$check eq "-max_capacitance"} {
          set at_driver 1
        }
        set key [get_full_name $net]
        set ratio [expr {$value / $limit}]
        if {[dict exists $misses $key]} {
          lassign [dict get $misses $key] net was_driver was_ratio
          set at_driver [expr {$at_driver || $was_driver}]
          set ratio [expr {max($ratio, $was_ratio)}]
        }
        dict set misses $key [list $net $at_driver $ratio]
      }
    }
  }
  return [dict values $misses]
}

# Whether a point lies off every box of a list
proc off_blocks {x y blocks} {
  foreach box $blocks {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# Middles of the channels between the boxes along one axis (0 for x, 1 for y), within the core's span
proc channel_levels {blocks axis lo hi} {
  set spans [lsort -real -index 0 [lmap box $blocks {list [lindex $box $axis] [lindex $box [expr {$axis + 2}]]}]]
  set levels {}
  set top $lo
  foreach span $spans {
    lassign $span a b
    if {$a > $top} {
      lappend levels [expr {($top + $a) / 2.0}]
    }
    set top [expr {max($top, $b)}]
  }
  if {$hi > $top} {
    lappend levels [expr {($top + $hi) / 2.0}]
  }
  return $levels
}

# The point at a distance along a path of corner points
proc point_along {path d} {
  foreach {xa ya} [lrange $path 0 1] {}
  for {set i 2} {$i < [llength $path]} {incr i 2} {
    lassign [lrange $path $i [expr {$i + 1}]] xb yb
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$d <= $length && $length > 0} {
      set f [expr {$d / $length}]
      return [list [expr {$xa + ($xb - $xa) * $f}] [expr {$ya + ($yb - $ya) * $f}]]
    }
    set d [expr {$d - $length}]
    set xa $xb
    set ya $yb
  }
  return [list $xa $ya]
}

# Length of a path of corner points
proc path_length {path} {
  set length 0.0
  for {set i 2} {$i < [llength $path]} {incr i 2} {
    set length [expr {$length + abs([lindex $path $i] - [lindex $path $i-2])
      + abs([lindex $path $i+1] - [lindex $path $i-1])}]
  }
  return $length
}

# A path's length, whether its horizontal runs stay off the boxes (the slices block the horizontal layers, so a
# routed net crosses them only upright), and the longest stretch over the boxes, where no buffer can stand,
# sampled every half micron with the ends aside
proc path_cost {path blocks} {
  set length [path_length $path]
  set longest 0.0
  set stretch 0.0
  for {set d 1.0} {$d < $length - 1.0} {set d [expr {$d + 0.5}]} {
    set point [point_along $path $d]
    if {[off_blocks {*}$point $blocks]} {
      set stretch 0.0
      continue
    }
    set stretch [expr {$stretch + 0.5}]
    set longest [expr {max($longest, $stretch)}]
    set ahead [point_along $path [expr {$d + 0.5}]]
    if {abs([lindex $ahead 1] - [lindex $point 1]) < 1e-6 && abs([lindex $ahead 0] - [lindex $point 0]) > 1e-6} {
      return [list $length 0 $longest]
    }
  }
  return [list $length 1 $longest]
}

# Buffer points from a driver to a load, returned from the driver's end. Of the two L-shaped paths, the paths
# through each horizontal channel and those up each vertical channel, the one whose horizontal runs stay off the
# boxes and whose length plus three times its longest stretch over them is least; then one stage a stage
# length, each buffer at the point off the boxes nearest its share of the path.
proc stage_points {x0 y0 x1 y1 blocks xlevels ylevels stage_um} {
  set paths [list [list $x0 $y0 $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1 $x1 $y1]]
  foreach yh $ylevels {
    lappend paths [list $x0 $y0 $x0 $yh $x1 $yh $x1 $y1]
  }
  foreach xv $xlevels {
    lappend paths [list $x0 $y0 $xv $y0 $xv $y1 $x1 $y1]
  }
  set best {}
  foreach path $paths {
    lassign [path_cost $path $blocks] length open longest
    set cost [expr {$length + 3.0 * $longest}]
    if {$open && (![llength $best] || $cost < [lindex $best 0])} {
      set best [list $cost $length $path]
    }
  }
  if {![llength $best]} {
    set path [lindex $paths 0]
    set best [list 0 [path_length $path] $path]
  }
  lassign $best cost length path
  set stages [expr {max(1, int(ceil($length / $stage_um)) - 1)}]
  set points {}
  for {set k 1} {$k <= $stages} {incr k} {
    set target [expr {$length * $k / ($stages + 1.0)}]
    set found {}
    for {set step 0.0} {$step <= $length / 2.0 && ![llength $found]} {set step [expr {$step + 0.5}]} {
      foreach d [list [expr {$target - $step}] [expr {$target + $step}]] {
        if {$d > 0 && $d < $length && ![llength $found]} {
          set point [point_along $path $d]
          if {[off_blocks {*}$point $blocks]} {
            set found $point
          }
        }
      }
    }
    if {[llength $found] && $found ne [lindex $points end]} {
      lappend points $found
    }
  }
  return $points
}

# Drop the wires of every signal net, and return how many had wires
proc drop_all_wires {block} {
  set dropped 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr dropped
    }
  }
  return $dropped
}

# Whether a master is a buffer weaker than another, by the drive number in its name
proc weaker_buffer {master than} {
  if {![regexp {^BUFx(\d+)} $master -> drive] || ![regexp {^BUFx(\d+)} $than -> strongest]} {
    return 0
  }
  return [expr {$drive < $strongest}]
}

# Slack and electrical misses of one stage, printed and returned as report lines
proc timing_summary {stage} {
  global eco_clock_slew_ps
  set clock_over 0
  set worst_clock 0.0
  foreach item [clock_slews_over 0] {
    set slew [lindex $item 1]
    set worst_clock [expr {max($worst_clock, $slew)}]
    incr clock_over [expr {$slew > $eco_clock_slew_ps}]
  }
  set lines [list \
    [format "%s: setup WNS %.1f ps TNS %.1f ps at SS, %d endpoints failing" $stage \
      [sta::worst_slack -scene slow -max] [sta::total_negative_slack -scene slow -max] \
      [sta::endpoint_violation_count max]] \
    [format "%s: hold WNS %.1f ps TNS %.1f ps at FF, %.1f ps at SS, %d endpoints failing" $stage \
      [sta::worst_slack -scene fast -min] [sta::total_negative_slack -scene fast -min] \
      [sta::worst_slack -scene slow -min] [sta::endpoint_violation_count min]] \
    [format "%s: slew misses on %d pins at SS, %d at TT, %d at FF" $stage \
      [slew_misses slow] [slew_misses typical] [slew_misses fast]] \
    [format "%s: %d register clock pins over %.0f ps of slew at TT, worst %.1f ps" $stage \
      $clock_over $eco_clock_slew_ps $worst_clock]]
  foreach line $lines {
    puts "eco: $line"
  }
  return $lines
}

# Router markers in a report of detailed_route
proc router_markers {report} {
  set file [open $report]
  set markers [llength [lsearch -all [split [read $file] \n] "*violation type*"]]
  close $file
  return $markers
}

# Master name without its threshold flavour, so that a flavour swap counts as the same footprint
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
  return $base
}

# Pins of a net as sorted names
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]
  lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
  return [lsort $pins]
}

set start [clock seconds]

# Input ports whose net reaches a cell other than a buffer: sign-off wants a buffer at every port that switches,
# and scan stitching ties a chain's first scan input to its flop after the floorplan has buffered the ports
proc unbuffered_inputs {} {
  global block
  set ports {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend ports $bterm
        break
      }
    }
  }
  return $ports
}

# Clock pins of a gated branch, through the tree's buffers below the gate
proc gated_branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lappend sinks {*}[gated_branch_sinks [$output getNet]]
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

# Clock gates whose branch starts more than the level's skew target before the latest sink of the clock, each
# as the gate, its earliest and the latest arrival at SS in ps
proc early_gated_branches {} {
  global block eco_gated_clock eco_gated_skew_ps
  if {$eco_gated_skew_ps eq ""} {
    return {}
  }
  set latest [tcl::mathfunc::max {*}[lmap pin [all_registers -clock [get_clocks $eco_gated_clock] -clock_pins] \
    {get_property $pin arrival_max_rise}]]
  set early {}
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sinks [gated_branch_sinks $gated]
    if {![llength $sinks]} {
      continue
    }
    set earliest [tcl::mathfunc::min {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
    if {$latest - $earliest > $eco_gated_skew_ps} {
      lappend early [list $gate $earliest $latest]
    }
  }
  return $early
}

# Load the routed level in the functional mode at the three corners, on its extracted wires. Scan enable is
# held low as in sign-off. Left free, as in the earlier stages, it gives the buffered scan enable nets
# core-speed setup paths that no mode has, and repair spends its moves on them.
read_timing_views {slow fast typical}
read_db $out/$eco_in.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc_strict flow/constraints/$level.func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
foreach corner {slow fast typical} {
  read_spef -corner $corner $eco_in_spef
}
set_routing_layers -signal M2-$max_signal_layer -clock $clock_layers
foreach {layers adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Record the starting point
set markers_before [router_markers $eco_in_drc]
set report_lines [timing_summary before]
lappend report_lines "before: $markers_before router markers"
set clock_over [clock_slews_over $eco_clock_slew_ps]
set early_branches [expr {$round == 1 ? [early_gated_branches] : {}}]
set bare_ports [unbuffered_inputs]
set failing [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]
  + [slew_misses slow] + [slew_misses typical] + [slew_misses fast] + [llength $clock_over]
  + [llength [electrical_misses]] + [llength $early_branches] + [llength $bare_ports]}]
set setup_before [sta::worst_slack -scene slow -max]
set hold_before [sta::worst_slack -scene fast -min]
if {!$failing && $setup_before >= $eco_setup_margin_ps && $hold_before >= $eco_hold_margin_ps} {
  if {$round == 1} {
    write_db $out/6_3_eco.odb
  }
  set file [open $out/reports/${tag}_timing.txt w]
  puts $file [join [concat $report_lines [list "no repair: every endpoint and pin meets its limit"]] \n]
  close $file
  puts "eco: nothing to repair, the database is left unchanged"
  exit
}

# Record cells and net pins ahead of the edits, fillers aside
set cells_before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    continue
  }
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Take out the fillers and restore the global routes
remove_fillers
global_route -start_incremental

# Estimate the nets that repair changes from their Steiner trees. The global routes rebuilt from the guides of
# a routed database miss pins of some nets (the long scan enable nets among them), and repair stops on those
# with RSZ-0074. Nets that repair leaves alone keep their extracted parasitics.
est::set_parasitics_src placement

set split_nets {}
if {$round == 1} {

  # Repair slew, capacitance and fanout without SLVT cells, with the listed test pins free as in global routing
  set_flow_dont_use
  set_dont_use *_ASAP7_75t_SL
  foreach {port value} $repair_free_ports {
    unset_case_analysis [get_ports $port]
  }
  repair_design -slew_margin $eco_slew_margin_percent -cap_margin $eco_cap_margin_percent
  foreach {port value} $repair_free_ports {
    set_case_analysis $value [get_ports $port]
  }

  # Drive each net that still misses its slew limit harder: a buffer driver takes the level's drive buffer, and a
  # block's pin or any other cell gets that buffer beside it, in front of all its loads. Repair judges a net by its
  # Steiner estimate, which runs straight across the slices where the top's routed net goes round them; in a trial
  # on run r12's routed top, nets that repair had passed still missed the limit at a port's BUFx3, at a slice's
  # scan output and at a BUFx6f.
  set drive_nets [expr {$eco_drive_buffer eq "" ? {} : [slew_nets]}]
  foreach net $drive_nets {
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $driver] != 1 || ![llength $loads]} {
      puts "eco: [get_full_name $net] has no single driver pin and loads to drive, left to the split"
      continue
    }
    set iterm [sta::sta_to_db_pin $driver]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [$inst getPlacementStatus] eq "PLACED"} {
      if {[weaker_buffer $master $eco_drive_buffer]} {
        replace_cell [$inst getName] $eco_drive_buffer
        puts "eco: [get_full_name $net] driver [$inst getName] resized from $master to $eco_drive_buffer"
      }
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $eco_drive_buffer -load_pins $loads -location [list [expr {double($x) / $dbu}] \
      [expr {double($y) / $dbu}]] -buffer_name eco_drive -net_name eco_drive_net
    puts "eco: [get_full_name $net] driven by a new $eco_drive_buffer beside [$inst getName] ($master)"
  }

  # Split each net that still misses its slew limit, where it has more loads than one group holds. Repair judges
  # a net by its Steiner estimate, which puts the long scan enable nets (70 loads over 57 um) under the limit
  # that their extracted wires miss by half.
  foreach net [slew_nets] {
    if {[llength [get_pins -of_objects $net -filter "direction==input"]] <= $eco_split_loads} {
      puts "eco: [get_full_name $net] still misses its slew limit, with no more loads than one group"
      continue
    }
    split_net $net
  }

} else {

  # A later round drives the nets that still miss a slew or capacitance limit on the extracted wires. A buffer
  # driver takes the drive buffer's size. A driver pin that misses itself (a block's pin or another cell) gets the
  # drive buffer beside it. Where the loads miss by more than a fifth, the wire is too long for one stage: each
  # load of a small net gets a chain of drive buffers, one a stage length, along a path to it whose horizontal
  # runs stay off the slices, and a larger net is split into groups as in the first round. In a trial on run r12's
  # top, buffers halfway along an L-shaped path left a net that runs across a slice at 499 ps against 320.
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend blocks [list [expr {double([$box xMin]) / $dbu - $eco_block_clearance_um}] \
        [expr {double([$box yMin]) / $dbu - $eco_block_clearance_um}] \
        [expr {double([$box xMax]) / $dbu + $eco_block_clearance_um}] \
        [expr {double([$box yMax]) / $dbu + $eco_block_clearance_um}]]
    }
  }
  set core [$block getCoreArea]
  set xlevels [channel_levels $blocks 0 [expr {double([$core xMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}]]
  set ylevels [channel_levels $blocks 1 [expr {double([$core yMin]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
  set_flow_dont_use
  set_dont_use *_ASAP7_75t_SL

  # The driver of a net that lies above the level's near limit without missing the slew limit takes its SLVT
  # flavour, whose footprint and pins are the same, so that its wires stay. In a trial of this round on run
  # r12's top, resizing such drivers moved them, and the reroute round them put another net 66.8 ps over the
  # limit.
  set misses [electrical_misses]
  set missed [lmap item $misses {get_full_name [lindex $item 0]}]
  set_max_transition $eco_near_slew_ps [current_design]
  set near [electrical_misses]
  set_max_transition 1e6 [current_design]
  foreach item $near {
    set net [lindex $item 0]
    if {[get_full_name $net] in $missed} {
      continue
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set inst [[sta::sta_to_db_pin $driver] getInst]
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} fast] || [$inst getPlacementStatus] ne "PLACED"
        || [get_lib_cells -quiet $fast] eq ""} {
      continue
    }
    replace_cell [$inst getName] $fast
    puts "eco: [get_full_name $net] driver [$inst getName] swapped from $master to $fast, near the limit"
  }

  foreach item $misses {
    lassign $item net at_driver ratio
    set name [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    if {[llength $driver] != 1 || ![llength $loads]} {
      puts "eco: $name has no single driver pin and loads to drive, left as it is"
      continue
    }
    set iterm [sta::sta_to_db_pin $driver]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [$iterm getAvgXY] found dx dy
    set dx [expr {double($dx) / $dbu}]
    set dy [expr {double($dy) / $dbu}]
    set upsized 0
    if {[weaker_buffer $master $eco_drive_buffer] && [$inst getPlacementStatus] eq "PLACED"} {
      replace_cell [$inst getName] $eco_drive_buffer
      puts [format "eco: %s driver %s resized from %s to %s (%.2f of its limit)" $name [$inst getName] $master \
        $eco_drive_buffer $ratio]
      set upsized 1
    } elseif {$at_driver} {
      insert_buffer -buffer_cell $eco_drive_buffer -load_pins $loads -location [list $dx $dy] \
        -buffer_name eco_drive -net_name eco_drive_net
      puts [format "eco: %s driven by a new %s beside %s (%s, %.2f of its limit)" $name $eco_drive_buffer \
        [$inst getName] $master $ratio]
      continue
    }
    if {$at_driver || ($upsized && $ratio <= 1.2)} {
      continue
    }
    if {[llength $loads] > $eco_split_loads} {
      lappend split_nets $net
      continue
    }
    foreach load $loads {
      lassign [[sta::sta_to_db_pin $load] getAvgXY] found lx ly
      set points [stage_points $dx $dy [expr {double($lx) / $dbu}] [expr {double($ly) / $dbu}] $blocks $xlevels \
        $ylevels $eco_stage_um]
      if {![llength $points]} {
        puts "eco: $name has no point off the slices on the way to [get_full_name $load]"
        continue
      }
      set target $load
      foreach point [lreverse $points] {
        insert_buffer -buffer_cell $eco_drive_buffer -load_pins [list $target] -location $point \
          -buffer_name eco_mid -net_name eco_mid_net
        set target [get_pins -of_objects [get_cells -of_objects [get_pins -of_objects \
          [get_nets -of_objects $target] -filter "direction==output"]] -filter "direction==input"]
      }
      puts [format "eco: %s load %s gets %d %s stages at %s (%.2f of its limit)" $name [get_full_name $load] \
        [llength $points] $eco_drive_buffer [join [lmap point $points {format "%.1f %.1f" {*}$point}] ", "] $ratio]
    }
  }
  foreach net $split_nets {
    split_net $net
  }
}

# Delay each clock gate's branch that starts too early, one buffer at a time at the gate's output, ahead of the
# timing repair. The tree builder balances gated branches only coarsely, and its placement estimate missed the
# routed spread by over 30 ps: in run r12 the slice's 128 statistics counters behind one gate were clocked
# 15 ps ahead of every other sink once routed, which alone took the slice's skew over its limit.
foreach item $early_branches {
  lassign $item gate earliest latest
  set name [$gate getName]
  lassign [$gate getLocation] gate_x gate_y
  set location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]
  set added 0
  while {$latest - $earliest > $eco_gated_skew_ps && $added < $eco_gated_buffers} {
    set gated [[$gate findITerm GCLK] getNet]
    set loads [get_pins -of_objects [get_nets [$gated getName]] -filter "direction==input"]
    insert_buffer -buffer_cell $eco_gated_buffer -load_pins $loads -location $location \
      -buffer_name ${name}_delay -net_name ${name}_delayed
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        [[[$iterm getInst] findITerm Y] getNet] setSigType CLOCK
      }
    }
    incr added
    set earliest [tcl::mathfunc::min {*}[lmap pin [gated_branch_sinks [[$gate findITerm GCLK] getNet]] \
      {get_property $pin arrival_max_rise}]]
  }
  puts [format "eco: clock gate %s branch delayed by %d %s, earliest sink at %.1f ps against the latest at %.1f ps" \
    $name $added $eco_gated_buffer $earliest $latest]
}

# Buffer each input port that reaches other logic, at the port's pin
foreach bterm $bare_ports {
  set name [$bterm getName]
  set net [get_nets [[$bterm getNet] getName]]
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $eco_port_buffer -load_pins $loads -location $location -buffer_name eco_port \
    -net_name eco_port_net
  puts "eco: input port $name buffered by a $eco_port_buffer ahead of its [llength $loads] loads"
}

# Give a clock net whose registers see too slow an edge at TT and lie far from its driver a leaf buffer at
# their centre. The tree's H-tree can leave a leaf buffer far from its registers, and no driver size makes that
# wire fast: in run r15's top, a ring clock leaf stood 125 um from its five registers, at 116.5 ps of slew as a
# BUFx12 and 218.2 ps after it had been sized up to a BUFx24. The dummy loads stay with the driver.
set clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
set far_nets [dict create]
foreach item [clock_slews_over $eco_clock_slew_ps] {
  set net [get_nets -of_objects [lindex $item 0]]
  dict set far_nets [get_full_name $net] $net
}
dict for {name net} $far_nets {
  set registers {}
  set driver ""
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "output"} {
      set driver $pin
    } elseif {[dict exists $clock_pins [get_full_name $pin]]} {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      lappend registers [list $pin $x $y]
    }
  }
  if {$driver eq "" || ![llength $registers]} {
    continue
  }
  set x [expr {double([tcl::mathop::+ {*}[lmap load $registers {lindex $load 1}]]) / [llength $registers] / $dbu}]
  set y [expr {double([tcl::mathop::+ {*}[lmap load $registers {lindex $load 2}]]) / [llength $registers] / $dbu}]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
  set distance [expr {abs($x - double($driver_x) / $dbu) + abs($y - double($driver_y) / $dbu)}]
  if {$distance <= $eco_clock_reach_um} {
    continue
  }
  insert_buffer -buffer_cell $eco_clock_leaf_buffer -load_pins [lmap load $registers {lindex $load 0}] \
    -location [list $x $y] -buffer_name eco_clock -net_name eco_clock_net
  puts [format "eco: clock net %s gets a %s at the centre of its %d registers, %.1f um from its driver" $name \
    $eco_clock_leaf_buffer [llength $registers] $distance]
}

# Repair setup, with SLVT cells allowed
unset_dont_use *_ASAP7_75t_SL
set_flow_dont_use
repair_timing -setup -setup_margin $eco_setup_margin_ps -repair_tns 100 -verbose

# Upsize the clock buffers whose registers see too slow a clock edge at TT. The tree's repair leaves clock
# nets alone, so a leaf with an SRAM pin among its loads keeps its slow edge.
set_dont_use *_ASAP7_75t_SL
for {set step 0} {$step < [llength $eco_clock_buffers]} {incr step} {
  set drivers {}
  foreach item [clock_slews_over $eco_clock_slew_ps] {
    set net [[sta::sta_to_db_pin [lindex $item 0]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [[$iterm getInst] getName]
      }
    }
  }
  if {![llength $drivers]} {
    break
  }
  set resized 0
  foreach name [lsort -unique $drivers] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $eco_clock_buffers $master]
    if {$index < 0 || $index == [llength $eco_clock_buffers] - 1 || [$inst getPlacementStatus] ne "PLACED"} {
      puts "eco: clock driver $name ($master, [$inst getPlacementStatus]) is fixed or has no larger size in the list"
      continue
    }
    set larger [lindex $eco_clock_buffers [expr {$index + 1}]]
    replace_cell $name $larger
    incr resized
    puts "eco: clock driver $name resized from $master to $larger"
  }
  if {!$resized} {
    break
  }
}

# Repair hold without SLVT cells and without giving back setup
repair_timing -hold -hold_margin $eco_hold_margin_ps -setup_margin $eco_setup_margin_ps -verbose

# Legalise only the new and resized cells. The others are locked, so that their wires stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[footprint [lindex [dict get $cells_before $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Find the new, resized and moved cells and the nets whose pins changed. A flavour swap in place keeps its pin
# shapes, so its nets keep their wires.
set added 0
set changed 0
set swapped 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } else {
    lassign [dict get $cells_before $name] master_before x y orient
    if {$master_before eq $master && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    if {[footprint $master_before] eq [footprint $master] && [list $x $y $orient] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr swapped
      continue
    }
    incr changed
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set removed [llength [lmap name [dict keys $cells_before] {expr {[$block findInst $name] eq "NULL" ? $name : [continue]}}]]
foreach net [$block getNets] {
  set name [$net getName]
  if {![$net isSpecial] && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
    dict set touched $name $net
  }
}
set edits "$added cells added, $changed resized or moved, $swapped swapped in flavour, $removed removed,\
  [dict size $touched] nets rerouted"
puts "eco: $edits"

# Drop the wires of those nets and route them globally again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/reports/${tag}_congestion.rpt

# Fill the rows ahead of routing, as the routing stage does, then route
filler_placement $filler_cells
global_connect
check_supplies $block

# Where the level's settings ask for it, drop the wires of every signal net and route the whole level again
# from its global routes, as the routing stage does. In a trial on run r12's routed top, the router kept the
# wires around the edits and stopped on 63 markers that no later attempt cleared (clock trunk nets against the
# rails, cut spacing beside the straps, pins at slice 6's edge), where the routing stage had met none.
# A later round routes around its edits first, and the whole level only where that leaves markers or stops.
set full_route 0
if {$eco_full_reroute && $round == 1} {
  puts "eco: wires of all [drop_all_wires $block] routed signal nets dropped for a full detailed route"
  set full_route 1
}

# Route, and where the router stops on a pin without an access point (DRT-1231), drop that pin's net's wires
# too and route again. The stop comes on nets that the edits did not touch, next to new cells.
for {set attempt 1} {1} {incr attempt} {
  set route_log $out/logs/6_3_${tag}_route$attempt.log
  utl::redirectFileBegin $route_log
  set failed [catch {
    detailed_route -output_drc $out/reports/${tag}_drc.rpt -droute_end_iter $route_iterations -or_seed 1 -verbose 1
  } message]
  utl::redirectFileEnd
  set file [open $route_log]
  set text [read $file]
  close $file
  puts -nonewline $text

  # Where markers are left, drop the wires of every signal net that they name and route again. In run r6 the
  # top's second attempt kept 56 markers from its fourth iteration to its last, against the wires of nets
  # that the router does not rip up.
  if {!$failed} {
    set markers [router_markers $out/reports/${tag}_drc.rpt]
    if {!$markers || $attempt >= $eco_route_attempts} {
      break
    }
    if {$eco_full_reroute && !$full_route} {
      puts "eco: attempt $attempt left $markers markers, wires of all [drop_all_wires $block] routed signal nets dropped"
      set full_route 1
      continue
    }
    set file [open $out/reports/${tag}_drc.rpt]
    set names [lsort -unique [regexp -all -inline {net:[^\s,]+} [read $file]]]
    close $file
    set dropped 0
    foreach name $names {
      set net [$block findNet [string range $name 4 end]]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
      }
    }
    puts "eco: attempt $attempt left $markers markers, wires of $dropped nets that they name dropped"
    if {!$dropped} {
      break
    }
    continue
  }
  set pins [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]
  if {![llength $pins] || $attempt >= $eco_route_attempts} {
    error "eco: detailed routing failed in attempt $attempt ($message)"
  }
  if {$eco_full_reroute && !$full_route} {
    puts "eco: attempt $attempt stopped on a pin without access, wires of all [drop_all_wires $block] routed signal nets dropped"
    set full_route 1
    continue
  }
  foreach pin $pins {
    set inst [$block findInst [file dirname $pin]]
    if {$inst eq "NULL"} {
      error "eco: no instance for the pin $pin"
    }
    set net [[$inst findITerm [file tail $pin]] getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "eco: attempt $attempt stopped at $pin, wires of [$net getName] dropped"
  }
}

# Write, then count markers, antenna findings and nets left without wires
write_db $out/6_3_eco.odb
check_antennas -report_file $out/reports/${tag}_antennas.txt
set markers [router_markers $out/reports/${tag}_drc.rpt]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
report_utilisation $block $out/reports/${tag}_area.txt

# Time the result on its own extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/objects/6_3_eco.spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $out/objects/6_3_eco.spef
}
lappend report_lines {*}[timing_summary after]
lappend report_lines "after: $markers router markers, [llength $unrouted] nets without wires"
lappend report_lines "edits: $edits"
lappend report_lines "run time: [expr {[clock seconds] - $start}] s"
set file [open $out/reports/${tag}_timing.txt w]
puts $file [join $report_lines \n]
close $file
report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $out/reports/${tag}_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $out/reports/${tag}_timing.txt
report_check_types -max_slew -max_capacitance -violators >> $out/reports/${tag}_timing.txt

# Stop on a database that the router left unclean
if {$markers || [llength $unrouted]} {
  error "eco: $markers router markers (see $out/reports/${tag}_drc.rpt) and [llength $unrouted] nets without wires\
    ([join [lrange $unrouted 0 9] {, }])"
}
puts [format "eco: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF, see %s" [sta::worst_slack -scene slow -max] \
  [sta::worst_slack -scene fast -min] $out/reports/${tag}_timing.txt]
