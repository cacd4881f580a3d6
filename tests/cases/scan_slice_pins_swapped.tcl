# Slice scan inputs crossed at the top
#
# The top's nets into scan_in[2] and scan_in[3] of u_slice5 trade pins, so chains 62 and 63 each pass through the
# other's slice chain. Run from the project root:
#   OUT_DIR=build/pre_top [DB=final.odb] CASE_OUT=folder openroad -exit -no_init tests/cases/scan_slice_pins_swapped.tcl
# It writes CASE_OUT/swapped.odb and CASE_OUT/swapped.v.

set db_name [expr {[info exists ::env(DB)] ? $::env(DB) : "final.odb"}]
set case_out $::env(CASE_OUT)
read_db [expr {[file dirname $db_name] eq "." ? "$::env(OUT_DIR)/$db_name" : $db_name}]
set block [ord::get_db_block]

# Swap the two pin nets
set slice [$block findInst u_slice5]
set pin_a [$slice findITerm "scan_in\[2\]"]
set pin_b [$slice findITerm "scan_in\[3\]"]
set net_a [$pin_a getNet]
set net_b [$pin_b getNet]
$pin_a disconnect
$pin_b disconnect
$pin_a connect $net_b
$pin_b connect $net_a
puts "case: u_slice5/scan_in\[2\] and u_slice5/scan_in\[3\] swapped"

file mkdir $case_out
write_db $case_out/swapped.odb
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $case_out/swapped.v
