// Response merge for one host port

module pre_top_merge
  import pre_pkg::*;
#(
  parameter logic PORT = 1'b0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // heads of the slices' response buffers
  input  logic [SLICES-1:0]                    slice_valid,
  input  logic [SLICES-1:0]                    slice_port,
  input  logic [SLICES-1:0][HOST_TAG_BITS-1:0] slice_host_tag,
  input  logic [SLICES-1:0][LOCAL_FRAME_BITS-1:0] slice_frame,
  input  logic [SLICES-1:0]                    slice_hit,
  output logic [SLICES-1:0]                    slice_taken,

  // host response link
  output logic                                 rsp_valid,
  input  logic                                 rsp_ready,
  output logic [HOST_TAG_BITS-1:0]             rsp_tag,
  output logic [FRAME_BITS-1:0]                rsp_frame,
  output logic                                 rsp_hit
);

  typedef struct packed {
    logic [HOST_TAG_BITS-1:0] host_tag;
    logic [FRAME_BITS-1:0]    frame;
    logic                     hit;
  } response_t;

  logic [SLICES-1:0]    request;
  logic [SLICES-1:0]    grant;
  logic [SLICE_BITS-1:0] winner;
  response_t            selected;
  response_t            out_q;
  response_t            skid_q;
  logic                 out_valid_q;
  logic                 skid_valid_q;
  logic                 load;
  logic                 out_free;

  // arbitrate among the buffer heads that answer this port while the skid entry is free
  assign request = slice_valid & (PORT ? slice_port : ~slice_port);

  pre_top_round_robin #(
    .WIDTH(SLICES)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(request),
    .enable (!skid_valid_q),
    .grant  (grant)
  );

  assign slice_taken = grant;
  assign load = |grant;

  // select the winner and add its slice number to the frame
  always_comb begin
    winner = '0;
    selected = '0;
    for (int n = 0; n < SLICES; n++) begin
      if (grant[n]) begin
        winner = winner | SLICE_BITS'(n);
        selected.host_tag = selected.host_tag | slice_host_tag[n];
        selected.frame[LOCAL_FRAME_BITS-1:0] = selected.frame[LOCAL_FRAME_BITS-1:0] | slice_frame[n];
        selected.hit = selected.hit | slice_hit[n];
      end
    end
    selected.frame[FRAME_BITS-1:LOCAL_FRAME_BITS] = winner;
  end

  // drive the host from an output register with a skid entry, so the arbiter never waits on rsp_ready
  assign out_free = !out_valid_q || rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (out_free) begin
      out_valid_q <= skid_valid_q || load;
      skid_valid_q <= 1'b0;
    end else if (load) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      out_q <= skid_valid_q ? skid_q : selected;
    end
    if (!out_free && load) begin
      skid_q <= selected;
    end
  end

  assign rsp_valid = out_valid_q;
  assign rsp_tag = out_q.host_tag;
  assign rsp_frame = out_q.frame;
  assign rsp_hit = out_q.hit;

endmodule
