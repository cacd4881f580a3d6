// List-update sequencer

module pre_slice_sequencer
  import pre_pkg::*;
  import pre_slice_pkg::*;
#(
  parameter int BUNDLES = 4,
  parameter int HIT_DEPTH = 8,
  parameter int BANK_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // node that the request at L3 would unlink
  input  logic                          prefetch_valid,
  input  logic [9:0]                    prefetch_node,
  output logic                          drop_word_ready,
  output node_t                         prefetch_word,

  // bundle of the decision in this cycle
  input  logic                          bundle_write,
  input  bundle_t                       bundle,
  output logic                          room,
  output logic                          hit_room,
  output logic                          empty,

  // list ends for the decision
  output ptr_t [3:0]                    tail,
  output node_t [3:0]                   tail_word,
  output logic [3:0]                    tail_valid,
  output logic [9:0]                    free_top_id,
  output logic                          free_valid,

  // node reads for the victim walk
  input  logic                          walk_read,
  input  logic [9:0]                    walk_node,
  output logic                          walk_data_valid,
  output node_t                         walk_data,

  // node banks
  output logic [3:0]                    bank_enable,
  output logic [3:0]                    bank_write,
  output logic [3:0][7:0]               bank_addr,
  output logic [3:0][31:0]              bank_wdata,
  input  logic [3:0][31:0]              bank_rdata,

  output logic                          drained
);

  localparam int COUNT_BITS = $clog2(BUNDLES + 1);
  localparam int HIT_COUNT_BITS = $clog2(HIT_DEPTH + 1);
  localparam int HIT_POINTER_BITS = $clog2(HIT_DEPTH);
  localparam int BANK_COUNT_BITS = $clog2(BANK_DEPTH + 1);
  localparam int QUEUE_POINTER_BITS = $clog2(BANK_DEPTH);
  localparam int SLOTS = 7;

  // staging slots of one bundle's updates
  localparam int SLOT_RESIDENT_PREV = 0;
  localparam int SLOT_RESIDENT_NEXT = 1;
  localparam int SLOT_RESIDENT_PUSH = 2;
  localparam int SLOT_GHOST_PREV = 3;
  localparam int SLOT_GHOST_NEXT = 4;
  localparam int SLOT_GHOST_PUSH = 5;
  localparam int SLOT_FREE = 6;

  // state of a register copy of a node word
  typedef enum logic [1:0] {
    COPY_VALID = 2'd0,
    COPY_NEED = 2'd1,
    COPY_READING = 2'd2
  } copy_t;

  // who asked for a node read
  typedef enum logic [1:0] {
    CLIENT_TAIL = 2'd0,
    CLIENT_FREE = 2'd1,
    CLIENT_WALK = 2'd2,
    CLIENT_WORD = 2'd3
  } client_t;

  // a hit waiting behind a full bundle queue; the rest of its bundle is implied
  typedef struct packed {
    logic       list;
    logic [9:0] node;
    logic [9:0] location;
  } hit_t;

  // one list following a bundle
  typedef struct packed {
    ptr_t         head;
    node_t        head_word;
    logic         head_known;
    ptr_t         tail;
    node_t        tail_word;
    copy_t        tail_state;
    logic         moved;
    logic         loaded;
    node_update_t prev_update;
    node_update_t next_update;
    node_update_t displaced;
  } list_result_t;

  // list ends and the free stack
  ptr_t [3:0]                         head;
  node_t [3:0]                        head_word;
  logic [3:0]                         head_known;
  // keep synthesis from re-encoding these flags as state machines, which multiplies their logic
  (* fsm_encoding = "none" *) copy_t [3:0] tail_state;
  logic [3:0]                         tail_moved;
  ptr_t                               free_top;
  ptr_t                               free_next;
  (* fsm_encoding = "none" *) copy_t free_state;

  // word of the node at L3
  logic                               slot_busy;
  logic [9:0]                         slot_node;
  logic                               slot_word_valid;
  node_t                              slot_word;

  // bundle queue, oldest in entry 0
  bundle_t [BUNDLES-1:0]              entry;
  node_t [BUNDLES-1:0]                entry_word;
  // node of each held word, kept beside its bundle so that no compare waits for the side select
  logic [BUNDLES-1:0][9:0]            entry_node;
  (* fsm_encoding = "none" *) copy_t [BUNDLES-1:0] entry_state;
  logic [COUNT_BITS-1:0]              count;

  // Hits that find the bundle queue full wait here in decision order, without their words. A burst of hits on
  // one node bank can hold its bank queue full for some tens of cycles, and a hit waits here in 21 flops
  // against 160 for a bundle entry, which also holds the word and keeps it current.
  hit_t [HIT_DEPTH-1:0]               hit_entry;
  logic [HIT_COUNT_BITS-1:0]          hit_count;
  logic [HIT_POINTER_BITS-1:0]        hit_read;
  logic [HIT_POINTER_BITS-1:0]        hit_write;
  logic                               hits_waiting;

  // updates of the last bundle, bank queues and reads in flight
  // staging buffers: 0 holds the older bundle's updates, 1 the newer one's
  node_update_t [1:0][SLOTS-1:0]      staged;
  node_update_t [3:0][BANK_DEPTH-1:0] queue;
  logic [3:0][BANK_COUNT_BITS-1:0]    queue_count;
  logic [3:0][QUEUE_POINTER_BITS-1:0] queue_read;
  logic [3:0][QUEUE_POINTER_BITS-1:0] queue_write;
  logic [3:0]                         rmw;
  logic [3:0]                         fetch_valid;
  client_t [3:0]                      fetch_client;
  logic [3:0][1:0]                    fetch_index;
  logic [3:0][9:0]                    fetch_node;
  // Copies of the read node for the queue and staging compares, which split its fanout. They load only with a
  // read and reset to different values, so synthesis keeps them apart from each other and from the holders' copy.
  logic [3:0][9:0]                    fetch_node_queue;
  logic [3:0][9:0]                    fetch_node_staged;
  logic                               walk_pending;
  logic [9:0]                         walk_request;

  // next-state signals
  bundle_t                            current;
  logic                               current_fetch;
  logic                               incoming_fetch;
  logic [9:0]                         incoming_fetch_node;
  logic                               ready;
  logic                               execute;
  logic                               divert;
  logic                               promote;
  logic [HIT_COUNT_BITS-1:0]          hit_count_next;
  bundle_t                            promoted;
  logic [SLOTS-1:0]                   taken;
  logic [1:0]                         buffer_busy;
  logic [1:0]                         busy_next;
  logic                               drain_sure;
  logic                               staging_room;
  list_result_t [3:0]                 result;
  node_update_t [SLOTS-1:0]           made;
  node_update_t [SLOTS-1:0]           made_last;
  node_t                              current_word;
  ptr_t [3:0]                         head_next;
  node_t [3:0]                        head_word_next;
  logic [3:0]                         head_known_next;
  ptr_t [3:0]                         tail_next;
  node_t [3:0]                        tail_word_exec;
  copy_t [3:0]                        tail_state_exec;
  node_t [3:0]                        tail_word_next;
  copy_t [3:0]                        tail_state_next;
  ptr_t                               free_top_next;
  ptr_t                               free_next_exec;
  copy_t                              free_state_exec;
  ptr_t                               free_next_next;
  copy_t                              free_state_next;
  logic [3:0]                         expose;
  logic [3:0][9:0]                    expose_node;
  node_t [3:0]                        fetched;
  logic [3:0]                         issue;
  logic [3:0]                         issue_other;
  client_t [3:0]                      issue_client;
  logic [3:0][1:0]                    issue_index;
  logic [3:0][9:0]                    issue_node;
  logic [3:0]                         issue_expose;
  logic [3:0][BUNDLES-1:0]            issue_entry;
  logic [3:0]                         issue_slot;
  logic [3:0]                         pop;
  logic [3:0]                         start_rmw;
  node_update_t [3:0]                 queue_head;
  node_update_t [3:0][BANK_DEPTH-1:0] queue_next;
  logic [3:0][BANK_COUNT_BITS-1:0]    queue_count_next;
  logic [3:0][QUEUE_POINTER_BITS-1:0] queue_write_next;
  logic [3:0]                         bank_take;
  logic [3:0][BANK_DEPTH-1:0]         bank_match;
  logic [SLOTS-1:0][3:0][BANK_DEPTH-1:0] slot_match;
  logic [3:0][SLOTS-1:0]              bank_select;
  logic [3:0][2:0]                    bank_slot;
  node_update_t [3:0]                 bank_update;
  logic                               slot_want;
  logic                               slot_request;
  logic [9:0]                         slot_request_node;
  logic                               slot_busy_next;
  logic                               slot_issue;
  logic [9:0]                         slot_node_next;
  logic                               slot_word_valid_next;
  node_t                              slot_word_next;
  node_t [BUNDLES-1:0]                entry_word_next;
  copy_t [BUNDLES-1:0]                entry_state_next;
  node_t                              incoming_word;
  copy_t                              incoming_state;
  logic                               walk_pending_next;
  logic [3:0]                         touched;
  logic [3:0]                         tail_arrive;
  logic                               free_touched;

  // The one update among several that names a node, as updates of one bundle name distinct nodes. The select
  // is the only node compare, so the fields apply without a second one.
  function automatic node_update_t made_for(input logic [9:0] node, input node_update_t [SLOTS-1:0] update);
    node_update_t chosen;
    chosen = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (update[s].valid && update[s].node == node) begin
        chosen = chosen | update[s];
      end
    end
    return chosen;
  endfunction

  function automatic node_t apply_made(input node_t word, input logic [9:0] node,
                                       input node_update_t [SLOTS-1:0] update);
    return apply_fields(word, made_for(node, update));
  endfunction

  // valid flags of a staging buffer
  function automatic logic [SLOTS-1:0] slot_valid(input node_update_t [SLOTS-1:0] buffer);
    logic [SLOTS-1:0] valid;
    for (int s = 0; s < SLOTS; s++) begin
      valid[s] = buffer[s].valid;
    end
    return valid;
  endfunction

  // lists that a bundle changes
  function automatic logic [3:0] lists_of(input bundle_t b);
    logic [3:0] lists;
    lists = '0;
    if (b.valid) begin
      if (b.resident_remove) begin
        lists[{1'b0, b.resident_list}] = 1'b1;
      end
      if (b.resident_push) begin
        lists[{1'b0, b.resident_push_list}] = 1'b1;
      end
      if (b.ghost_remove) begin
        lists[{1'b1, b.ghost_list}] = 1'b1;
      end
      if (b.drop) begin
        lists[{1'b1, b.drop_list}] = 1'b1;
      end
      if (b.ghost_push) begin
        lists[{1'b1, b.ghost_push_list}] = 1'b1;
      end
    end
    return lists;
  endfunction

  // One list's part of a bundle: the drop of its tail, the unlink of one node, then the push of one node.
  // Heads and tails are recognised by node number, so a tail's next is never written and never read.
  function automatic list_result_t edit_list(input ptr_t head_in, input node_t head_word_in,
                                             input logic head_known_in, input ptr_t tail_in,
                                             input node_t tail_word_in, input copy_t tail_state_in,
                                             input logic drop_here, input logic remove_here,
                                             input logic [9:0] remove_node, input node_t remove_word,
                                             input logic push_here, input logic [9:0] push_node,
                                             input logic [9:0] location);
    list_result_t r;
    node_t        word;
    ptr_t         previous;
    ptr_t         following;
    ptr_t         pushed;
    node_t        pushed_word;
    logic         at_head;
    logic         at_tail;
    logic         follows_last;
    logic         repush;
    logic         prev_at_head;

    r.head = head_in;
    r.head_word = head_word_in;
    r.head_known = head_known_in;
    r.tail = tail_in;
    r.tail_word = tail_word_in;
    r.tail_state = tail_state_in;
    r.moved = 1'b0;
    r.loaded = 1'b0;
    r.prev_update = '0;
    r.next_update = '0;
    r.displaced = '0;

    // drop the tail; a list of one empties
    if (drop_here) begin
      r.tail = tail_word_in.prev;
      r.moved = 1'b1;
      if (tail_word_in.prev.none) begin
        r.head = PTR_NONE;
        r.head_known = 1'b0;
      end
    end

    // unlink a node from anywhere; the word of a held head is its register
    word = (head_known_in && !head_in.none && head_in.id == remove_node) ? head_word_in : remove_word;
    previous = word.prev;
    following = word.next;
    at_head = !r.head.none && r.head.id == remove_node;
    // compare with the tail before and after a drop, then choose
    at_tail = drop_here ? (!tail_word_in.prev.none && tail_word_in.prev.id == remove_node)
                        : (!tail_in.none && tail_in.id == remove_node);
    follows_last = drop_here ? (!tail_word_in.prev.none && tail_word_in.prev.id == following.id)
                             : (!tail_in.none && tail_in.id == following.id);
    // a drop only empties the head, so the old head serves this compare
    prev_at_head = !head_in.none && head_in.id == previous.id;
    repush = remove_here && push_here && at_head && push_node == remove_node;
    if (remove_here && !repush) begin
      if (at_head) begin
        r.head = at_tail ? PTR_NONE : following;
        r.head_known = 1'b0;
      end else if (r.head_known && prev_at_head) begin
        r.head_word.next = at_tail ? PTR_NONE : following;
      end else if (!at_tail) begin
        r.prev_update = '{valid: 1'b1, node: previous.id, write_prev: 1'b0, write_next: 1'b1,
                          write_location: 1'b0, prev: PTR_NONE, next: following, location: 10'd0};
      end
      if (at_tail) begin
        r.tail = previous;
        r.moved = 1'b1;
      end else begin
        r.next_update = '{valid: 1'b1, node: following.id, write_prev: 1'b1, write_next: 1'b0,
                          write_location: 1'b0, prev: previous, next: PTR_NONE, location: 10'd0};
        if (follows_last) begin
          r.tail_state = COPY_NEED;
        end
      end
    end

    // A new tail, or a tail whose word this bundle changes, is read again; a held head's word arrives from its
    // register. Copying it here instead would put the whole bundle stage in front of the tail word.
    if (r.moved) begin
      r.tail_state = r.tail.none ? COPY_VALID : COPY_NEED;
    end

    // push onto the head; the displaced head is written whole when its word is held
    pushed = '{none: 1'b0, id: push_node};
    pushed_word = '{prev: PTR_NONE, next: r.head, set: location[9:3], way: location[2:0]};
    if (repush) begin
      r.head_word = '{prev: PTR_NONE, next: at_tail ? PTR_NONE : following, set: location[9:3], way: location[2:0]};
      r.head_known = 1'b1;
      if (at_tail) begin
        r.tail_state = COPY_NEED;
      end
    end else if (push_here) begin
      if (r.head.none) begin
        r.tail = pushed;
        r.tail_word = pushed_word;
        r.tail_state = COPY_VALID;
        r.moved = 1'b1;
        r.loaded = 1'b1;
      end else begin
        if (r.head_known) begin
          r.displaced = '{valid: 1'b1, node: r.head.id, write_prev: 1'b1, write_next: 1'b1, write_location: 1'b1,
                          prev: pushed, next: r.head_word.next, location: {r.head_word.set, r.head_word.way}};
        end else begin
          r.displaced = '{valid: 1'b1, node: r.head.id, write_prev: 1'b1, write_next: 1'b0, write_location: 1'b0,
                          prev: pushed, next: PTR_NONE, location: 10'd0};
          if (r.prev_update.valid && prev_at_head) begin
            r.displaced.write_next = 1'b1;
            r.displaced.next = r.prev_update.next;
            r.prev_update.valid = 1'b0;
          end
          if (r.next_update.valid && at_head) begin
            r.next_update.valid = 1'b0;
          end
        end
        if (r.tail == r.head) begin
          r.tail_state = COPY_NEED;
        end
      end
      r.head = pushed;
      r.head_word = pushed_word;
      r.head_known = 1'b1;
    end
    return r;
  endfunction

  assign incoming_fetch = (bundle.resident_remove & bundle.resident_fetched) | bundle.ghost_remove;
  assign incoming_fetch_node = bundle.ghost_remove ? bundle.ghost_node : bundle.resident_node;

  // The decision's bundle is queued at its own edge, so it runs in the next cycle from entry 0 with no select
  // in front of the bundle stage.
  assign current = entry[0];
  assign current_fetch = (current.resident_remove & current.resident_fetched) | current.ghost_remove;

  // Held words take the last bundle's updates one cycle late, which keeps the list edit out of their inputs.
  // The bundle now running sees them through this bypass.
  assign current_word = apply_made(entry_word[0], entry_node[0], made_last);

  // run the oldest bundle once its words are held and a staging buffer is free
  always_comb begin
    ready = (count != '0) && (!current_fetch || entry_state[0] == COPY_VALID);
    if (current.resident_remove && current.resident_fetched == 1'b0
        && tail_state[{1'b0, current.resident_list}] != COPY_VALID) begin
      ready = 1'b0;
    end
    if (current.drop && tail_state[{1'b1, current.drop_list}] != COPY_VALID) begin
      ready = 1'b0;
    end
    if (current.free_pop && free_state != COPY_VALID) begin
      ready = 1'b0;
    end
    execute = ready & staging_room;
  end

  // A hit goes to the hit queue while older hits wait there or the bundle queue stays full. The oldest waiting
  // hit takes the bundle queue's free entry and reads its word again from there.
  assign divert = bundle_write & (hits_waiting | (int'(count) == BUNDLES & ~execute));
  assign promote = hits_waiting & ((int'(count) < BUNDLES) | execute);
  assign hit_count_next = hit_count + HIT_COUNT_BITS'(divert) - HIT_COUNT_BITS'(promote);

  // rebuild the oldest waiting hit's bundle
  always_comb begin
    automatic hit_t oldest = hit_entry[hit_read];
    promoted = '0;
    promoted.valid = 1'b1;
    promoted.resident_remove = 1'b1;
    promoted.resident_list = oldest.list;
    promoted.resident_node = oldest.node;
    promoted.resident_fetched = 1'b1;
    promoted.resident_push = 1'b1;
    promoted.resident_push_list = 1'b1;
    promoted.resident_push_node = oldest.node;
    promoted.resident_location = oldest.location;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_entry <= '0;
      hit_count <= '0;
      hit_read <= '0;
      hit_write <= '0;
      hits_waiting <= 1'b0;
    end else begin
      if (divert) begin
        hit_entry[hit_write] <= '{list: bundle.resident_list, node: bundle.resident_node,
                                  location: bundle.resident_location};
        hit_write <= (int'(hit_write) == HIT_DEPTH - 1) ? '0 : hit_write + 1'b1;
      end
      if (promote) begin
        hit_read <= (int'(hit_read) == HIT_DEPTH - 1) ? '0 : hit_read + 1'b1;
      end
      hit_count <= hit_count_next;
      hits_waiting <= (hit_count_next != '0);
    end
  end

  // Two staging buffers, the older one drained first. The newer buffer moves down in the same cycle only when
  // the older one surely drains: one update per bank, queue room and no update for a queue head being written.
  // Otherwise it moves in the cycle after, so that the bank takes do not steer the whole of both buffers.
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      buffer_busy[k] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        buffer_busy[k] = buffer_busy[k] | staged[k][s].valid;
      end
    end
    drain_sure = 1'b1;
    for (int b = 0; b < 4; b++) begin
      automatic logic [SLOTS-1:0] in_bank;
      automatic logic             head_writes = rmw[b] | (queue_head[b].write_prev & queue_head[b].write_next
                                                          & queue_head[b].write_location);
      for (int s = 0; s < SLOTS; s++) begin
        in_bank[s] = staged[0][s].valid && staged[0][s].node[1:0] == 2'(b);
        if (in_bank[s] && head_writes && slot_match[s][b][queue_read[b]]) begin
          drain_sure = 1'b0;
        end
      end
      if (in_bank != '0 && ((in_bank & (in_bank - 1'b1)) != '0 || int'(queue_count[b]) >= BANK_DEPTH)) begin
        drain_sure = 1'b0;
      end
    end
  end

  // Room for the next bundle is registered, so the staging buffers stay out of the bundle stage. A bundle is
  // counted as staging updates even when it makes none, which can only delay the next one by a cycle.
  always_comb begin
    if (buffer_busy[0] && drain_sure) begin
      busy_next[0] = buffer_busy[1] | execute;
      busy_next[1] = buffer_busy[1] & execute;
    end else if (buffer_busy[0]) begin
      busy_next[0] = (slot_valid(staged[0]) & ~taken) != '0;
      busy_next[1] = buffer_busy[1] | execute;
    end else begin
      busy_next[0] = buffer_busy[1] | execute;
      busy_next[1] = buffer_busy[1] & execute;
    end
  end

  // The edit runs on the oldest bundle whether or not it can go, and execute selects its result at the end, so
  // the start condition does not steer the edit.
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      automatic logic       resident_side = (x < 2);
      automatic logic       drop_here;
      automatic logic       remove_here;
      automatic logic [9:0] remove_node;
      automatic node_t      remove_word;
      automatic logic       push_here;
      automatic logic [9:0] push_node;
      automatic logic [9:0] location;
      if (resident_side) begin
        drop_here = 1'b0;
        remove_here = current.resident_remove && current.resident_list == x[0];
        remove_node = current.resident_node;
        remove_word = current.resident_fetched ? current_word : current.resident_word;
        push_here = current.resident_push && current.resident_push_list == x[0];
        push_node = current.resident_push_node;
        location = current.resident_location;
      end else begin
        drop_here = current.drop && current.drop_list == x[0];
        remove_here = current.ghost_remove && current.ghost_list == x[0];
        remove_node = current.ghost_node;
        remove_word = current_word;
        push_here = current.ghost_push && current.ghost_push_list == x[0];
        push_node = current.ghost_push_node;
        location = current.ghost_location;
      end
      result[x] = edit_list(head[x], head_word[x], head_known[x], tail[x], tail_word[x], tail_state[x],
                            drop_here, remove_here, remove_node, remove_word, push_here, push_node, location);
      if (!execute) begin
        result[x] = '{head: head[x], head_word: head_word[x], head_known: head_known[x], tail: tail[x],
                      tail_word: tail_word[x], tail_state: tail_state[x], moved: 1'b0, loaded: 1'b0,
                      prev_update: '0, next_update: '0, displaced: '0};
      end
    end
  end

  // updates of this bundle, one slot each
  always_comb begin
    made = '0;
    made[SLOT_RESIDENT_PREV] = result[{1'b0, current.resident_list}].prev_update;
    made[SLOT_RESIDENT_NEXT] = result[{1'b0, current.resident_list}].next_update;
    made[SLOT_RESIDENT_PUSH] = result[{1'b0, current.resident_push_list}].displaced;
    made[SLOT_GHOST_PREV] = result[{1'b1, current.ghost_list}].prev_update;
    made[SLOT_GHOST_NEXT] = result[{1'b1, current.ghost_list}].next_update;
    made[SLOT_GHOST_PUSH] = result[{1'b1, current.ghost_push_list}].displaced;
    if (execute && current.free_push) begin
      made[SLOT_FREE] = '{valid: 1'b1, node: current.free_node, write_prev: 1'b1, write_next: 1'b1,
                          write_location: 1'b1, prev: PTR_NONE, next: free_top, location: 10'd0};
    end
  end

  // list ends and the free stack following this bundle
  always_comb begin
    for (int x = 0; x < 4; x++) begin
      head_next[x] = result[x].head;
      head_word_next[x] = result[x].head_word;
      head_known_next[x] = result[x].head_known;
      tail_next[x] = result[x].tail;
      tail_word_exec[x] = result[x].tail_word;
      tail_state_exec[x] = result[x].tail_state;
      touched[x] = result[x].moved;
    end

    // The tail left by the victim or by the LRU drop is read in the bundle's own cycle. Its node comes from
    // register fields, not from the bundle stage, so the read address stays off the critical loop; a new tail
    // found any other way is read in the next cycle.
    for (int x = 0; x < 4; x++) begin
      if (x < 2) begin
        expose[x] = execute && current.resident_remove && !current.resident_fetched && current.resident_list == x[0]
                  && !tail[x].none && current.resident_node == tail[x].id && !current.resident_word.prev.none;
        expose_node[x] = current.resident_word.prev.id;
      end else begin
        expose[x] = execute && current.drop && current.drop_list == x[0] && !tail_word[x].prev.none
                  && !(current.ghost_remove && current.ghost_list == x[0] && current.ghost_node == tail_word[x].prev.id);
        expose_node[x] = tail_word[x].prev.id;
      end
    end
    free_top_next = free_top;
    free_next_exec = free_next;
    free_state_exec = free_state;
    free_touched = 1'b0;
    if (execute && current.free_push) begin
      free_top_next = '{none: 1'b0, id: current.free_node};
      free_next_exec = free_top;
      free_state_exec = COPY_VALID;
      free_touched = 1'b1;
    end
    if (execute && current.free_pop) begin
      free_top_next = free_next;
      free_state_exec = free_next.none ? COPY_VALID : COPY_NEED;
      free_touched = 1'b1;
    end
  end

  // The word at L3 is read from the cycle after its request, which is registered so that the node bank
  // addresses do not wait for the decision unit. The request of a decided bundle is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_request <= 1'b0;
      slot_request_node <= '0;
    end else begin
      slot_request <= prefetch_valid & ~bundle_write;
      slot_request_node <= prefetch_node;
    end
  end

  assign slot_want = slot_request && !(slot_busy && slot_node == slot_request_node);
  assign prefetch_word = apply_made(slot_word, slot_node, made_last);

  // the slot holds the word of the node in front of B1's tail, the LRU ghost when the set's ghost is the tail
  assign drop_word_ready = slot_busy && slot_word_valid && !tail_word[2].prev.none
                         && slot_node == tail_word[2].prev.id;

  // one read per bank: a tail exposed by this bundle, held tails and the free stack, the walk, bundle words,
  // then the word at L3 after the queue head
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      issue[b] = 1'b0;
      issue_client[b] = CLIENT_WORD;
      issue_index[b] = '0;
      issue_node[b] = '0;
      issue_expose[b] = 1'b0;
      issue_entry[b] = '0;
      issue_slot[b] = 1'b0;
      if (!rmw[b]) begin
        if (slot_want && slot_request_node[1:0] == 2'(b)) begin
          issue[b] = 1'b1;
          issue_client[b] = CLIENT_WORD;
          issue_node[b] = slot_request_node;
          issue_slot[b] = 1'b1;
        end
        for (int j = BUNDLES - 1; j >= 0; j--) begin
          if (j < int'(count) && entry_state[j] == COPY_NEED) begin
            if (entry_node[j][1:0] == 2'(b)) begin
              issue[b] = 1'b1;
              issue_client[b] = CLIENT_WORD;
              issue_node[b] = entry_node[j];
              issue_entry[b] = BUNDLES'(1) << j;
              issue_slot[b] = 1'b0;
            end
          end
        end
        if (walk_pending && walk_request[1:0] == 2'(b)) begin
          issue[b] = 1'b1;
          issue_client[b] = CLIENT_WALK;
          issue_node[b] = walk_request;
          issue_entry[b] = '0;
          issue_slot[b] = 1'b0;
        end
        if (free_state == COPY_NEED && free_top.id[1:0] == 2'(b)) begin
          issue[b] = 1'b1;
          issue_client[b] = CLIENT_FREE;
          issue_node[b] = free_top.id;
          issue_entry[b] = '0;
          issue_slot[b] = 1'b0;
        end
        for (int x = 3; x >= 0; x--) begin
          if (tail_state[x] == COPY_NEED && tail[x].id[1:0] == 2'(b)) begin
            issue[b] = 1'b1;
            issue_client[b] = CLIENT_TAIL;
            issue_index[b] = 2'(x);
            issue_node[b] = tail[x].id;
            issue_entry[b] = '0;
            issue_slot[b] = 1'b0;
          end
        end
        for (int x = 3; x >= 0; x--) begin
          if (expose[x] && expose_node[x][1:0] == 2'(b)) begin
            issue[b] = 1'b1;
            issue_client[b] = CLIENT_TAIL;
            issue_index[b] = 2'(x);
            issue_node[b] = expose_node[x];
            issue_expose[b] = 1'b1;
            issue_entry[b] = '0;
            issue_slot[b] = 1'b0;
          end
        end
      end
    end
  end

  // reads other than the word at L3
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      issue_other[b] = 1'b0;
      if (!rmw[b]) begin
        for (int j = 0; j < BUNDLES; j++) begin
          if (j < int'(count) && entry_state[j] == COPY_NEED
              && entry_node[j][1:0] == 2'(b)) begin
            issue_other[b] = 1'b1;
          end
        end
        if ((walk_pending && walk_request[1:0] == 2'(b))
            || (free_state == COPY_NEED && free_top.id[1:0] == 2'(b))) begin
          issue_other[b] = 1'b1;
        end
        for (int x = 0; x < 4; x++) begin
          if ((tail_state[x] == COPY_NEED && tail[x].id[1:0] == 2'(b))
              || (expose[x] && expose_node[x][1:0] == 2'(b))) begin
            issue_other[b] = 1'b1;
          end
        end
      end
    end
  end

  // read words arriving this cycle, with queued, staged and just-made updates applied
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      automatic node_update_t queued_match = '0;
      automatic node_update_t change;
      automatic logic         held = 1'b0;
      automatic node_t        held_word = '0;
      // a bank queue holds at most one entry per node, so one select finds it
      for (int i = 0; i < BANK_DEPTH; i++) begin
        queued_match |= (queue[b][i].valid && queue[b][i].node == fetch_node_queue[b]) ? queue[b][i] : '0;
      end

      // fold the staged updates into the queued one, newest last, so that the bank word passes one select
      change = merge_update(merge_update(queued_match, made_for(fetch_node_staged[b], staged[0])),
                            made_for(fetch_node_staged[b], staged[1]));
      fetched[b] = apply_fields(node_t'(bank_rdata[b]), change);

      // a held head's word is its register, as its bank word is stale
      for (int x = 0; x < 4; x++) begin
        if (head_known[x] && !head[x].none && head[x].id == fetch_node[b]) begin
          held = 1'b1;
          held_word = head_word[x];
        end
      end
      if (held) begin
        fetched[b] = held_word;
      end
    end
  end

  // The word at L3 is read ahead of the queue head, because the next miss waits for its bundle to run and a
  // queue write loses only a cycle. Its select comes from registers, so the queue head path gains no depth.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_addr[b] = queue_head[b].node[9:2];
      bank_wdata[b] = NODE_WORD_BITS'(apply_update(node_t'(bank_rdata[b]), queue_head[b].node, queue_head[b]));
      pop[b] = 1'b0;
      start_rmw[b] = 1'b0;
      if (rmw[b]) begin
        bank_enable[b] = 1'b1;
        bank_write[b] = 1'b1;
        pop[b] = 1'b1;
      end else if (issue_other[b]) begin
        bank_enable[b] = 1'b1;
        bank_addr[b] = issue_node[b][9:2];
      end else if (slot_want && slot_request_node[1:0] == 2'(b)) begin
        bank_enable[b] = 1'b1;
        bank_addr[b] = slot_request_node[9:2];
      end else if (queue_head[b].valid) begin
        bank_enable[b] = 1'b1;
        if (queue_head[b].write_prev && queue_head[b].write_next && queue_head[b].write_location) begin
          bank_write[b] = 1'b1;
          bank_wdata[b] = NODE_WORD_BITS'(node_t'{prev: queue_head[b].prev, next: queue_head[b].next,
                                      set: queue_head[b].location[9:3], way: queue_head[b].location[2:0]});
          pop[b] = 1'b1;
        end else begin
          start_rmw[b] = 1'b1;
        end
      end
    end
  end

  // deliver arriving words, keep held words current and account issued reads
  always_comb begin
    tail_word_next = tail_word_exec;
    tail_state_next = tail_state_exec;
    free_next_next = free_next_exec;
    free_state_next = free_state_exec;
    slot_busy_next = slot_busy;
    slot_node_next = slot_node;
    slot_word_valid_next = slot_word_valid;
    slot_word_next = apply_made(slot_word, slot_node, made_last);
    for (int j = 0; j < BUNDLES; j++) begin
      entry_word_next[j] = apply_made(entry_word[j], entry_node[j], made_last);
      entry_state_next[j] = entry_state[j];
    end
    walk_pending_next = walk_pending;
    slot_issue = 1'b0;
    walk_data_valid = 1'b0;
    walk_data = fetched[0];

    // A tail word is taken whatever this cycle's bundle does, unless the bundle pushes onto an empty list. The
    // state then decides, so a tail that the bundle moves or changes is read again.
    for (int x = 0; x < 4; x++) begin
      automatic node_t arriving = '0;
      tail_arrive[x] = 1'b0;
      // a tail's node lies in one bank, so at most one bank delivers it and an OR selects the word
      for (int b = 0; b < 4; b++) begin
        if (fetch_valid[b] && fetch_client[b] == CLIENT_TAIL && fetch_index[b] == 2'(x)
            && tail_state[x] == COPY_READING && tail[x].id == fetch_node[b]) begin
          tail_arrive[x] = 1'b1;
          arriving = arriving | fetched[b];
        end
      end
      if (tail_arrive[x] && !result[x].loaded) begin
        tail_word_next[x] = arriving;
      end
      if (tail_arrive[x] && tail_state_exec[x] == COPY_READING) begin
        tail_state_next[x] = COPY_VALID;
      end
    end

    for (int b = 0; b < 4; b++) begin
      if (fetch_valid[b]) begin
        case (fetch_client[b])
          CLIENT_FREE: begin
            if (!free_touched && free_state == COPY_READING && free_top.id == fetch_node[b]) begin
              free_next_next = fetched[b].next;
              free_state_next = COPY_VALID;
            end
          end
          CLIENT_WALK: begin
            walk_data_valid = 1'b1;
            walk_data = fetched[b];
          end
          default: begin
          end
        endcase
      end
    end

    // A word read for one holder serves every holder of that node that still waits. A node lies in one bank,
    // so the holder's own bank field picks the word and no arrival waits for a select over the banks.
    if (fetch_valid[slot_node[1:0]] && fetch_client[slot_node[1:0]] == CLIENT_WORD && slot_busy && !slot_word_valid
        && slot_node == fetch_node[slot_node[1:0]]) begin
      slot_word_valid_next = 1'b1;
      slot_word_next = fetched[slot_node[1:0]];
    end
    for (int j = 0; j < BUNDLES; j++) begin
      if (fetch_valid[entry_node[j][1:0]] && fetch_client[entry_node[j][1:0]] == CLIENT_WORD
          && entry_state[j] != COPY_VALID && entry_node[j] == fetch_node[entry_node[j][1:0]]) begin
        entry_word_next[j] = fetched[entry_node[j][1:0]];
        entry_state_next[j] = COPY_VALID;
      end
    end

    for (int b = 0; b < 4; b++) begin
      if (issue[b]) begin
        case (issue_client[b])
          CLIENT_TAIL: begin
            if (issue_expose[b] ? (tail_state_exec[issue_index[b]] == COPY_NEED) : !touched[issue_index[b]]) begin
              tail_state_next[issue_index[b]] = COPY_READING;
            end
          end
          CLIENT_FREE: begin
            if (!free_touched) begin
              free_state_next = COPY_READING;
            end
          end
          CLIENT_WALK: begin
            walk_pending_next = 1'b0;
          end
          default: begin
            if (issue_slot[b]) begin
              slot_issue = 1'b1;
              slot_busy_next = 1'b1;
              slot_node_next = issue_node[b];
              slot_word_valid_next = 1'b0;
            end
            for (int j = 0; j < BUNDLES; j++) begin
              if (issue_entry[b][j]) begin
                entry_state_next[j] = COPY_READING;
              end
            end
          end
        endcase
      end
    end
    if (walk_read) begin
      walk_pending_next = 1'b1;
    end

    // the slot's word goes with its bundle
    incoming_word = slot_word_next;
    incoming_state = COPY_VALID;
    if (incoming_fetch) begin
      // compare with the held node and with the node read now beside the issue logic
      if (slot_issue ? (slot_request_node == incoming_fetch_node)
                     : (slot_busy && slot_node == incoming_fetch_node)) begin
        incoming_state = slot_word_valid_next ? COPY_VALID : COPY_READING;
      end else begin
        incoming_state = COPY_NEED;
      end
    end
    if (bundle_write) begin
      slot_busy_next = 1'b0;
    end
  end

  // The queue shifts towards entry 0, which holds the bundle to run, so no pointer selects it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry <= '0;
      entry_word <= '0;
      entry_node <= '0;
      entry_state <= {BUNDLES{COPY_VALID}};
      count <= '0;
      slot_busy <= 1'b0;
      slot_node <= '0;
      slot_word_valid <= 1'b0;
      slot_word <= '0;
      head <= {4{PTR_NONE}};
      head_word <= '0;
      head_known <= '0;
      tail <= {4{PTR_NONE}};
      tail_word <= '0;
      tail_state <= {4{COPY_VALID}};
      tail_moved <= '0;
      free_top <= PTR_NONE;
      free_next <= PTR_NONE;
      free_state <= COPY_VALID;
      walk_pending <= 1'b0;
      walk_request <= '0;
      staging_room <= 1'b1;
    end else begin
      staging_room <= ~(busy_next[0] & busy_next[1]);
      for (int j = 0; j < BUNDLES; j++) begin
        automatic int from = execute ? j + 1 : j;
        automatic int arrival = int'(count) - int'(execute);
        // While hits wait, the oldest of them is the only arrival, and no entry matches while the queue stays
        // full. A promoted hit takes whatever word the slot holds and reads its own, so the word path has no select.
        if ((hits_waiting || bundle_write) && j == arrival) begin
          entry[j] <= hits_waiting ? promoted : bundle;
          entry_word[j] <= incoming_word;
          entry_node[j] <= hits_waiting ? promoted.resident_node : incoming_fetch_node;
          entry_state[j] <= hits_waiting ? COPY_NEED : incoming_state;
        end else if (from < BUNDLES) begin
          entry[j] <= entry[from];
          entry_word[j] <= entry_word_next[from];
          entry_node[j] <= entry_node[from];
          entry_state[j] <= entry_state_next[from];
        end else begin
          entry[j] <= '0;
          entry_word[j] <= '0;
          entry_node[j] <= '0;
          entry_state[j] <= COPY_VALID;
        end
      end
      count <= count + COUNT_BITS'(promote) + COUNT_BITS'(bundle_write && !divert) - COUNT_BITS'(execute);
      slot_busy <= slot_busy_next;
      slot_node <= slot_node_next;
      slot_word_valid <= slot_word_valid_next;
      slot_word <= slot_word_next;
      head <= head_next;
      head_word <= head_word_next;
      head_known <= head_known_next;
      tail <= tail_next;
      tail_word <= tail_word_next;
      tail_state <= tail_state_next;
      for (int x = 0; x < 4; x++) begin
        tail_moved[x] <= touched[x];
      end
      free_top <= free_top_next;
      free_next <= free_next_next;
      free_state <= free_state_next;
      walk_pending <= walk_pending_next;
      if (walk_read) begin
        walk_request <= walk_node;
      end
    end
  end

  // Each bank queue takes the first update of its bank from the older buffer only, so updates of one node
  // reach the queue in decision order. An update for the node at the queue's head waits in its slot while
  // that entry may be written in this cycle (a whole word, or the write of a read-modify-write), so that the
  // take does not depend on this cycle's reads; reads still see the slot.
  // compare every slot with every queued entry of its bank, in parallel with the slot select
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < BANK_DEPTH; i++) begin
          slot_match[s][b][i] = queue[b][i].valid && queue[b][i].node[9:2] == staged[0][s].node[9:2];
        end
      end
    end
  end

  always_comb begin
    taken = '0;
    for (int b = 0; b < 4; b++) begin
      automatic logic found = 1'b0;
      automatic logic at_head = 1'b0;
      automatic logic head_writes = rmw[b] | (queue_head[b].write_prev & queue_head[b].write_next
                                              & queue_head[b].write_location);
      bank_slot[b] = '0;
      bank_select[b] = '0;
      for (int s = SLOTS - 1; s >= 0; s--) begin
        if (staged[0][s].valid && staged[0][s].node[1:0] == 2'(b)) begin
          found = 1'b1;
          bank_slot[b] = 3'(s);
          bank_select[b] = SLOTS'(1) << s;
        end
      end
      bank_update[b] = staged[0][bank_slot[b]];
      bank_match[b] = '0;
      for (int s = 0; s < SLOTS; s++) begin
        if (bank_select[b][s]) begin
          bank_match[b] = bank_match[b] | slot_match[s][b];
        end
      end
      for (int i = 0; i < BANK_DEPTH; i++) begin
        if (bank_match[b][i] && queue_read[b] == QUEUE_POINTER_BITS'(i) && head_writes) begin
          at_head = 1'b1;
        end
      end
      bank_take[b] = found && !at_head && (bank_match[b] != '0 || int'(queue_count[b]) < BANK_DEPTH);
      if (bank_take[b]) begin
        taken[bank_slot[b]] = 1'b1;
      end
    end
  end

  // staging slots and reads in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
      made_last <= '0;
      queue <= '0;
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
      rmw <= '0;
      fetch_valid <= '0;
      fetch_client <= {4{CLIENT_WORD}};
      fetch_index <= '0;
      fetch_node <= '0;
      fetch_node_queue <= '0;
      fetch_node_staged <= {4{10'h3ff}};
    end else begin
      made_last <= made;

      // drain the older buffer, or move the newer one down into it; a bundle's updates take the free buffer
      if (buffer_busy[0] && !drain_sure) begin
        for (int s = 0; s < SLOTS; s++) begin
          if (taken[s]) begin
            staged[0][s].valid <= 1'b0;
          end
        end
        if (execute) begin
          staged[1] <= made;
        end
      end else if (buffer_busy[1]) begin
        staged[0] <= staged[1];
        staged[1] <= execute ? made : '0;
      end else if (buffer_busy[0] || execute) begin
        staged[0] <= execute ? made : '0;
      end
      for (int b = 0; b < 4; b++) begin
        rmw[b] <= start_rmw[b];
        fetch_valid[b] <= issue[b];
        fetch_client[b] <= issue_client[b];
        fetch_index[b] <= issue_index[b];
        fetch_node[b] <= issue_node[b];
        if (issue[b]) begin
          fetch_node_queue[b] <= issue_node[b];
          fetch_node_staged[b] <= issue_node[b];
        end
      end
      queue <= queue_next;
      queue_count <= queue_count_next;
      queue_write <= queue_write_next;
      for (int b = 0; b < 4; b++) begin
        if (pop[b]) begin
          queue_read[b] <= queue_read[b] + 1'b1;
        end
      end
    end
  end

  // Each bank queue is a ring: a write moves the read pointer and entries stay where they are. A staged
  // update folds into the queued entry for its node, else it is appended, so a queue holds at most one
  // entry per node.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      automatic logic append;
      queue_head[b] = queue[b][queue_read[b]];
      append = bank_take[b] && (bank_match[b] == '0);
      for (int i = 0; i < BANK_DEPTH; i++) begin
        queue_next[b][i] = queue[b][i];
        if (pop[b] && queue_read[b] == QUEUE_POINTER_BITS'(i)) begin
          queue_next[b][i].valid = 1'b0;
        end
        if (bank_take[b] && bank_match[b][i]) begin
          queue_next[b][i] = merge_update(queue_next[b][i], bank_update[b]);
        end
        if (append && queue_write[b] == QUEUE_POINTER_BITS'(i)) begin
          queue_next[b][i] = bank_update[b];
        end
      end
      queue_write_next[b] = queue_write[b] + QUEUE_POINTER_BITS'(append);
      queue_count_next[b] = queue_count[b] - BANK_COUNT_BITS'(pop[b]) + BANK_COUNT_BITS'(append);
    end
  end

  // list ends are final for a decision when no queued bundle changes them and their words are held
  always_comb begin
    automatic logic [3:0] pending_lists = '0;
    automatic logic       pending_free = 1'b0;
    for (int j = 0; j < BUNDLES; j++) begin
      if (j < int'(count)) begin
        pending_lists = pending_lists | lists_of(entry[j]);
        pending_free = pending_free | entry[j].free_push | entry[j].free_pop;
      end
    end
    // a waiting hit may unlink either resident tail
    if (hits_waiting) begin
      pending_lists[1:0] = 2'b11;
    end
    for (int x = 0; x < 4; x++) begin
      tail_valid[x] = (tail_state[x] == COPY_VALID) & ~tail_moved[x] & ~pending_lists[x];
    end
    free_valid = (free_state == COPY_VALID) & ~pending_free;
  end

  assign free_top_id = free_top.id;
  // Only a hit may wait in the hit queue, so any other decision needs a free bundle entry and no waiting hit.
  assign room = (int'(count) < BUNDLES) & ~hits_waiting;
  assign hit_room = int'(hit_count) < HIT_DEPTH;
  assign empty = (count == '0) & ~hits_waiting;

  // nothing queued, staged, read or waiting for a word
  always_comb begin
    drained = empty & ~walk_pending & (free_state == COPY_VALID);
    if (buffer_busy != 2'b00) begin
      drained = 1'b0;
    end
    for (int b = 0; b < 4; b++) begin
      if (queue_count[b] != '0 || rmw[b] || fetch_valid[b]) begin
        drained = 1'b0;
      end
    end
    for (int x = 0; x < 4; x++) begin
      if (tail_state[x] != COPY_VALID) begin
        drained = 1'b0;
      end
    end
  end

endmodule
