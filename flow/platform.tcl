# Kit, corners and design loading shared by the OpenROAD stages

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set build_root $::env(BUILD_ROOT)
set platform $::env(FLOW_HOME)/platforms/asap7
source [expr {[info exists ::env(SETTINGS)] ? $::env(SETTINGS) : "flow/settings/$level.tcl"}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 6}]

# Kit views of the chosen flavours
set lib_dir $platform/lib/NLDM
set flavour_tags {}
foreach vt $place_flavours {
  lappend flavour_tags [dict get {R RVT L LVT SL SLVT} $vt]
}

proc read_physical_views {} {
  global platform place_flavours macro_masters build_root
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $place_flavours {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    if {[string match fakeram* $macro]} {
      read_lef $platform/lef/$macro.lef
    } else {
      read_lef $build_root/$macro/views/$macro.lef
    }
  }
}

# Kit Liberty files of one flavour and process corner
proc kit_libraries {tag process} {
  global lib_dir
  return [list \
    $lib_dir/asap7sc7p5t_AO_${tag}_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${tag}_${process}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${tag}_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${tag}_${process}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${tag}_${process}_nldm_220123.lib]
}

# Liberty by corner: SS for setup, FF for hold
proc read_timing_views {corners} {
  global lib_dir flavour_tags macro_masters build_root
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS fast FF typical TT} $corner]
    foreach tag $flavour_tags {
      foreach lib [kit_libraries $tag $process] {
        read_liberty -corner $corner $lib
      }
    }
    foreach macro $macro_masters {
      if {[string match fakeram* $macro]} {
        read_liberty -corner $corner $lib_dir/$macro.lib
      } else {
        read_liberty -corner $corner $build_root/$macro/views/${macro}_${process}.lib
      }
    }
  }
}

# Load a checkpoint with both corners and the functional constraints
proc load_checkpoint {odb {corners {slow fast}}} {
  global platform level
  read_timing_views $corners
  read_db $odb
  read_sdc flow/constraints/$level.func.sdc
  source $platform/setRC.tcl
}

# Layer values for the global-route estimate: the kit's, with the capacitance of M4 to M6 scaled to run r8's
# extraction. The values below are written by scripts/rc_correlation.py (fit over both levels, M4 to M6). With the
# kit's values alone the estimate put the top's long M6 nets 24% (median) under their extracted capacitance, most
# of it coupling, and its endpoint slack exceeded the routed slack by up to 68 ps.
proc read_global_route_rc {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.99181E-01
  set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.73031E-01
  set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 2.16846E-01
}

# Cells the repair steps must not pick
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_* DFFL* SDFL* DHL* DLL* DFFASR*}
}

# Write a checkpoint and a DEF beside it
proc write_checkpoint {name} {
  global out
  write_db $out/$name.odb
}
