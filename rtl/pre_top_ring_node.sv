// Register ring node

module pre_top_ring_node
  import pre_pkg::*;
(
  input  logic                     clk_ring,
  input  logic                     rst_n,
  input  logic                     core_in_reset,

  // ring
  input  logic                     ring_in_valid,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,

  // crossing to the core side
  output logic                     request_toggle,
  output logic                     hold_write,
  output logic [REG_ADDR_BITS-1:0] hold_addr,
  output logic [REG_DATA_BITS-1:0] hold_wdata,
  input  logic                     acknowledge_toggle,
  input  logic                     acknowledge_ok,
  input  logic [REG_DATA_BITS-1:0] acknowledge_rdata
);

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_DATA,
    NODE_REQUEST,
    NODE_WAIT,
    NODE_RESPOND,
    NODE_EMIT
  } node_state_t;

  typedef struct packed {
    logic                 header;
    logic [RING_BITS-1:0] data;
  } flit_t;

  logic                 in_valid_q;
  logic [RING_BITS-1:0] in_data_q;
  logic                 in_follow_q;
  logic                 in_header;
  logic                 engine_header;
  logic                 can_take;
  logic                 take;
  logic                 refuse;
  logic                 forward_valid;
  flit_t                forward;
  node_state_t          state_q;
  logic                 request_q;
  logic                 acknowledge_sync;
  logic [RING_BITS-1:0] hold_header_q;
  logic [RING_BITS-1:0] hold_data_q;
  logic [1:0]           queue_count_q;
  flit_t                queue_head_q;
  flit_t                queue_tail_q;
  logic                 out_valid_q;
  logic                 out_header_q;
  logic [RING_BITS-1:0] out_data_q;
  logic                 emit_start;
  logic                 emitting;
  logic                 dequeue;
  logic                 enqueue;

  // register the ring input and mark the flit after a header as data
  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
      in_follow_q <= 1'b0;
    end else begin
      in_valid_q <= ring_in_valid;
      in_follow_q <= in_header;
    end
  end

  always_ff @(posedge clk_ring) begin
    in_data_q <= ring_in_data;
  end

  assign in_header = in_valid_q && !in_follow_q;

  // take a new packet for this node, or send it on not done
  assign engine_header = in_header
                      && (in_data_q[15:12] == RING_NODE_ID)
                      && (in_data_q[10:9] == RING_STATUS_NEW);
  assign can_take = (state_q == NODE_IDLE) && !core_in_reset && (request_q == acknowledge_sync);
  assign take = engine_header && can_take;
  assign refuse = engine_header && !can_take;

  assign forward_valid = in_valid_q && !take && (state_q != NODE_DATA);
  assign forward.header = in_header;
  assign forward.data = refuse ? {in_data_q[15:11], RING_STATUS_NOT_DONE, in_data_q[8:0]} : in_data_q;

  // synchronise the acknowledge toggle
  pre_sync u_acknowledge_sync (
    .clk  (clk_ring),
    .rst_n(1'b1),
    .d    (acknowledge_toggle),
    .q    (acknowledge_sync)
  );

  // handle the held packet
  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      state_q <= NODE_IDLE;
      request_q <= 1'b0;
    end else begin
      case (state_q)
        NODE_IDLE: begin
          if (take) begin
            state_q <= NODE_DATA;
          end
        end
        NODE_DATA: begin
          state_q <= in_valid_q ? NODE_REQUEST : NODE_IDLE;
        end
        NODE_REQUEST: begin
          if (core_in_reset) begin
            state_q <= NODE_RESPOND;
          end else begin
            request_q <= !request_q;
            state_q <= NODE_WAIT;
          end
        end
        NODE_WAIT: begin
          if (acknowledge_sync == request_q) begin
            state_q <= NODE_RESPOND;
          end
        end
        NODE_RESPOND: begin
          if (emit_start) begin
            state_q <= NODE_EMIT;
          end
        end
        NODE_EMIT: begin
          state_q <= NODE_IDLE;
        end
        default: begin
          state_q <= NODE_IDLE;
        end
      endcase
    end
  end

  // Held packet. The core side reads it only while the request is open,
  // so it is loaded only before the request and after the acknowledge.
  always_ff @(posedge clk_ring) begin
    if (state_q == NODE_IDLE && take) begin
      hold_header_q <= in_data_q;
    end
    if (state_q == NODE_DATA) begin
      hold_data_q <= in_data_q;
    end
    if (state_q == NODE_REQUEST && core_in_reset) begin
      hold_header_q[10:9] <= RING_STATUS_NOT_DONE;
    end
    if (state_q == NODE_WAIT && acknowledge_sync == request_q) begin
      hold_header_q[10:9] <= acknowledge_ok ? RING_STATUS_DONE : RING_STATUS_NOT_DONE;
      hold_data_q <= acknowledge_rdata;
    end
  end

  assign request_toggle = request_q;
  assign hold_write = hold_header_q[11];
  assign hold_addr = hold_header_q[7:0];
  assign hold_wdata = hold_data_q;

  // emit the answer at a packet boundary of the outgoing stream while no flit waits
  assign emit_start = (state_q == NODE_RESPOND) && (queue_count_q == 2'd0) && !(out_valid_q && out_header_q);
  assign emitting = emit_start || (state_q == NODE_EMIT);
  assign dequeue = !emitting && (queue_count_q != 2'd0);
  assign enqueue = forward_valid && (emitting || (queue_count_q != 2'd0));

  // queue passing flits while the answer goes out
  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
    end else if (enqueue && !dequeue) begin
      queue_count_q <= queue_count_q + 2'd1;
    end else if (dequeue && !enqueue) begin
      queue_count_q <= queue_count_q - 2'd1;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (dequeue) begin
      queue_head_q <= (enqueue && queue_count_q == 2'd1) ? forward : queue_tail_q;
      queue_tail_q <= forward;
    end else if (enqueue) begin
      if (queue_count_q == 2'd0) begin
        queue_head_q <= forward;
      end else begin
        queue_tail_q <= forward;
      end
    end
  end

  // drive ring_out from a register
  always_ff @(posedge clk_ring) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_header_q <= 1'b0;
    end else if (emit_start) begin
      out_valid_q <= 1'b1;
      out_header_q <= 1'b1;
    end else if (state_q == NODE_EMIT) begin
      out_valid_q <= 1'b1;
      out_header_q <= 1'b0;
    end else if (queue_count_q != 2'd0) begin
      out_valid_q <= 1'b1;
      out_header_q <= queue_head_q.header;
    end else begin
      out_valid_q <= forward_valid;
      out_header_q <= forward.header;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (emit_start) begin
      out_data_q <= hold_header_q;
    end else if (state_q == NODE_EMIT) begin
      out_data_q <= hold_data_q;
    end else if (queue_count_q != 2'd0) begin
      out_data_q <= queue_head_q.data;
    end else begin
      out_data_q <= forward.data;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data = out_data_q;

endmodule
