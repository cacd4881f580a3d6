# Scan chains with swapped tails
#
# The scan data pins of the fifth flop of the level's first two chains trade nets, so each chain ends on the
# other's scan output. Run from the project root:
#   LEVEL=pre_slice OUT_DIR=build/pre_slice [DB=final.odb] CASE_OUT=folder openroad -exit -no_init \
#     tests/cases/scan_chains_swapped.tcl
# It writes CASE_OUT/swapped.odb and CASE_OUT/swapped.v.

set level $::env(LEVEL)
set db_name [expr {[info exists ::env(DB)] ? $::env(DB) : "final.odb"}]
set case_out $::env(CASE_OUT)
read_db [expr {[file dirname $db_name] eq "." ? "$::env(OUT_DIR)/$db_name" : $db_name}]
set block [ord::get_db_block]

# Next scan flop on a net, through buffers and inverters
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set found [next_flop [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Fifth flop of a chain
proc fifth_flop {block chain} {
  set flop [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  for {set stage 1} {$stage < 5} {incr stage} {
    set flop [next_flop [[$flop findITerm QN] getNet]]
  }
  return $flop
}

# Swap the two scan data nets
set first [dict get {pre_slice 0 pre_top 96} $level]
set flop_a [fifth_flop $block $first]
set flop_b [fifth_flop $block [expr {$first + 1}]]
set pin_a [$flop_a findITerm SI]
set pin_b [$flop_b findITerm SI]
set net_a [$pin_a getNet]
set net_b [$pin_b getNet]
$pin_a disconnect
$pin_b disconnect
$pin_a connect $net_b
$pin_b connect $net_a
puts "case: [$flop_a getName]/SI and [$flop_b getName]/SI swapped"

file mkdir $case_out
write_db $case_out/swapped.odb
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $case_out/swapped.v
