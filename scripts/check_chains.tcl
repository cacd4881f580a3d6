# Scan chain check
#
# Run from the project root:
#   LEVEL=pre_slice OUT_DIR=build/pre_slice [DB=final.odb] [REPORT=file] openroad -exit -no_init \
#     scripts/check_chains.tcl
# The top also reads the slice's report, pre_slice/reports/chain_check.txt beside OUT_DIR.

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set db_name [expr {[info exists ::env(DB)] ? $::env(DB) : "final.odb"}]
set db_file [expr {[file dirname $db_name] eq "." ? "$out/$db_name" : $db_name}]
set report_file [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$out/reports/chain_check.txt"}]
set max_chain_flops 500
set slice_chains 14
set failures {}

proc fail {message} {
  global failures
  puts "check_chains: FAIL $message"
  lappend failures $message
}

proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "check_chains: FAIL ([llength $failures])"
    exit 1
  }
  puts "check_chains: PASS"
  exit 0
}

# Read the database
if {![file exists $db_file]} {
  fail "$db_file missing"
  finish
}
puts "check_chains: reading $db_file"
set db [odb::dbDatabase_create]
odb::read_db $db $db_file
set block [[$db getChip] getBlock]

# Role of a cell master: scan flop, clock gate, buffer, inverter, other single-input cell or logic
set roles [dict create]
proc role {master} {
  global roles
  set name [$master getName]
  if {[dict exists $roles $name]} {
    return [dict get $roles $name]
  }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  if {[$master isBlock]} {
    set kind block
  } elseif {[string match SDFH* $name]} {
    set kind scan
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {$inputs == 1 && $outputs == 1} {
    set kind [expr {[regexp {^(INV|CKINV)} $name] ? "inverter" : [regexp {^(BUF|HB)} $name] ? "buffer" : "single"}]
  } else {
    set kind logic
  }
  dict set roles $name $kind
  return $kind
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Scan loads reachable from a net through single-input cells: SI pins, scan_out ports and the scan_in
# pins of a hard block, each with the inversions on the way and the cells passed
proc scan_loads {start} {
  set loads {}
  set queue [list [list $start 0 {}]]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inversions cells
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend loads [list port [$bterm getName] $inversions $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      switch [role [$inst getMaster]] {
        scan {
          if {$pin eq "SI"} {
            lappend loads [list flop $inst $inversions $cells]
          }
        }
        block {
          if {[string match scan_in* $pin]} {
            lappend loads [list block "[$inst getName]/$pin" $inversions $cells]
          }
        }
        buffer - inverter - single {
          set next [[output_iterm $inst] getNet]
          if {$next ne "NULL"} {
            set step [expr {[role [$inst getMaster]] eq "inverter"}]
            lappend queue [list $next [expr {$inversions + $step}] [concat $cells [list $inst]]]
          }
        }
      }
    }
  }
  return $loads
}

# Clock port behind a clock pin, through clock buffers, inverters and clock gates
set clock_roots [dict create]
proc clock_root {iterm} {
  global clock_roots
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} {
    return "unclocked"
  }
  set key [$net getName]
  if {[dict exists $clock_roots $key]} {
    return [dict get $clock_roots $key]
  }
  set root "unknown"
  for {set depth 0} {$depth < 100} {incr depth} {
    set ports [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    if {[llength $ports]} {
      set root [lindex $ports 0]
      break
    }
    set driver [lmap candidate [$net getITerms] {expr {[$candidate isOutputSignal] ? $candidate : [continue]}}]
    if {[llength $driver] != 1} {
      set root "undriven [$net getName]"
      break
    }
    set inst [[lindex $driver 0] getInst]
    switch [role [$inst getMaster]] {
      gate { set net [[$inst findITerm CLK] getNet] }
      buffer - inverter { set net [[$inst findITerm A] getNet] }
      default {
        set root "[[$inst getMaster] getName] [$inst getName]"
        break
      }
    }
    if {$net eq "NULL"} {
      set root "open input of [$inst getName]"
      break
    }
  }
  dict set clock_roots $key $root
  return $root
}

# Chains of the level: the top passes the first 112 to the slices
set widths {scan_in 0 scan_out 0}
foreach bterm [$block getBTerms] {
  if {[regexp {^(scan_in|scan_out)\[(\d+)\]$} [$bterm getName] -> bus bit]} {
    dict set widths $bus [expr {max([dict get $widths $bus], $bit + 1)}]
  }
}
set width [dict get $widths scan_in]
set expected_width [dict get {pre_slice 14 pre_top 120} $level]
set first_own [expr {$level eq "pre_top" ? 8 * $slice_chains : 0}]
set scan_total 0
foreach inst [$block getInsts] {
  if {[role [$inst getMaster]] eq "scan"} {
    incr scan_total
  }
}
puts "check_chains: $level, scan_in width $width, $scan_total scan flops, own chains from $first_own"
if {$width != $expected_width || [dict get $widths scan_out] != $width} {
  fail "scan_in has $width bits and scan_out [dict get $widths scan_out], not $expected_width chains"
}

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  return [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
}

# Trace the level's own chains
set rows {}
set on_chain [dict create]
for {set chain $first_own} {$chain < $width} {incr chain} {
  set net [port_net "scan_in\[$chain\]"]
  set flops {}
  set inversions 0
  set domains {}
  set problem ""
  set where "scan_in\[$chain\]"
  while {$problem eq ""} {
    if {$net eq "NULL"} {
      set problem "$where drives no net"
      break
    }
    set loads [scan_loads $net]
    if {[llength $loads] == 0} {
      set problem "$where reaches no SI pin or scan_out port"
      break
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {expr {[lindex $load 0] eq "flop" ? [[lindex $load 1] getName] : [lindex $load 1]}}]
      set problem "$where fans out to [join [lrange $names 0 3] {, }]"
      break
    }
    lassign [lindex $loads 0] kind target steps cells
    incr inversions $steps
    foreach cell $cells {
      if {[role [$cell getMaster]] eq "single"} {
        set problem "[$cell getName] ([[$cell getMaster] getName]) has no known polarity"
      }
    }
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        set problem "$where reaches $target"
      }
      break
    }
    if {$kind eq "block"} {
      set problem "$where reaches $target"
      break
    }
    if {[dict exists $on_chain [$target getName]]} {
      set problem "[$target getName] is already on chain [dict get $on_chain [$target getName]]"
      break
    }
    dict set on_chain [$target getName] $chain
    lappend flops $target
    incr inversions
    set domain [clock_root [$target findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set where [$target getName]
    set net [[$target findITerm QN] getNet]
  }

  # Judge the chain
  set count [llength $flops]
  if {$problem eq "" && $count == 0} {
    set problem "holds no flop"
  }
  if {$problem eq "" && $count > $max_chain_flops} {
    set problem "$count flops, over $max_chain_flops"
  }
  if {$problem eq "" && [llength $domains] != 1} {
    set problem "mixes clock domains [join $domains {, }]"
  }
  if {$problem eq "" && [lindex $domains 0] ni {clk_core clk_ring}} {
    set problem "clock traced to [lindex $domains 0]"
  }
  if {$problem eq "" && [string match *stage1* [[lindex $flops end] getName]]} {
    set problem "ends on synchroniser first stage [[lindex $flops end] getName]"
  }
  if {$problem ne ""} {
    fail "chain $chain: $problem"
  }
  set first [expr {$count ? [[lindex $flops 0] getName] : "-"}]
  set last [expr {$count ? [[lindex $flops end] getName] : "-"}]
  set domain [expr {[llength $domains] ? [join $domains +] : "-"}]
  lappend rows [list $chain $count $inversions $domain [expr {$problem eq "" ? "ok" : "broken"}] $first $last]
}

