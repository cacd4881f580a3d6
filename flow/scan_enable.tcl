# Scan-enable tree

# Split loads into groups of at most size, halving along the longer side at the median
proc split_by_location {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_location [lrange $sorted $half end] $size]]
}

# Buffer driving one group from its centre, on a net of its own
proc drive_group {block group master name} {
  set dbu [$block getDefUnits]
  set x 0.0
  set y 0.0
  foreach load $group {
    set x [expr {$x + [lindex $load 1]}]
    set y [expr {$y + [lindex $load 2]}]
  }
  set buffer [odb::dbInst_create $block $master $name]
  set width [$master getWidth]
  set height [$master getHeight]
  $buffer setLocation [expr {round($x / [llength $group] - $width / 2.0)}] \
    [expr {round($y / [llength $group] - $height / 2.0)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$buffer findITerm Y] connect $net
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $net
  }
  set location [$buffer getLocation]
  return [list [$buffer findITerm A] [expr {[lindex $location 0] + $width / 2}] \
    [expr {[lindex $location 1] + $height / 2}]]
}

# Gather the loads of scan_en behind the buffers that placement repair put on it, and remove those buffers
set db [ord::get_db]
set port_net [[$block findBTerm scan_en] getNet]
set loads {}
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
      continue
    }
    set location [$iterm getAvgXY]
    if {![lindex $location 0]} {
      set box [$inst getBBox]
      set location [list 1 [$box xCenter] [$box yCenter]]
    }
    lappend loads [list $iterm [lindex $location 1] [lindex $location 2]]
  }
}
foreach load $loads {
  [lindex $load 0] disconnect
}
proc remove_buffers {net port_net} {
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      incr removed
      incr removed [remove_buffers $next $port_net]
      if {$next ne $port_net && ![llength [$next getITerms]] && ![llength [$next getBTerms]]} {
        odb::dbNet_destroy $next
      }
    }
  }
  return $removed
}
set removed [remove_buffers $port_net $port_net]

# Build leaves, then branch levels until the root drives no more than a branch's loads
lassign $scan_enable_masters leaf_name branch_name root_name
set drivers {}
set index 0
foreach group [split_by_location $loads $scan_enable_leaf_loads] {
  lappend drivers [drive_group $block $group [$db findMaster $leaf_name] scan_en_leaf$index]
  incr index
}
set leaf_count [llength $drivers]
set level 1
while {[llength $drivers] > $scan_enable_branch_loads} {
  set groups [split_by_location $drivers $scan_enable_branch_loads]
  set drivers {}
  set index 0
  foreach group $groups {
    lappend drivers [drive_group $block $group [$db findMaster $branch_name] scan_en_branch${level}_$index]
    incr index
  }
  incr level
}
set root [lindex [drive_group $block $drivers [$db findMaster $root_name] scan_en_root] 0]
$root connect $port_net

# Put the root beside the pin
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set root_inst [$root getInst]
set core [$block getCoreArea]
set x [expr {max([$core xMin], min([$core xMax] - [[$root_inst getMaster] getWidth], [$pin_box xMin]))}]
set y [expr {max([$core yMin], min([$core yMax] - [[$root_inst getMaster] getHeight], [$pin_box yMin]))}]
$root_inst setLocation $x $y
puts "scan: scan_en drives [llength $loads] loads through $leaf_count leaves and [expr {$level - 1}] branch levels,\
  $removed placement buffers removed"
