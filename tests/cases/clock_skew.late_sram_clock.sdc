# Leaf clock buffer of one SRAM three times slower

set late_sram [lindex [get_cells -hierarchical -filter {ref_name =~ fakeram7_*}] 0]
set late_pin [get_pins -of_objects $late_sram -filter {name == clk}]
set late_driver [get_pins -of_objects [get_nets -of_objects $late_pin] -filter {direction == output}]
set_timing_derate -early -cell_delay 3.0 [get_cells -of_objects $late_driver]
set_timing_derate -late -cell_delay 3.0 [get_cells -of_objects $late_driver]
