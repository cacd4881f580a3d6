// Two-entry link buffer

module pre_top_link_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // link from the slice
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  // head of the buffer
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             pop
);

  logic [WIDTH-1:0] head_q;
  logic [WIDTH-1:0] spare_q;
  logic             head_valid_q;
  logic             spare_valid_q;
  logic             push;
  logic             head_free;

  // accept while the spare entry is free, so in_ready comes from a flop
  assign in_ready = !spare_valid_q;
  assign push = in_valid && !spare_valid_q;
  assign head_free = !head_valid_q || pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= spare_valid_q || push;
      spare_valid_q <= 1'b0;
    end else if (push) begin
      spare_valid_q <= 1'b1;
    end
  end

  // move the spare entry up, or park a transfer that finds the head held
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_q <= spare_valid_q ? spare_q : in_data;
    end
    if (!head_free && !spare_valid_q) begin
      spare_q <= in_data;
    end
  end

  assign out_valid = head_valid_q;
  assign out_data = head_q;

endmodule
