# Slice shift constraints that name a top port the slice does not have

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_input_delay 3000 -clock clk_core [get_ports host0_req_valid]
