# Scan flop swap
#
# The kit has no working scan_replace, so each DFFHQN flop is rebuilt as the SDFH flop of the same drive and
# flavour under the same name. Scan enable and scan data both join the scan_en port until the chains are
# stitched. That port is constant in every mode, so no scan pin floats or is left untimed, and stitching only
# moves the scan data pins.

proc swap_scan_flops {block} {
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets $pin $net
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect $scan_enable
    incr count
  }
  return $count
}
