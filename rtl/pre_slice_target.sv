// Target adaptation

module pre_slice_target
  import pre_slice_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [9:0] t1_count,
  input  logic [9:0] b1_count,
  input  logic [9:0] b2_count,
  input  logic       p_load,
  input  logic [9:0] p_value,

  output logic [9:0] p,
  output logic [9:0] p_up,
  output logic [9:0] p_down,
  output logic       named_miss,
  output logic       named_b1,
  output logic       named_b2
);

  logic [3:0]         lg_b1;
  logic [3:0]         lg_b2;
  logic [9:0]         step_up;
  logic [9:0]         step_down;
  logic signed [11:0] margin;
  logic               t1_any;
  logic [10:0]        sum_up;
  logic [10:0]        sum_down;

  assign lg_b1 = leading_one(b1_count);
  assign lg_b2 = leading_one(b2_count);

  // Two registered steps; decisions that use them wait for quiet cycles. Because |T1| is at most 512,
  // |T1| > min(512, p + step) is the same as |T1| - p > step, and |T1| >= max(0, p - step) is the
  // same as |T1| - p >= -step, so the clipped targets are not needed for the list choice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p <= '0;
      step_up <= 10'd1;
      step_down <= 10'd1;
      margin <= '0;
      t1_any <= 1'b0;
      p_up <= '0;
      p_down <= '0;
      named_miss <= 1'b0;
      named_b1 <= 1'b0;
      named_b2 <= 1'b0;
    end else begin
      if (p_load) begin
        p <= p_value;
      end

      // power-of-two steps from the ghost list sizes, and T1 against p
      step_up <= (lg_b2 > lg_b1) ? (10'd1 << (lg_b2 - lg_b1)) : 10'd1;
      step_down <= (lg_b1 > lg_b2) ? (10'd1 << (lg_b1 - lg_b2)) : 10'd1;
      margin <= $signed({2'b00, t1_count}) - $signed({2'b00, p});
      t1_any <= t1_count != 10'd0;

      // clipped targets after a B1 or B2 hit
      p_up <= (sum_up > 11'd512) ? 10'd512 : sum_up[9:0];
      p_down <= sum_down[10] ? 10'd0 : sum_down[9:0];

      // list named by REPLACE for each rule
      named_miss <= t1_any && (margin > 12'sd0);
      named_b1 <= t1_any && (margin > $signed({2'b00, step_up}));
      named_b2 <= t1_any && (margin >= -$signed({2'b00, step_down}));
    end
  end

  assign sum_up = {1'b0, p} + {1'b0, step_up};
  assign sum_down = {1'b0, p} - {1'b0, step_down};

endmodule
