// Round-robin arbiter

module pre_top_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask_q;
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] above_winner;

  // pick the lowest request at or above the pointer, else the lowest of all
  assign masked_request = request & priority_mask_q;

  always_comb begin
    logic masked_found;
    logic plain_found;
    masked_found = 1'b0;
    plain_found = 1'b0;
    masked_grant = '0;
    plain_grant = '0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_grant[i] = masked_request[i] & !masked_found;
      masked_found = masked_found | masked_request[i];
      plain_grant[i] = request[i] & !plain_found;
      plain_found = plain_found | request[i];
    end
  end

  assign grant = enable ? ((|masked_request) ? masked_grant : plain_grant) : '0;

  // move the pointer past the winner
  always_comb begin
    logic seen;
    seen = 1'b0;
    above_winner = '0;
    for (int i = 0; i < WIDTH; i++) begin
      above_winner[i] = seen;
      seen = seen | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask_q <= '1;
    end else if (|grant) begin
      priority_mask_q <= above_winner;
    end
  end

endmodule
