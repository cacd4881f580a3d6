// Host request port

module pre_top_host_port
  import pre_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     block,

  // host link
  input  logic                     req_valid,
  output logic                     req_ready,
  // the offset inside a segment is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_BITS-1:0]     req_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [HOST_TAG_BITS-1:0] req_tag,

  // head request towards the slice columns, and the entries they free
  output logic                     head_valid,
  output logic [SLICES-1:0]        head_slice,
  output logic [SET_BITS-1:0]      head_set,
  output logic [DTAG_BITS-1:0]     head_tag,
  output logic [HOST_TAG_BITS-1:0] head_host_tag,
  input  logic [SLICES-1:0]        slice_credit,
  output logic                     empty
);

  typedef struct packed {
    logic [SLICES-1:0]        slice;
    logic [SET_BITS-1:0]      set;
    logic [DTAG_BITS-1:0]     tag;
    logic [HOST_TAG_BITS-1:0] host_tag;
  } request_t;

  logic [SEGMENT_BITS-1:0] segment;
  logic [DTAG_BITS-1:0]    segment_tag;
  logic [9:0]              set_and_slice;
  request_t                incoming;
  request_t                head_q;
  request_t                skid_q;
  logic                    head_valid_q;
  logic                    skid_valid_q;
  logic                    accept;
  logic                    head_free;
  logic                    head_taken;
  logic [SLICES-1:0]       credit_q;
  logic [SLICES-1:0]       has_credit;
  logic [SLICES-1:0]       sent;

  // hash the segment before the port register
  assign segment = req_addr[ADDR_BITS-1:ADDR_BITS-SEGMENT_BITS];
  assign segment_tag = segment[SEGMENT_BITS-1:10];
  assign set_and_slice = segment[9:0] ^ tag_mix(segment_tag);

  always_comb begin
    incoming.slice = '0;
    incoming.slice[set_and_slice[SLICE_BITS-1:0]] = 1'b1;
    incoming.set = set_and_slice[9:SLICE_BITS];
    incoming.tag = segment_tag;
    incoming.host_tag = req_tag;
  end

  // Send the head while its column's entry for this port is free. A credit that the column returns arrives
  // from a register there and is spent in the same cycle, so head_taken crosses the spine once, never there
  // and back.
  assign has_credit = credit_q | slice_credit;
  assign head_taken = head_valid_q && |(head_q.slice & has_credit);
  assign sent = head_taken ? head_q.slice : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '1;
    end else begin
      credit_q <= has_credit & ~sent;
    end
  end

  // hold requests in the port register and a skid entry, so ready comes from flops
  assign req_ready = !skid_valid_q && !block;
  assign accept = req_valid && req_ready;
  assign head_free = !head_valid_q || head_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= skid_valid_q || accept;
      skid_valid_q <= 1'b0;
    end else if (accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  // The skid entry copies every request while it is empty, so its enable waits for no credit from the spine.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_q <= skid_valid_q ? skid_q : incoming;
    end
    if (!skid_valid_q) begin
      skid_q <= incoming;
    end
  end

  assign head_valid = head_valid_q;
  assign head_slice = head_q.slice;
  assign head_set = head_q.set;
  assign head_tag = head_q.tag;
  assign head_host_tag = head_q.host_tag;
  assign empty = !head_valid_q && !skid_valid_q;

endmodule
