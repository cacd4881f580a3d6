// Pending-fill table

module pre_slice_pending
  import pre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,

  // allocation by a decision
  input  logic                          alloc_valid,
  input  logic [8:0]                    alloc_frame,

  // fills taken at the slice ports
  input  logic                          fill0_take,
  input  logic [8:0]                    fill0_frame,
  input  logic                          fill1_take,
  input  logic [8:0]                    fill1_frame,

  output logic [PENDING_FILLS-1:0]      entry_valid,
  output logic [PENDING_FILLS-1:0][8:0] entry_frame,
  output logic [5:0]                    count,
  output logic [1:0]                    ev_fill,
  output logic [1:0]                    ev_stray,
  output logic                          fills_idle
);

  logic                          fill0_valid_q;
  logic                          fill1_valid_q;
  logic [8:0]                    fill0_frame_q;
  logic [8:0]                    fill1_frame_q;
  logic [PENDING_FILLS-1:0]      match0;
  logic [PENDING_FILLS-1:0]      match1;
  logic [PENDING_FILLS-1:0]      retire;
  logic [PENDING_FILLS-1:0]      alloc_select;
  logic                          frame_enable;
  logic                          frame_clk;
  logic [5:0]                    retire_count;
  logic                          allocated;

  // register the fills
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill0_valid_q <= 1'b0;
      fill1_valid_q <= 1'b0;
      fill0_frame_q <= '0;
      fill1_frame_q <= '0;
    end else begin
      fill0_valid_q <= fill0_take;
      fill1_valid_q <= fill1_take;
      fill0_frame_q <= fill0_frame;
      fill1_frame_q <= fill1_frame;
    end
  end

  // match fills against the table; a second fill for the same entry counts as stray
  always_comb begin
    for (int i = 0; i < PENDING_FILLS; i++) begin
      match0[i] = fill0_valid_q & entry_valid[i] & (entry_frame[i] == fill0_frame_q);
      match1[i] = fill1_valid_q & entry_valid[i] & (entry_frame[i] == fill1_frame_q) & ~match0[i];
    end
    retire = match0 | match1;
    ev_fill[0] = |match0;
    ev_fill[1] = |match1;
    ev_stray[0] = fill0_valid_q & ~(|match0);
    ev_stray[1] = fill1_valid_q & ~(|match1);
    retire_count = 6'(ev_fill[0]) + 6'(ev_fill[1]);
  end

  // pick the lowest free entry
  always_comb begin
    alloc_select = '0;
    for (int i = PENDING_FILLS - 1; i >= 0; i--) begin
      if (!entry_valid[i]) begin
        alloc_select = '0;
        alloc_select[i] = alloc_valid;
      end
    end
  end

  // update valid bits at once, the count a cycle later; no decision reads it in the cycle after one
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      allocated <= 1'b0;
      count <= '0;
    end else begin
      entry_valid <= (entry_valid & ~retire) | alloc_select;
      allocated <= alloc_valid;
      count <= count + 6'(allocated) - retire_count;
    end
  end

  // frames change only on allocation
  assign frame_enable = alloc_valid | ~rst_n;

  pre_clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (frame_enable),
    .test_enable(test_enable),
    .gated_clk  (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (!rst_n) begin
      entry_frame <= '0;
    end else begin
      for (int i = 0; i < PENDING_FILLS; i++) begin
        if (alloc_select[i]) begin
          entry_frame[i] <= alloc_frame;
        end
      end
    end
  end

  assign fills_idle = ~fill0_valid_q & ~fill1_valid_q;

endmodule