# Check the slice chains at the top: each port reaches its slice pin and back through buffers only
if {$level eq "pre_top"} {
  set slice_file [file dirname $out]/pre_slice/reports/chain_check.txt
  set slice_rows [dict create]
  if {![file exists $slice_file]} {
    fail "slice chain report $slice_file missing"
  } else {
    set channel [open $slice_file]
    foreach line [split [read $channel] \n] {
      if {$line eq "" || [string match #* $line]} {
        continue
      }
      if {[regexp {^(\d+) (\d+) ([01]) (\S+) (\S+)$} $line -> chain count parity domain status]} {
        dict set slice_rows $chain [list $count $parity $domain $status]
      } else {
        fail "unparsed line in $slice_file: $line"
      }
    }
    close $channel
  }
  for {set chain 0} {$chain < $first_own} {incr chain} {
    set slice_index [expr {$chain / $slice_chains}]
    set pin [expr {$chain % $slice_chains}]
    set slice [$block findInst u_slice$slice_index]
    set problem ""
    set count 0
    set inversions 0
    set domain "-"
    if {$slice eq "NULL"} {
      set problem "no instance u_slice$slice_index"
    } elseif {[dict size $slice_rows] && (![dict exists $slice_rows $pin] || [lindex [dict get $slice_rows $pin] 3] ne "ok")} {
      set problem "slice chain $pin is not ok in $slice_file"
    } else {
      if {[dict exists $slice_rows $pin]} {
        lassign [dict get $slice_rows $pin] count inversions
      }
      set domain [clock_root [$slice findITerm clk_core]]
      set input [port_net "scan_in\[$chain\]"]
      set slice_pin [$slice findITerm "scan_out\[$pin\]"]
      set output [expr {$slice_pin eq "NULL" ? "NULL" : [$slice_pin getNet]}]
      foreach {net expected} [list $input "u_slice$slice_index/scan_in\[$pin\]" $output "scan_out\[$chain\]"] {
        set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
        set targets [lmap load $loads {lindex $load 1}]
        if {$targets ne [list $expected]} {
          set problem "reaches [expr {[llength $targets] ? [join $targets {, }] : {nothing}}], not $expected"
          break
        }
        set cells [lindex $loads 0 3]
        set other [lmap cell $cells {expr {[role [$cell getMaster]] eq "buffer" ? [continue] : [$cell getName]}}]
        if {[llength $other]} {
          set problem "passes [join $other {, }] on the way to $expected"
          break
        }
      }
      if {$problem eq "" && $domain ne "clk_core"} {
        set problem "slice clock from $domain"
      }
    }
    if {$problem ne ""} {
      fail "chain $chain: $problem"
    }
    set status [expr {$problem eq "" && [dict exists $slice_rows $pin] ? "ok" : "broken"}]
    lappend rows [list $chain $count $inversions $domain $status \
      "u_slice$slice_index/scan_in\[$pin\]" "u_slice$slice_index/scan_out\[$pin\]"]
  }
  set rows [lsort -integer -index 0 $rows]
}

# Every scan flop on a chain
set missing {}
foreach inst [$block getInsts] {
  if {[role [$inst getMaster]] eq "scan" && ![dict exists $on_chain [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing]} {
  fail "[llength $missing] scan flops on no chain: [join [lrange $missing 0 4] {, }]"
}

# Print the table
puts [format "check_chains: %5s %5s %6s %-9s %-6s  %s" chain flops parity domain status "first .. last"]
foreach row $rows {
  lassign $row chain count inversions domain status first last
  puts [format "check_chains: %5d %5d %6d %-9s %-6s  %s .. %s" $chain $count [expr {$inversions % 2}] $domain \
    $status $first $last]
}

# Write the chain report
file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel "# Scan chains of $level in $db_file, generated by scripts/check_chains.tcl"
puts $channel "# chain flops parity domain status; parity 1 means scan_out returns the inverse of scan_in"
foreach row $rows {
  lassign $row chain count inversions domain status
  puts $channel "$chain $count [expr {$inversions % 2}] $domain $status"
}
close $channel
puts "check_chains: chain report $report_file"
finish
