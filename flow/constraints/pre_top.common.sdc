# Top constraints shared by the modes (ps, fF)

# core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ring clock
create_clock -name clk_ring -period $ring_period [get_ports clk_ring]
set_clock_uncertainty -setup 35 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [get_clocks clk_ring]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold the test controls of this mode. Functional and BIST modes run with scan off, shift mode with the scan
# enable high, the reset synchronisers forced inactive and the clock gates open.
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value [get_ports scan_en]

# scan paths with scan off
if {$scan_en_value == 0} {
  set slice_scan_inputs [get_pins {u_slice*/scan_in[*]}]
  set slice_scan_outputs [get_pins {u_slice*/scan_out[*]}]
  if {[info exists shift_paths_at_shift_period]} {

    # Time the core scan paths in the flow at the shift period, nine core periods (9.999 ns against 10 ns),
    # with the hold check at the launch edge; chain 119 keeps the ring period. With scan_en low they carry nothing, for the reasons given below, so
    # only shift mode uses them, and sign-off times them there at 10 ns. Repair then serves that mode alone.
    set_multicycle_path -setup 9 -from [get_ports scan_in*] -to [get_clocks clk_core]
    set_multicycle_path -hold 8 -from [get_ports scan_in*] -to [get_clocks clk_core]
    set_multicycle_path -setup 9 -from [get_clocks clk_core] -to [get_ports scan_out*]
    set_multicycle_path -hold 8 -from [get_clocks clk_core] -to [get_ports scan_out*]
    set_multicycle_path -setup 9 -to $slice_scan_inputs
    set_multicycle_path -hold 8 -to $slice_scan_inputs
    set_multicycle_path -setup 9 -through $slice_scan_outputs
    set_multicycle_path -hold 8 -through $slice_scan_outputs
  } else {

    # Drop the checks at the slices' scan_in pins while scan_en is held low. The slice views keep the scan
    # setup arcs, but inside a slice scan_in reaches only SI pins, and every scan mux passes SI only with SE
    # (buffered from scan_en) high, so no flop captures it.
    set_false_path -to $slice_scan_inputs

    # Drop the slices' scan_out arcs for the same reason. With scan_en held low the pin only mirrors a
    # functional flop of the slice, and the tester reads scan_out in shift mode alone.
    set_false_path -through $slice_scan_outputs

    # Drop the checks at the scan_out ports for the same reason. Each only mirrors the last flop of a chain.
    set_false_path -to [get_ports scan_out*]
  }
}

# port loads and drivers
set_load 5 [all_outputs]
if {![info exists ::ports_undriven]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

# Budgets count from the mean clock arrival at the port registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# host ports, west edge
set host_inputs [get_ports {host0_req_valid host0_req_addr* host0_req_tag* host0_rsp_ready
                            host1_req_valid host1_req_addr* host1_req_tag* host1_rsp_ready}]
set host_outputs [get_ports {host0_req_ready host0_rsp_valid host0_rsp_tag* host0_rsp_frame* host0_rsp_hit
                             host1_req_ready host1_rsp_valid host1_rsp_tag* host1_rsp_frame* host1_rsp_hit}]
set_input_delay {*}$core -max 500 $host_inputs
set_input_delay {*}$core -min 0 $host_inputs
set_output_delay {*}$core -max 500 $host_outputs
set_output_delay {*}$core -min 0 $host_outputs

# fill links, east edge
set fill_inputs [get_ports {fill0_valid fill0_frame* fill1_valid fill1_frame*}]
set_input_delay {*}$core -max 445 $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max 445 [get_ports {fill0_ready fill1_ready}]
set_output_delay {*}$core -min 0 [get_ports {fill0_ready fill1_ready}]

# victim links, east edge
set_input_delay {*}$core -max 610 [get_ports {victim0_ready victim1_ready}]
set_input_delay {*}$core -min 0 [get_ports {victim0_ready victim1_ready}]
set_output_delay {*}$core -max 610 [get_ports {victim0_valid victim0_record* victim1_valid victim1_record*}]
set_output_delay {*}$core -min 0 [get_ports {victim0_valid victim0_record* victim1_valid victim1_record*}]

# register ring, south edge
set_input_delay {*}$ring -max 3200 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 3200 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Test ports meet the chip's test controller beside the south edge. Scan data and the BIST results get 30% of
# the core period on each side (3 ns of the 10 ns shift clock), as at the slice pins they feed. The static
# controls get the same budget.
set test_budget [expr {0.3 * $core_period}]

# Time chain 119 against clk_ring, since it runs through the ring node's flops. Every other chain is on clk_core.
set ring_chain 119
set core_scan_inputs [get_ports {test_mode scan_en}]
set core_scan_outputs [get_ports {bist_done bist_fail}]
for {set chain 0} {$chain < $ring_chain} {incr chain} {
  set core_scan_inputs [concat $core_scan_inputs [get_ports "scan_in\[$chain\]"]]
  set core_scan_outputs [concat $core_scan_outputs [get_ports "scan_out\[$chain\]"]]
}
set ring_scan_input [get_ports "scan_in\[$ring_chain\]"]
set ring_scan_output [get_ports "scan_out\[$ring_chain\]"]

# core test ports
set_input_delay {*}$core -max $test_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $test_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# ring scan chain
set_input_delay {*}$ring -max $test_budget $ring_scan_input
set_input_delay {*}$ring -min 0 $ring_scan_input
set_output_delay {*}$ring -max $test_budget $ring_scan_output
set_output_delay {*}$ring -min 0 $ring_scan_output

# Asynchronous pins. The resets and bist_en reach only the first stage of their two-stage synchronisers, whose
# second stage settles the sampled value, so a zero delay at the pin serves for both clocks.
set_input_delay {*}$core 0 [get_ports {rst_core_n bist_en}]
set_input_delay {*}$ring 0 [get_ports rst_ring_n]

# Bound the asynchronous pins to one core period. A pin edge can arrive at any time against the clock, and the
# bound keeps the wire short enough that the synchroniser sees every edge within one cycle.
set_max_delay 1111 -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n bist_en}]

# Drop the hold check of the asynchronous pins, since it has no meaning for an edge at any time.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n bist_en}]

# Bound the ring to core crossing to one core period. The request toggle and the reset seen from the ring pass
# two-stage synchronisers, and the packet fields stay stable while the request is open, so they are sampled only
# after the toggle has passed both stages. One core period keeps every field ahead of its toggle.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Drop the hold check of the ring to core crossing, since no edge of one clock has a fixed relation to the other.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Bound the core to ring crossing in the same way. The acknowledge toggle and the core reset pass two-stage
# synchronisers, and the read data and ok flag are registers held from before the toggle until the next access.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Drop the hold check of the core to ring crossing for the same reason.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
