# Layout picture of a level

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_db $out/[dict get {place 4_place.odb final final.odb} $stage]

# Show cells, macros, pins and the upper straps; hide rails and lower layers
set options {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Instances/Physical/*" false}
save_image {*}$options -width 1200 $out/reports/${level}_$stage.png
