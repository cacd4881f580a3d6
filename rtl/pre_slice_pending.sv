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
  input  logic                          alloc_t2,

  // resident hit that moves a node from T1 to T2
  input  logic                          promote_valid,
  input  logic [8:0]                    promote_frame,

  // fills taken at the slice ports
  input  logic                          fill0_take,
  input  logic [8:0]                    fill0_frame,
  input  logic                          fill1_take,
  input  logic [8:0]                    fill1_frame,

  output logic [PENDING_FILLS-1:0]      entry_valid,
  output logic [PENDING_FILLS-1:0][8:0] entry_frame,
  output logic [5:0]                    count,
  output logic [5:0]                    count_t1,
  output logic [5:0]                    count_t2,
  output logic                          retiring_t1,
  output logic                          retiring_t2,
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
  logic                          alloc_t2_q;
  logic                          allocated_t1;
  logic                          allocated_t2;
  logic [PENDING_FILLS-1:0]      entry_t2;
  logic [PENDING_FILLS-1:0]      promote;
  logic                          promoted;
  logic [1:0]                    retire_t1;
  logic [1:0]                    retire_t2;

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
    allocated_t1 = allocated & ~alloc_t2_q;
    allocated_t2 = allocated & alloc_t2_q;
    retire_t1 = 2'(|(match0 & ~entry_t2)) + 2'(|(match1 & ~entry_t2));
    retire_t2 = 2'(|(match0 & entry_t2)) + 2'(|(match1 & entry_t2));
    retiring_t1 = |(retire & ~entry_t2);
    retiring_t2 = |(retire & entry_t2);
  end

  // find the promoted node's entry, unless its fill retires it now
  always_comb begin
    for (int i = 0; i < PENDING_FILLS; i++) begin
      promote[i] = promote_valid & entry_valid[i] & ~retire[i] & ~entry_t2[i] & (entry_frame[i] == promote_frame);
    end
    promoted = |promote;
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

  // Count the entries of each resident list, so that the decision knows a list whose every entry is pending.
  // A pending node changes list only on a resident hit in T1, which moves it to T2. Every free entry takes the
  // list of the request at the decision stage, so that the list bits stay off the decision's timing path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_t2 <= '0;
      alloc_t2_q <= 1'b0;
      count_t1 <= '0;
      count_t2 <= '0;
    end else begin
      entry_t2 <= ((entry_t2 | promote) & entry_valid) | ({PENDING_FILLS{alloc_t2}} & ~entry_valid);
      alloc_t2_q <= alloc_t2;
      count_t1 <= count_t1 + 6'(allocated_t1) - 6'(retire_t1) - 6'(promoted);
      count_t2 <= count_t2 + 6'(allocated_t2) - 6'(retire_t2) + 6'(promoted);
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
