// Request distribution for one slice

module pre_top_distribute
  import pre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // head requests of both host ports
  input  logic [1:0]                    port_valid,
  input  logic [1:0]                    port_select,
  input  logic [1:0][SET_BITS-1:0]      port_set,
  input  logic [1:0][DTAG_BITS-1:0]     port_tag,
  input  logic [1:0][HOST_TAG_BITS-1:0] port_host_tag,
  output logic [1:0]                    port_taken,

  // slice request link
  output logic                          req_valid,
  input  logic                          req_ready,
  output logic [SET_BITS-1:0]           req_set,
  output logic [DTAG_BITS-1:0]          req_tag,
  output logic                          req_port,
  output logic [HOST_TAG_BITS-1:0]      req_host_tag,
  output logic                          empty
);

  typedef struct packed {
    logic [SET_BITS-1:0]      set;
    logic [DTAG_BITS-1:0]     tag;
    logic                     port;
    logic [HOST_TAG_BITS-1:0] host_tag;
  } request_t;

  logic [1:0] request;
  logic [1:0] grant;
  logic       can_take;
  logic       load;
  request_t   incoming;
  request_t   head_q;
  request_t   skid_q;
  logic       head_valid_q;
  logic       skid_valid_q;
  logic       head_free;

  // arbitrate between the ports while the skid entry is free
  assign request = port_valid & port_select;
  assign can_take = !skid_valid_q;

  pre_top_round_robin #(
    .WIDTH(2)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(request),
    .enable (can_take),
    .grant  (grant)
  );

  assign port_taken = grant;
  assign load = |grant;

  always_comb begin
    incoming.port = grant[1];
    incoming.set = grant[1] ? port_set[1] : port_set[0];
    incoming.tag = grant[1] ? port_tag[1] : port_tag[0];
    incoming.host_tag = grant[1] ? port_host_tag[1] : port_host_tag[0];
  end

  // register the request at the slice column, with a skid entry
  assign head_free = !head_valid_q || req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (head_free) begin
      head_valid_q <= skid_valid_q || load;
      skid_valid_q <= 1'b0;
    end else if (load) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_q <= skid_valid_q ? skid_q : incoming;
    end
    if (!head_free && load) begin
      skid_q <= incoming;
    end
  end

  assign req_valid = head_valid_q;
  assign req_set = head_q.set;
  assign req_tag = head_q.tag;
  assign req_port = head_q.port;
  assign req_host_tag = head_q.host_tag;
  assign empty = !head_valid_q && !skid_valid_q;

endmodule
