# Abstract and timing views of the slice

source flow/platform.tcl

set view $::env(VIEW)
set views $out/views
file mkdir $views

# The routed slice gives the hand-off views; CI writes them from its global placement
set source [expr {[info exists ::env(VIEW_DB)] ? $::env(VIEW_DB) : "final.odb"}]

if {$view eq "lef"} {

  # Abstract with pins, supply straps and blocked layers
  read_db $out/$source
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

} else {

  # Timing model of one corner, from the functional constraints without port drivers, since a driver on the
  # clock port would be counted into every arc
  set corner [dict get {SS slow FF fast TT typical} $view]
  read_timing_views [list $corner]
  read_db $out/$source
  set ::ports_undriven 1
  if {$source eq "final.odb"} {
    set ::clock_tree_built 1
    read_sdc flow/constraints/$level.func.sdc
    set_propagated_clock [all_clocks]
    read_spef $out/final.spef
  } else {
    read_sdc flow/constraints/$level.func.sdc
    source $platform/setRC.tcl
    estimate_parasitics -placement
  }
  write_timing_model -library_name ${design}_$view -cell_name $design $views/${design}_$view.lib

  # Drop the supply pins that the model lists as inputs; the abstract carries them as supply pins
  set file [open $views/${design}_$view.lib]
  set text [read $file]
  close $file
  regsub -all {\n *pin\("V(DD|SS)"\) \{[^\}]*\}} $text {} text
  set file [open $views/${design}_$view.lib w]
  puts -nonewline $file $text
  close $file
}
