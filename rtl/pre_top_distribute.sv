// Request distribution for one slice

module pre_top_distribute
  import pre_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // head requests of both host ports, and the entries freed for each
  input  logic [1:0]                    port_valid,
  input  logic [1:0]                    port_select,
  input  logic [1:0][SET_BITS-1:0]      port_set,
  input  logic [1:0][DTAG_BITS-1:0]     port_tag,
  input  logic [1:0][HOST_TAG_BITS-1:0] port_host_tag,
  output logic [1:0]                    port_credit,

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
    logic [HOST_TAG_BITS-1:0] host_tag;
  } request_t;

  request_t [1:0] entry_q;
  logic [1:0]     entry_valid_q;
  logic [1:0]     credit_q;
  logic           turn_q;
  request_t       head_q;
  logic           head_port_q;
  logic           head_valid_q;
  request_t [1:0] incoming;
  request_t [1:0] candidate;
  logic [1:0]     arriving;
  logic [1:0]     offered;
  logic [1:0]     grant;
  logic [1:0]     taken;
  logic           head_free;

  // Take a port's head while the port's entry is free. The host port decides the same from its credit and
  // this unit's credit register, which together are set exactly when the entry is free.
  for (genvar p = 0; p < 2; p++) begin : g_port
    assign arriving[p] = port_valid[p] && port_select[p] && !entry_valid_q[p];
    assign incoming[p] = '{set: port_set[p], tag: port_tag[p], host_tag: port_host_tag[p]};
    assign offered[p] = entry_valid_q[p] || arriving[p];
    assign candidate[p] = entry_valid_q[p] ? entry_q[p] : incoming[p];
  end

  // alternate between the ports while both offer a request
  assign grant[1] = offered[1] && (turn_q || !offered[0]);
  assign grant[0] = offered[0] && !grant[1];

  // load the slice's register from the winner, past the entry when it is empty
  assign head_free = !head_valid_q || req_ready;
  assign taken = head_free ? grant : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_q <= '0;
      credit_q <= '0;
      turn_q <= 1'b0;
      head_valid_q <= 1'b0;
    end else begin
      entry_valid_q <= (entry_valid_q | arriving) & ~taken;
      credit_q <= taken;
      if (|taken) begin
        turn_q <= taken[0];
      end
      if (head_free) begin
        head_valid_q <= |offered;
      end
    end
  end

  // An arriving request is written into its entry even when it goes straight on, so that the entry's enable
  // waits for no slice ready.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (arriving[p]) begin
        entry_q[p] <= incoming[p];
      end
    end
    if (head_free) begin
      head_q <= grant[1] ? candidate[1] : candidate[0];
      head_port_q <= grant[1];
    end
  end

  assign port_credit = credit_q;
  assign req_valid = head_valid_q;
  assign req_set = head_q.set;
  assign req_tag = head_q.tag;
  assign req_port = head_port_q;
  assign req_host_tag = head_q.host_tag;
  assign empty = !head_valid_q && !(|entry_valid_q);

endmodule
