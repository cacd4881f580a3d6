// Register access on the core side

module pre_top_ring_core
  import pre_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 ring_in_reset,

  // crossing from the ring node
  input  logic                                 request_toggle,
  input  logic                                 hold_write,
  input  logic [REG_ADDR_BITS-1:0]             hold_addr,
  input  logic [REG_DATA_BITS-1:0]             hold_wdata,
  output logic                                 acknowledge_toggle,
  output logic                                 acknowledge_ok,
  output logic [REG_DATA_BITS-1:0]             acknowledge_rdata,

  // register bus to the slices
  output logic [SLICES-1:0]                    reg_valid,
  output logic                                 reg_write,
  output logic [SLICE_REG_BITS-1:0]            reg_addr,
  output logic [REG_DATA_BITS-1:0]             reg_wdata,
  input  logic [SLICES-1:0]                    reg_ack,
  input  logic [SLICES-1:0]                    reg_ok,
  input  logic [SLICES-1:0][REG_DATA_BITS-1:0] reg_rdata,

  // top registers
  input  logic [3:0]                           status,
  input  logic                                 hold_slices,
  output logic                                 bist_write
);

  logic                     request_sync;
  logic                     reset_seen;
  logic                     start;
  logic [1:0]               phase_q;
  logic                     access_write_q;
  logic [6:0]               access_addr_q;
  logic [REG_DATA_BITS-1:0] access_wdata_q;
  logic [SLICES-1:0]        slice_target_q;
  logic                     top_target_q;
  logic [SLICES-1:0]        reg_valid_q;
  logic                     top_valid_q;
  logic                     top_stage_valid_q;
  logic [REG_DATA_BITS-1:0] top_stage_rdata_q;
  logic                     top_ack_q;
  logic [REG_DATA_BITS-1:0] top_rdata_q;
  logic [REG_DATA_BITS-1:0] scratch_q;
  logic [REG_DATA_BITS-1:0] top_read;
  logic [SLICES-1:0]        slice_decode;
  logic                     answer_ok;
  logic [REG_DATA_BITS-1:0] answer_rdata;
  logic                     acknowledge_q;
  logic                     ok_q;
  logic [REG_DATA_BITS-1:0] rdata_q;

  // synchronise the request toggle
  pre_sync u_request_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (request_toggle),
    .q    (request_sync)
  );

  // start an access only while neither domain is in reset
  assign reset_seen = !rst_n || ring_in_reset;
  assign start = (phase_q == 2'd0) && !reset_seen && (request_sync != acknowledge_q);

  // decode the addressed slice
  always_comb begin
    slice_decode = '0;
    slice_decode[hold_addr[6:4]] = 1'b1;
  end

  // Access sequence. The bus strobe goes out at the start edge and every answer
  // is sampled three edges later, when the slices' reg_ack is valid. While a BIST
  // start waits for the request path to drain, no slice gets the strobe, so its
  // access is answered not done, as it is during the slice's own BIST run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
      reg_valid_q <= '0;
      top_valid_q <= 1'b0;
      slice_target_q <= '0;
      top_target_q <= 1'b0;
    end else begin
      reg_valid_q <= '0;
      top_valid_q <= 1'b0;
      if (start) begin
        phase_q <= 2'd1;
        slice_target_q <= hold_addr[7] ? slice_decode : '0;
        top_target_q <= !hold_addr[7];
        reg_valid_q <= (hold_addr[7] && !hold_slices) ? slice_decode : '0;
        top_valid_q <= !hold_addr[7];
      end else if (phase_q != 2'd0) begin
        phase_q <= phase_q + 2'd1;
      end
    end
  end

  // capture the held ring data once the request is seen
  always_ff @(posedge clk) begin
    if (start) begin
      access_write_q <= hold_write;
      access_addr_q <= hold_addr[6:0];
      access_wdata_q <= hold_wdata;
    end
  end

  assign reg_valid = reg_valid_q;
  assign reg_write = access_write_q;
  assign reg_addr = access_addr_q[SLICE_REG_BITS-1:0];
  assign reg_wdata = access_wdata_q;

  // answer the top registers with the slices' latency
  always_comb begin
    case (access_addr_q)
      7'h00: top_read = ENGINE_ID;
      7'h01: top_read = {12'd0, status};
      7'h03: top_read = scratch_q;
      default: top_read = '0;
    endcase
  end

  assign bist_write = top_valid_q && access_write_q && (access_addr_q == 7'h02) && access_wdata_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= '0;
      top_stage_valid_q <= 1'b0;
      top_ack_q <= 1'b0;
    end else begin
      if (top_valid_q && access_write_q && access_addr_q == 7'h03) begin
        scratch_q <= access_wdata_q;
      end
      top_stage_valid_q <= top_valid_q;
      top_ack_q <= top_stage_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    top_stage_rdata_q <= top_read;
    top_rdata_q <= top_stage_rdata_q;
  end

  // select the answer of the addressed register node
  always_comb begin
    answer_ok = top_target_q && top_ack_q;
    answer_rdata = top_target_q ? top_rdata_q : '0;
    for (int n = 0; n < SLICES; n++) begin
      if (slice_target_q[n]) begin
        answer_ok = answer_ok | (reg_ack[n] & reg_ok[n]);
        answer_rdata = answer_rdata | reg_rdata[n];
      end
    end
  end

  // Acknowledge. While either reset is seen it follows the request toggle, so no
  // open request survives a reset. Ok and the data flit to send back change only
  // together with it, because the ring node reads them after the synchronised toggle.
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      acknowledge_q <= request_sync;
      if (acknowledge_q != request_sync) begin
        ok_q <= 1'b0;
        rdata_q <= hold_wdata;
      end
    end else if (phase_q == 2'd3) begin
      acknowledge_q <= !acknowledge_q;
      ok_q <= answer_ok;
      rdata_q <= (answer_ok && !access_write_q) ? answer_rdata : access_wdata_q;
    end
  end

  assign acknowledge_toggle = acknowledge_q;
  assign acknowledge_ok = ok_q;
  assign acknowledge_rdata = rdata_q;

endmodule
