# Level with a third of its logic cells swapped to SLVT

set source_db $::env(SOURCE_DB)
set bad_db $::env(BAD_DB)
set db [ord::get_db]
read_db $source_db
set block [ord::get_db_block]

# Swap every third R or L logic cell to its SLVT twin of the same footprint
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP|TIEHI|TIELO)} $name] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base]} {
    continue
  }
  if {[incr index] % 3 == 0} {
    set twin [$db findMaster ${base}SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
}
puts "slvt_swap: $swapped cells swapped to SLVT"
write_db $bad_db
