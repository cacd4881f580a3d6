# Final database, netlist and parasitics

source flow/platform.tcl
source flow/checks.tcl

read_timing_views {slow fast}
read_db $out/6_3_eco.odb
set block [ord::get_db_block]

# Write the database and the DEF ahead of extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out/final.v
write_verilog -include_pwr_gnd $out/final_pg.v

# Extract the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef

# The timer takes the extracted wires only from the written file, into each corner; without them the report
# below timed the routed level with wires of no load
foreach corner {slow fast} {
  read_spef -corner $corner $out/final.spef
}

# Check the routed level with extracted parasitics in the flow's constraints
set ::clock_tree_built 1
read_sdc flow/constraints/$level.flow.sdc
set_propagated_clock [all_clocks]
report_utilisation $block $out/reports/final_area.txt

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
