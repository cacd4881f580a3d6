# Slice constraints shared by the modes (ps, fF)

# core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their own delays get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x32}]

# Hold the test controls of this mode. Functional and BIST modes run with scan off, shift mode with the scan
# enable high and the clock gates open.
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value [get_ports scan_en]

# port loads and drivers
set_load 5 [all_outputs]
if {![info exists ::ports_undriven]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Budgets at the spine edge. The slice pins meet the top's spine registers one stage away. A top register gives
# about 60 ps from clock to output at SS and the longest spine wire, 380 um buffered on M4 and M6, about 230 ps,
# so an input driven straight from a spine register arrives at 300 ps (60 + 230, rounded up) and leaves the slice
# 1111 - 35 - 300 = 776 ps. Ready and fill inputs pass the top's arbiter or slice decode after the register
# (about 150 ps), so they arrive at 450 ps. A slice output crosses the same wire and about 150 ps of merge or
# arbiter logic and 20 ps of setup ahead of the top's register, so the top takes 400 ps of each output path.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# request and response
set_input_delay {*}$core -max 300 [get_ports {req_valid req_set* req_tag* req_port req_host_tag*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_set* req_tag* req_port req_host_tag*}]
set_output_delay {*}$core -max 400 [get_ports {req_ready rsp_valid rsp_port rsp_host_tag* rsp_frame* rsp_hit}]
set_output_delay {*}$core -min 0 [get_ports {req_ready rsp_valid rsp_port rsp_host_tag* rsp_frame* rsp_hit}]
set_input_delay {*}$core -max 450 [get_ports rsp_ready]
set_input_delay {*}$core -min 0 [get_ports rsp_ready]

# victim
set_output_delay {*}$core -max 400 [get_ports {vic_valid vic_frame* vic_set* vic_tag* vic_displaced vic_old_set* vic_old_tag*}]
set_output_delay {*}$core -min 0 [get_ports {vic_valid vic_frame* vic_set* vic_tag* vic_displaced vic_old_set* vic_old_tag*}]
set_input_delay {*}$core -max 450 [get_ports vic_ready]
set_input_delay {*}$core -min 0 [get_ports vic_ready]

# fill links
set_input_delay {*}$core -max 450 [get_ports {fill0_valid fill0_frame* fill1_valid fill1_frame*}]
set_input_delay {*}$core -min 0 [get_ports {fill0_valid fill0_frame* fill1_valid fill1_frame*}]
set_output_delay {*}$core -max 400 [get_ports {fill0_ready fill1_ready}]
set_output_delay {*}$core -min 0 [get_ports {fill0_ready fill1_ready}]

# register bus
set_input_delay {*}$core -max 300 [get_ports {reg_valid reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$core -min 0 [get_ports {reg_valid reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$core -max 400 [get_ports {reg_ack reg_ok reg_rdata*}]
set_output_delay {*}$core -min 0 [get_ports {reg_ack reg_ok reg_rdata*}]

# The top retimes the synchronised reset in a register at each slice column, so it arrives like the spine inputs.
set_input_delay {*}$core -max 300 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# BIST control
set_input_delay {*}$core -max 300 [get_ports bist_start]
set_input_delay {*}$core -min 0 [get_ports bist_start]
set_output_delay {*}$core -max 400 [get_ports {busy bist_done bist_fail}]
set_output_delay {*}$core -min 0 [get_ports {busy bist_done bist_fail}]

# Test ports run straight from the south pins of the top to the slice. Scan data gets 30% of the period on each
# side (3 ns of the 10 ns shift clock), the rest of the period for the slice's own first and last flops; the
# static controls get the same budget.
set test_budget [expr {0.3 * $core_period}]
set_input_delay {*}$core -max $test_budget [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {test_mode scan_en scan_in*}]
set_output_delay {*}$core -max $test_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
