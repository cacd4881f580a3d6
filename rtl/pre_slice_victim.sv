// Victim walk

module pre_slice_victim
  import pre_pkg::*;
  import pre_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // resident list tails
  input  ptr_t [3:0]                    tail,
  input  node_t [3:0]                   tail_word,

  // pending-fill table
  input  logic [PENDING_FILLS-1:0]      entry_valid,
  input  logic [PENDING_FILLS-1:0][8:0] entry_frame,

  output logic                          tail_pending_t1,
  output logic                          tail_pending_t2,

  // walk from the LRU end of one list, then optionally the other
  input  logic                          walk_start,
  input  logic [1:0]                    walk_first,
  input  logic                          walk_second,
  input  logic                          walk_clear,
  output logic                          walk_busy,
  output logic                          walk_done,
  output logic [1:0]                    walk_list,
  output logic [9:0]                    walk_node,
  output node_t                         walk_word,

  // node reads through the sequencer
  output logic                          walk_read,
  output logic [9:0]                    walk_read_node,
  input  logic                          walk_data_valid,
  input  node_t                         walk_data
);

  typedef enum logic [1:0] {
    WALK_IDLE = 2'd0,
    WALK_CHECK = 2'd1,
    WALK_READ = 2'd2,
    WALK_DONE = 2'd3
  } walk_t;

  (* fsm_encoding = "none" *) walk_t state;
  logic  second;
  logic  current_pending;

  // flags for the decision, one cycle behind the tails
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pending_t1 <= 1'b0;
      tail_pending_t2 <= 1'b0;
    end else begin
      tail_pending_t1 <= ~tail[LIST_T1].none & is_pending(tail[LIST_T1].id, entry_valid, entry_frame);
      tail_pending_t2 <= ~tail[LIST_T2].none & is_pending(tail[LIST_T2].id, entry_valid, entry_frame);
    end
  end

  assign current_pending = is_pending(walk_node, entry_valid, entry_frame);
  assign walk_busy = (state == WALK_CHECK) || (state == WALK_READ);
  assign walk_done = (state == WALK_DONE);
  assign walk_read = (state == WALK_CHECK) && current_pending && !walk_word.prev.none;
  assign walk_read_node = walk_word.prev.id;

  // step towards the head until a node without a fill in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WALK_IDLE;
      second <= 1'b0;
      walk_list <= '0;
      walk_node <= '0;
      walk_word <= '0;
    end else if (walk_clear) begin
      state <= WALK_IDLE;
    end else begin
      case (state)
        WALK_IDLE: begin
          if (walk_start) begin
            state <= WALK_CHECK;
            second <= walk_second;
            walk_list <= walk_first;
            walk_node <= tail[walk_first].id;
            walk_word <= tail_word[walk_first];
          end
        end
        WALK_CHECK: begin
          if (!current_pending) begin
            state <= WALK_DONE;
          end else if (!walk_word.prev.none) begin
            state <= WALK_READ;
            walk_node <= walk_word.prev.id;
          end else if (second) begin
            second <= 1'b0;
            walk_list <= (walk_list == LIST_T1) ? LIST_T2 : LIST_T1;
            walk_node <= tail[(walk_list == LIST_T1) ? LIST_T2 : LIST_T1].id;
            walk_word <= tail_word[(walk_list == LIST_T1) ? LIST_T2 : LIST_T1];
          end else begin
            // every entry pending: give up, the decision starts again
            state <= WALK_IDLE;
          end
        end
        WALK_READ: begin
          if (walk_data_valid) begin
            state <= WALK_CHECK;
            walk_word <= walk_data;
          end
        end
        default: begin
        end
      endcase
    end
  end

endmodule
