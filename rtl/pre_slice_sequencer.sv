// List-update sequencer

module pre_slice_sequencer
  import pre_pkg::*;
  import pre_slice_pkg::*;
#(
  parameter int DEPTH = 8,
  parameter int BANK_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // micro-operations of the last decision, in order
  input  micro_t [MICRO_SLOTS-1:0]      micro,
  output logic                          empty,
  output logic [$clog2(DEPTH+1)-1:0]    free_slots,
  output logic                          push_only,
  output logic [3:0]                    push_lists,
  output logic                          tails_steady,

  // list ends
  output ptr_t [3:0]                    tail,
  output node_t [3:0]                   tail_word,
  output logic [3:0]                    tail_valid,
  output logic [9:0]                    free_top_id,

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

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int BANK_COUNT_BITS = $clog2(BANK_DEPTH + 1);
  localparam int INDEX_BITS = 2;
  localparam int QUEUE_POINTER_BITS = $clog2(BANK_DEPTH);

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
    CLIENT_SLOT = 2'd3
  } client_t;

  // operation queue
  micro_t [DEPTH-1:0]               slot;
  logic [DEPTH-1:0]                 slot_valid;
  logic [DEPTH-1:0]                 slot_word_valid;
  logic [DEPTH-1:0]                 slot_reading;
  logic [COUNT_BITS-1:0]            count;

  // list ends and the free stack
  ptr_t [3:0]                       head;
  node_t [3:0]                      head_word;
  logic [3:0]                       head_known;
  node_t [3:0]                      head_word_exec;
  node_t [3:0]                      head_word_next;
  logic [3:0]                       head_known_next;
  logic [3:0]                       head_touched;
  ptr_t                             free_top;
  // keep synthesis from re-encoding these flags as state machines, which multiplies their logic
  (* fsm_encoding = "none" *) copy_t [3:0] tail_state;
  ptr_t                             free_next;
  (* fsm_encoding = "none" *) copy_t free_state;
  logic                             walk_pending;
  logic [9:0]                       walk_request;

  // node bank queues and reads
  node_update_t [3:0][BANK_DEPTH-1:0] queue;
  logic [3:0][BANK_COUNT_BITS-1:0]  queue_count;
  logic [3:0]                       rmw;
  logic [3:0]                       fetch_valid;
  client_t [3:0]                    fetch_client;
  logic [3:0][INDEX_BITS-1:0]       fetch_index;
  logic [3:0][9:0]                  fetch_node;

  // next-state signals
  // the valid and fetch flags of the executing entry are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  micro_t                           current;
  logic [9:0]                       current_head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                             execute;
  logic                             bank_room;
  node_update_t                     update0;
  node_update_t                     update1;
  node_update_t [1:0]               staged;
  node_update_t                     queued_match;
  node_update_t [3:0][BANK_DEPTH-1:0] queue_next;
  logic [3:0][BANK_COUNT_BITS-1:0]  queue_count_next;
  logic [3:0][QUEUE_POINTER_BITS-1:0] queue_read;
  logic [3:0][QUEUE_POINTER_BITS-1:0] queue_write;
  logic [3:0][QUEUE_POINTER_BITS-1:0] queue_write_next;
  node_update_t [3:0]               queue_head;
  ptr_t [3:0]                       head_next;
  ptr_t [3:0]                       tail_next;
  node_t [3:0]                      tail_word_exec;
  copy_t [3:0]                      tail_state_exec;
  node_t [3:0]                      tail_word_next;
  copy_t [3:0]                      tail_state_next;
  logic [3:0]                       tail_touched;
  ptr_t                             free_top_next;
  ptr_t                             free_next_exec;
  copy_t                            free_state_exec;
  ptr_t                             free_next_next;
  copy_t                            free_state_next;
  logic                             free_touched;
  micro_t [DEPTH-1:0]               slot_next;
  logic [DEPTH-1:0]                 slot_word_valid_next;
  logic [DEPTH-1:0]                 slot_reading_next;
  logic                             walk_pending_next;
  node_t [3:0]                      fetched;
  logic [3:0]                       issue;
  client_t [3:0]                    issue_client;
  logic [3:0][INDEX_BITS-1:0]       issue_index;
  logic [3:0][DEPTH-1:0]            issue_slot;
  logic [3:0][9:0]                  issue_node;
  logic [3:0]                       pop;
  logic [3:0]                       start_rmw;
  logic [COUNT_BITS-1:0]            push_count;
  logic                             tail_moved;
  logic                             early_tail;
  logic [9:0]                       early_node;
  logic [3:0]                       early_issue;
  logic [DEPTH-1:0]                 push_slot;
  micro_t [DEPTH-1:0]               push_micro;

  assign current = slot[0];
  assign current_head = head[current.list].id;

  // Apply this cycle's updates to a held word. The node compares run against the operation's own
  // fields, beside the execute decision, so they do not wait for the updates to be formed.
  function automatic node_t snoop(input node_t word, input logic [9:0] node);
    node_t result;
    logic  hit0;
    logic  hit1;
    hit0 = update0.valid && ((current.kind == MICRO_UNLINK) ? (node == current.word.prev.id) : (node == current.node));
    hit1 = update1.valid && ((current.kind == MICRO_UNLINK) ? (node == current.word.next.id) : (node == current_head));
    result = word;
    if (hit0) begin
      result = apply_update(word, update0.node, update0);
    end
    if (hit1) begin
      result = apply_update(word, update1.node, update1);
    end
    return result;
  endfunction
  assign free_top_id = free_top.id;
  assign empty = (count == '0);
  assign free_slots = COUNT_BITS'(DEPTH) - count;

  // a micro-operation may add two entries to any bank, behind the two staged ones
  always_comb begin
    bank_room = 1'b1;
    for (int b = 0; b < 4; b++) begin
      automatic int waiting = int'(queue_count[b]);
      for (int u = 0; u < 2; u++) begin
        if (staged[u].valid && staged[u].node[1:0] == 2'(b)) begin
          waiting = waiting + 1;
        end
      end
      if (waiting > BANK_DEPTH - 2) begin
        bank_room = 1'b0;
      end
    end
  end

  // execute the oldest micro-operation
  always_comb begin
    execute = 1'b0;
    if (slot_valid[0] && bank_room) begin
      case (current.kind)
        MICRO_UNLINK: execute = slot_word_valid[0];
        MICRO_FREE_POP: execute = (free_state == COPY_VALID);
        default: execute = 1'b1;
      endcase
    end

    update0 = '0;
    update1 = '0;
    head_next = head;
    head_word_exec = head_word;
    head_known_next = head_known;
    head_touched = '0;
    tail_next = tail;
    tail_word_exec = tail_word;
    tail_state_exec = tail_state;
    tail_touched = '0;
    free_top_next = free_top;
    free_next_exec = free_next;
    free_state_exec = free_state;
    free_touched = 1'b0;

    if (execute) begin
      case (current.kind)
        MICRO_UNLINK: begin
          // close the gap left by the node
          if (current.word.prev.none) begin
            head_next[current.list] = current.word.next;
            head_known_next[current.list] = current.word.next.none;
            head_touched[current.list] = 1'b1;
          end else begin
            update0 = '{valid: 1'b1, node: current.word.prev.id, write_prev: 1'b0, write_next: 1'b1,
                        write_location: 1'b0, prev: PTR_NONE, next: current.word.next, location: 10'd0};
          end
          if (current.word.next.none) begin
            tail_next[current.list] = current.word.prev;
            tail_touched[current.list] = 1'b1;
            tail_state_exec[current.list] = current.word.prev.none ? COPY_VALID : COPY_NEED;
          end else begin
            update1 = '{valid: 1'b1, node: current.word.next.id, write_prev: 1'b1, write_next: 1'b0,
                        write_location: 1'b0, prev: current.word.prev, next: PTR_NONE, location: 10'd0};
          end
        end
        MICRO_PUSH: begin
          // new head in front of the old one
          update0 = '{valid: 1'b1, node: current.node, write_prev: 1'b1, write_next: 1'b1,
                      write_location: 1'b1, prev: PTR_NONE, next: head[current.list],
                      location: current.location};
          if (head[current.list].none) begin
            tail_next[current.list] = '{none: 1'b0, id: current.node};
            tail_word_exec[current.list] = '{prev: PTR_NONE, next: PTR_NONE, set: current.location[9:3],
                                             way: current.location[2:0]};
            tail_state_exec[current.list] = COPY_VALID;
            tail_touched[current.list] = 1'b1;
          end else if (head_known[current.list]) begin
            // the old head's word is held, so it is written whole instead of read and written
            update1 = '{valid: 1'b1, node: head[current.list].id, write_prev: 1'b1, write_next: 1'b1,
                        write_location: 1'b1, prev: '{none: 1'b0, id: current.node},
                        next: head_word[current.list].next,
                        location: {head_word[current.list].set, head_word[current.list].way}};
          end else begin
            update1 = '{valid: 1'b1, node: head[current.list].id, write_prev: 1'b1, write_next: 1'b0,
                        write_location: 1'b0, prev: '{none: 1'b0, id: current.node}, next: PTR_NONE,
                        location: 10'd0};
          end
          head_next[current.list] = '{none: 1'b0, id: current.node};
          head_word_exec[current.list] = '{prev: PTR_NONE, next: head[current.list], set: current.location[9:3],
                                           way: current.location[2:0]};
          head_known_next[current.list] = 1'b1;
          head_touched[current.list] = 1'b1;
        end
        MICRO_FREE_PUSH: begin
          update0 = '{valid: 1'b1, node: current.node, write_prev: 1'b1, write_next: 1'b1,
                      write_location: 1'b1, prev: PTR_NONE, next: free_top, location: 10'd0};
          free_top_next = '{none: 1'b0, id: current.node};
          free_next_exec = free_top;
          free_state_exec = COPY_VALID;
          free_touched = 1'b1;
        end
        default: begin
          // pop: the next entry becomes the top and its own link is read
          free_top_next = free_next;
          free_state_exec = free_next.none ? COPY_VALID : COPY_NEED;
          free_touched = 1'b1;
        end
      endcase
    end
  end

  // pick one read per bank: the tail an unlink is exposing right now, tails, free stack, walk, then
  // queued operations; the exposed tail is read from the given word, so it is known before the unlink
  assign early_tail = execute && current.kind == MICRO_UNLINK && current.word.next.none && !current.word.prev.none;
  assign early_node = current.word.prev.id;

  always_comb begin
    early_issue = '0;
    for (int b = 0; b < 4; b++) begin
      issue[b] = 1'b0;
      issue_client[b] = CLIENT_SLOT;
      issue_index[b] = '0;
      issue_slot[b] = '0;
      issue_node[b] = '0;
      if (!rmw[b]) begin
        for (int j = DEPTH - 1; j >= 0; j--) begin
          if (slot_valid[j] && slot[j].fetch && !slot_word_valid[j] && !slot_reading[j]
              && slot[j].node[1:0] == 2'(b)) begin
            issue[b] = 1'b1;
            issue_client[b] = CLIENT_SLOT;
            issue_index[b] = '0;
            issue_slot[b] = DEPTH'(1) << j;
            issue_node[b] = slot[j].node;
          end
        end
        if (walk_pending && walk_request[1:0] == 2'(b)) begin
          issue[b] = 1'b1;
          issue_client[b] = CLIENT_WALK;
          issue_index[b] = '0;
          issue_node[b] = walk_request;
        end
        if (free_state == COPY_NEED && free_top.id[1:0] == 2'(b)) begin
          issue[b] = 1'b1;
          issue_client[b] = CLIENT_FREE;
          issue_index[b] = '0;
          issue_node[b] = free_top.id;
        end
        for (int x = 3; x >= 0; x--) begin
          if (tail_state[x] == COPY_NEED && tail[x].id[1:0] == 2'(b)) begin
            issue[b] = 1'b1;
            issue_client[b] = CLIENT_TAIL;
            issue_index[b] = INDEX_BITS'(x);
            issue_node[b] = tail[x].id;
          end
        end
        if (early_tail && early_node[1:0] == 2'(b)) begin
          issue[b] = 1'b1;
          early_issue[b] = 1'b1;
          issue_client[b] = CLIENT_TAIL;
          issue_index[b] = INDEX_BITS'(current.list);
          issue_node[b] = early_node;
        end
      end
    end
  end

  // read words arriving this cycle, with queued and just-made updates applied
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      // a bank queue holds at most one entry per node, so one select finds it
      queued_match = '0;
      for (int i = 0; i < BANK_DEPTH; i++) begin
        queued_match |= (queue[b][i].valid && queue[b][i].node == fetch_node[b]) ? queue[b][i] : '0;
      end
      fetched[b] = apply_update(node_t'(bank_rdata[b]), fetch_node[b], queued_match);
      fetched[b] = apply_update(apply_update(fetched[b], fetch_node[b], staged[0]), fetch_node[b], staged[1]);
      fetched[b] = snoop(fetched[b], fetch_node[b]);
    end
  end

  // bank access: finish a read-modify-write, else a read, else the queue head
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
      end else if (issue[b]) begin
        bank_enable[b] = 1'b1;
        bank_addr[b] = issue_node[b][9:2];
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

  // deliver arriving words and account issued reads
  always_comb begin
    head_word_next = head_word_exec;
    tail_word_next = tail_word_exec;
    tail_state_next = tail_state_exec;
    free_next_next = free_next_exec;
    free_state_next = free_state_exec;
    slot_next = slot;
    slot_word_valid_next = slot_word_valid;
    slot_reading_next = slot_reading;
    walk_pending_next = walk_pending;
    walk_data_valid = 1'b0;
    walk_data = fetched[0];

    // keep every register copy of a node word current
    for (int x = 0; x < 4; x++) begin
      if (!tail_touched[x] && tail_state[x] == COPY_VALID && !tail[x].none) begin
        tail_word_next[x] = snoop(tail_word[x], tail[x].id);
      end
    end
    for (int x = 0; x < 4; x++) begin
      if (!head_touched[x] && head_known[x] && !head[x].none) begin
        head_word_next[x] = snoop(head_word[x], head[x].id);
      end
    end
    for (int j = 0; j < DEPTH; j++) begin
      if (slot_word_valid[j]) begin
        slot_next[j].word = snoop(slot[j].word, slot[j].node);
      end
    end

    for (int b = 0; b < 4; b++) begin
      if (fetch_valid[b]) begin
        case (fetch_client[b])
          CLIENT_TAIL: begin
            if (!tail_touched[fetch_index[b][1:0]] && tail_state[fetch_index[b][1:0]] == COPY_READING
                && tail[fetch_index[b][1:0]].id == fetch_node[b]) begin
              tail_word_next[fetch_index[b][1:0]] = fetched[b];
              tail_state_next[fetch_index[b][1:0]] = COPY_VALID;
            end
          end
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

    for (int b = 0; b < 4; b++) begin
      if (issue[b]) begin
        case (issue_client[b])
          CLIENT_TAIL: begin
            if (!tail_touched[issue_index[b][1:0]] || early_issue[b]) begin
              tail_state_next[issue_index[b][1:0]] = COPY_READING;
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
          end
        endcase
      end
    end
    if (walk_read) begin
      walk_pending_next = 1'b1;
    end

    // Words and read marks of queued operations. A word read for one entry serves every entry still
    // waiting for the same node, since all held copies of a node are kept current.
    for (int j = 0; j < DEPTH; j++) begin
      for (int b = 0; b < 4; b++) begin
        if (fetch_valid[b] && fetch_client[b] == CLIENT_SLOT && slot_valid[j] && slot[j].fetch
            && !slot_word_valid[j] && slot[j].node == fetch_node[b]) begin
          slot_next[j].word = fetched[b];
          slot_word_valid_next[j] = 1'b1;
          slot_reading_next[j] = 1'b0;
        end
        if (issue[b] && issue_client[b] == CLIENT_SLOT && issue_slot[b] == DEPTH'(1) << j) begin
          slot_reading_next[j] = 1'b1;
        end
      end
    end
  end

  // The queue shifts towards slot 0, which holds the operation to execute, so no pointer selects it.
  // New micro-operations land behind the last one; words given by a decision need no update here,
  // because such decisions leave no queued operation that could change them.
  always_comb begin
    for (int j = 0; j < DEPTH; j++) begin
      automatic int base = int'(count) - int'(execute);
      automatic int offset = j - base;
      push_slot[j] = (offset >= 0) && (offset < int'(push_count));
      push_micro[j] = '0;
      for (int k = 0; k < MICRO_SLOTS; k++) begin
        if (offset == k) begin
          push_micro[j] = micro[k];
        end
      end
    end
  end

  // operation queue and list registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      slot_valid <= '0;
      slot_word_valid <= '0;
      slot_reading <= '0;
      count <= '0;
      head <= {4{PTR_NONE}};
      head_word <= '0;
      head_known <= '0;
      tail <= {4{PTR_NONE}};
      tail_word <= '0;
      tail_state <= {4{COPY_VALID}};
      free_top <= PTR_NONE;
      free_next <= PTR_NONE;
      free_state <= COPY_VALID;
      walk_pending <= 1'b0;
      walk_request <= '0;
      tail_moved <= 1'b1;
    end else begin
      for (int j = 0; j < DEPTH; j++) begin
        automatic int from = execute ? j + 1 : j;
        if (push_slot[j]) begin
          slot[j] <= push_micro[j];
          slot_valid[j] <= 1'b1;
          slot_word_valid[j] <= ~push_micro[j].fetch;
          slot_reading[j] <= 1'b0;
        end else if (from < DEPTH) begin
          slot[j] <= slot_next[from];
          slot_valid[j] <= slot_valid[from];
          slot_word_valid[j] <= slot_word_valid_next[from];
          slot_reading[j] <= slot_reading_next[from];
        end else begin
          slot[j] <= '0;
          slot_valid[j] <= 1'b0;
          slot_word_valid[j] <= 1'b0;
          slot_reading[j] <= 1'b0;
        end
      end
      count <= count + push_count - COUNT_BITS'(execute);

      head <= head_next;
      head_word <= head_word_next;
      head_known <= head_known_next;
      tail <= tail_next;
      tail_word <= tail_word_next;
      tail_state <= tail_state_next;
      free_top <= free_top_next;
      free_next <= free_next_next;
      free_state <= free_state_next;
      walk_pending <= walk_pending_next;
      tail_moved <= (tail_next != tail);
      if (walk_read) begin
        walk_request <= walk_node;
      end
    end
  end

  always_comb begin
    push_count = '0;
    for (int k = 0; k < MICRO_SLOTS; k++) begin
      push_count = push_count + COUNT_BITS'(micro[k].valid);
    end
  end

  // bank queues and reads in flight; new updates wait one cycle in a staging register so that the
  // queue merge starts from flops, and reads apply the staged updates meanwhile
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged <= '0;
      queue <= '0;
      queue_count <= '0;
      queue_read <= '0;
      queue_write <= '0;
      rmw <= '0;
      fetch_valid <= '0;
      fetch_client <= {4{CLIENT_SLOT}};
      fetch_index <= '0;
      fetch_node <= '0;
    end else begin
      staged[0] <= update0;
      staged[1] <= update1;
      for (int b = 0; b < 4; b++) begin
        rmw[b] <= start_rmw[b];
        fetch_valid[b] <= issue[b];
        fetch_client[b] <= issue_client[b];
        fetch_index[b] <= issue_index[b];
        fetch_node[b] <= issue_node[b];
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

  // Each bank queue is a ring: a write moves the read pointer and entries stay where they are. Fold
  // each staged update into the queued entry for its node, else append it. Every push folds, so a
  // queue holds at most one entry per node and needs no age order; the entry written this cycle
  // takes no fold.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [1:0]                 mine;
      logic [1:0][BANK_DEPTH-1:0] match;
      logic [1:0]                 append;
      logic [QUEUE_POINTER_BITS-1:0] second;

      queue_head[b] = queue[b][queue_read[b]];
      for (int u = 0; u < 2; u++) begin
        mine[u] = staged[u].valid && staged[u].node[1:0] == 2'(b);
        for (int i = 0; i < BANK_DEPTH; i++) begin
          match[u][i] = mine[u] && queue[b][i].valid && queue[b][i].node == staged[u].node
                      && !(pop[b] && queue_read[b] == QUEUE_POINTER_BITS'(i));
        end
        append[u] = mine[u] && (match[u] == '0);
      end
      second = queue_write[b] + QUEUE_POINTER_BITS'(append[0]);

      for (int i = 0; i < BANK_DEPTH; i++) begin
        queue_next[b][i] = queue[b][i];
        if (pop[b] && queue_read[b] == QUEUE_POINTER_BITS'(i)) begin
          queue_next[b][i].valid = 1'b0;
        end
        if (match[0][i]) begin
          queue_next[b][i] = merge_update(queue_next[b][i], staged[0]);
        end
        if (match[1][i]) begin
          queue_next[b][i] = merge_update(queue_next[b][i], staged[1]);
        end
        if (append[0] && queue_write[b] == QUEUE_POINTER_BITS'(i)) begin
          queue_next[b][i] = staged[0];
        end
        if (append[1] && second == QUEUE_POINTER_BITS'(i)) begin
          queue_next[b][i] = staged[1];
        end
      end
      queue_write_next[b] = second + QUEUE_POINTER_BITS'(append[1]);
      queue_count_next[b] = queue_count[b] - BANK_COUNT_BITS'(pop[b]) + BANK_COUNT_BITS'(append[0])
                          + BANK_COUNT_BITS'(append[1]);
    end
  end

  always_comb begin
    for (int x = 0; x < 4; x++) begin
      tail_valid[x] = (tail_state[x] == COPY_VALID);
    end
  end

  // queued work that cannot move a tail of a long list or the free stack
  always_comb begin
    push_only = 1'b1;
    push_lists = '0;
    for (int j = 0; j < DEPTH; j++) begin
      if (slot_valid[j]) begin
        if (slot[j].kind == MICRO_PUSH) begin
          push_lists[slot[j].list] = 1'b1;
        end else begin
          push_only = 1'b0;
        end
      end
    end
  end

  assign tails_steady = ~tail_moved;

  // nothing queued, read or waiting for a word
  always_comb begin
    drained = empty & ~walk_pending & (free_state == COPY_VALID) & ~staged[0].valid & ~staged[1].valid;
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
