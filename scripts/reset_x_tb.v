// Four-state reset check bench

`timescale 1ns/1ps

module reset_x_tb;

  reg clk_core = 1'b0;
  reg clk_ring = 1'b0;
  reg rst_core_n = 1'b0;
  reg rst_ring_n = 1'b0;

  // data inputs stay unknown; handshake and test inputs are driven
  reg  [39:0] host_addr = 40'bx;
  reg  [11:0] host_tag = 12'bx;
  reg  [11:0] fill_frame = 12'bx;
  reg  [15:0] ring_data = 16'bx;
  reg  [103:0] scan_in = 104'bx;

  wire        host0_req_ready;
  wire        host1_req_ready;
  wire        host0_rsp_valid;
  wire        host1_rsp_valid;
  wire [11:0] host0_rsp_tag;
  wire [11:0] host1_rsp_tag;
  wire [11:0] host0_rsp_frame;
  wire [11:0] host1_rsp_frame;
  wire        host0_rsp_hit;
  wire        host1_rsp_hit;
  wire        victim0_valid;
  wire        victim1_valid;
  wire [47:0] victim0_record;
  wire [47:0] victim1_record;
  wire        fill0_ready;
  wire        fill1_ready;
  wire        ring_out_valid;
  wire [15:0] ring_out_data;
  wire [103:0] scan_out;
  wire        bist_done;
  wire        bist_fail;

  pre_top dut (
    .clk_core       (clk_core),
    .clk_ring       (clk_ring),
    .rst_core_n     (rst_core_n),
    .rst_ring_n     (rst_ring_n),
    .host0_req_valid(1'b0),
    .host0_req_ready(host0_req_ready),
    .host0_req_addr (host_addr),
    .host0_req_tag  (host_tag),
    .host0_rsp_valid(host0_rsp_valid),
    .host0_rsp_ready(1'b1),
    .host0_rsp_tag  (host0_rsp_tag),
    .host0_rsp_frame(host0_rsp_frame),
    .host0_rsp_hit  (host0_rsp_hit),
    .host1_req_valid(1'b0),
    .host1_req_ready(host1_req_ready),
    .host1_req_addr (host_addr),
    .host1_req_tag  (host_tag),
    .host1_rsp_valid(host1_rsp_valid),
    .host1_rsp_ready(1'b1),
    .host1_rsp_tag  (host1_rsp_tag),
    .host1_rsp_frame(host1_rsp_frame),
    .host1_rsp_hit  (host1_rsp_hit),
    .victim0_valid  (victim0_valid),
    .victim0_ready  (1'b1),
    .victim0_record (victim0_record),
    .victim1_valid  (victim1_valid),
    .victim1_ready  (1'b1),
    .victim1_record (victim1_record),
    .fill0_valid    (1'b0),
    .fill0_ready    (fill0_ready),
    .fill0_frame    (fill_frame),
    .fill1_valid    (1'b0),
    .fill1_ready    (fill1_ready),
    .fill1_frame    (fill_frame),
    .ring_in_valid  (1'b0),
    .ring_in_data   (ring_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .bist_en        (1'b0),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  always #0.5555 clk_core = ~clk_core;
  always #4 clk_ring = ~clk_ring;

  wire [10:0] controls = {host0_req_ready, host1_req_ready, host0_rsp_valid, host1_rsp_valid,
                          victim0_valid, victim1_valid, fill0_ready, fill1_ready,
                          ring_out_valid, bist_done, bist_fail};

  integer cycle;
  integer unknown;

  initial begin
    unknown = 0;

    // hold both resets for 10 ring cycles
    #80;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    $display("reset released after 80 ns");

    // check every core cycle through initialisation and beyond
    for (cycle = 0; cycle < 600; cycle = cycle + 1) begin
      @(negedge clk_core);
      if (cycle % 100 == 0) begin
        $display("cycle %0d of 600", cycle);
        $fflush;
      end
      if (cycle >= 8 && ^controls === 1'bx) begin
        if (unknown < 10) begin
          $display("unknown control output %b in cycle %0d after reset", controls, cycle);
        end
        unknown = unknown + 1;
      end
    end

    if (unknown == 0) begin
      $display("RESET X CHECK PASS: no control output unknown from 8 core cycles after reset to cycle 600");
    end else begin
      $display("RESET X CHECK FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
