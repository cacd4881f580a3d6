// In-order decision stage

module pre_slice_decide
  import pre_pkg::*;
  import pre_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // request at L3
  input  logic                          l3_valid,
  input  logic [6:0]                    l3_set,
  input  logic [8:0]                    l3_tag,
  input  logic                          l3_port,
  input  logic [11:0]                   l3_host_tag,
  input  way_t [7:0]                    l3_word,
  input  logic                          l3_hit_any,
  input  logic [2:0]                    l3_hit_way,
  input  logic                          l3_hit_pending,
  input  logic                          l3_invalid_any,
  input  logic [2:0]                    l3_invalid_way,
  input  logic                          l3_ghost_any,
  input  logic [2:0]                    l3_ghost_way,
  input  way_t                          l3_hit_word,
  input  way_t                          l3_ghost_word,
  input  logic [7:0]                    l3_free_t1,
  input  logic [7:0]                    l3_free_t2,
  output logic                          retire,

  // target adaptation
  input  logic [9:0]                    p_up,
  input  logic [9:0]                    p_down,
  input  logic                          named_miss,
  input  logic                          named_b1,
  input  logic                          named_b2,
  output logic                          p_load,
  output logic [9:0]                    p_value,
  output logic [9:0]                    t1_count,
  output logic [9:0]                    t2_count,
  output logic [9:0]                    b1_count,
  output logic [9:0]                    b2_count,

  // list-update sequencer
  input  logic                          seq_room,
  input  logic                          seq_hit_room,
  input  logic                          seq_empty,
  input  ptr_t [3:0]                    tail,
  input  node_t [3:0]                   tail_word,
  input  logic [3:0]                    tail_valid,
  input  logic [9:0]                    free_top,
  input  logic                          free_valid,
  input  logic                          drop_word_ready,
  input  node_t                         prefetch_word,
  output logic                          prefetch_valid,
  output logic [9:0]                    prefetch_node,
  output logic                          bundle_write,
  output bundle_t                       bundle,

  // victim walk
  input  logic                          tail_pending_t1,
  input  logic                          tail_pending_t2,
  input  logic                          walk_busy,
  input  logic                          walk_done,
  input  logic [1:0]                    walk_list,
  input  logic [9:0]                    walk_node,
  input  node_t                         walk_word,
  output logic                          walk_start,
  output logic [1:0]                    walk_first,
  output logic                          walk_second,
  output logic                          walk_clear,

  // pending-fill table
  input  logic [5:0]                    pend_count,
  input  logic [5:0]                    pend_count_t1,
  input  logic [5:0]                    pend_count_t2,
  input  logic                          pend_retiring_t1,
  input  logic                          pend_retiring_t2,
  input  logic [5:0]                    pend_limit,
  output logic                          alloc_valid,
  output logic [8:0]                    alloc_frame,
  output logic                          alloc_t2,
  output logic                          promote_valid,
  output logic [8:0]                    promote_frame,

  // directory updates
  input  logic                          dir_room_one,
  input  logic                          dir_room_three,
  output dir_update_t [2:0]             update,
  input  logic [3:0]                    report_valid,
  input  logic [3:0][1:0]               report_slot,
  input  logic [3:0][8:0]               report_tag,

  // response
  output logic                          rsp_valid,
  input  logic                          rsp_ready,
  output logic                          rsp_port,
  output logic [11:0]                   rsp_host_tag,
  output logic [8:0]                    rsp_frame,
  output logic                          rsp_hit,

  // victim record
  output logic                          vic_valid,
  input  logic                          vic_ready,
  output logic [8:0]                    vic_frame,
  output logic [6:0]                    vic_set,
  output logic [8:0]                    vic_tag,
  output logic                          vic_displaced,
  output logic [6:0]                    vic_old_set,
  output logic [8:0]                    vic_old_tag,

  // events
  output logic                          ev_hit,
  output logic                          ev_pending_hit,
  output logic                          ev_miss,
  output logic                          ev_ghost_hit,
  output logic                          ev_eviction,
  output logic                          ev_wait,

  output logic                          idle
);

  typedef enum logic [2:0] {
    SOURCE_NONE = 3'd0,
    SOURCE_LRU_B1 = 3'd1,
    SOURCE_LRU_B2 = 3'd2,
    SOURCE_FREE = 3'd3,
    SOURCE_NEW = 3'd4
  } source_t;

  typedef struct packed {
    logic        port;
    logic [11:0] host_tag;
    logic [8:0]  frame;
    logic        hit;
  } response_t;

  typedef struct packed {
    logic [8:0] frame;
    logic [6:0] set;
    logic [8:0] tag;
    logic       displaced;
    logic [6:0] old_set;
    logic [8:0] old_tag;
  } record_t;

  // policy state
  logic [9:0]  w_count;
  logic [10:0] g_count;
  logic [9:0]  free_count;
  logic [9:0]  t1_held;
  logic [9:0]  t2_held;
  logic [9:0]  b1_held;
  logic [9:0]  b2_held;
  logic [9:0]  free_held;
  logic        fired_delta;
  logic signed [2:0] delta_t1_q;
  logic signed [2:0] delta_t2_q;
  logic signed [2:0] delta_b1_q;
  logic signed [2:0] delta_b2_q;
  logic signed [2:0] delta_free_q;
  logic [1:0]  recent;

  // registered count comparisons
  logic [10:0] l1_sum;
  logic [10:0] l2_sum;
  logic        l1_ge512;
  logic        l1_ge513;
  logic        total_ge1024;
  logic        total_ge1025;
  logic        b1_ge1;
  logic        b1_ge2;
  logic        free_ge1;
  logic        t1_spent;
  logic        t2_spent;
  logic        promote_hit;

  // response and victim queues
  response_t [1:0] rsp_entry;
  logic [1:0]      rsp_count;
  logic            rsp_read;
  logic            rsp_write;
  record_t [3:0]   vic_entry;
  logic [3:0]      vic_entry_valid;
  logic [3:0]      vic_entry_ready;
  logic [1:0]      vic_head;
  logic [1:0]      vic_tail;
  logic            vic_write;
  logic            vic_read;

  // decision signals
  // selected ways, of which each use needs only some fields
  /* verilator lint_off UNUSEDSIGNAL */
  way_t            hit_word;
  way_t            drop_word;
  way_t            evict_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic            is_resident_hit;
  logic            is_ghost_hit;
  logic            warm;
  logic            set_full_resident;
  logic            drop_ghost;
  logic            drop_b1;
  logic            drop_b2;
  logic            lru_is_own;
  logic [2:0]      new_way;
  logic [2:0]      evict_way;
  logic [1:0]      evict_list;
  logic            cond_l1;
  logic            b1_left;
  logic            over;
  logic            free_left;
  source_t         source;
  logic            class_resident;
  logic            class_ghost;
  logic            class_setev;
  logic            class_warm;
  logic            class_full;
  logic            rule_t1;
  logic [1:0]      list_named;
  logic [1:0]      list_other;
  logic            any_named;
  logic            any_other;
  logic            spent_named;
  logic            t1_any;
  logic            t2_any;
  logic            pending_named;
  logic            pending_other;
  logic            fast_named;
  logic            fast_other;
  logic            fast;
  logic [1:0]      fast_list;
  logic [1:0]      victim_list;
  logic [9:0]      victim_node;
  node_t           victim_word;
  logic            victim_ok;
  logic [1:0]      ghost_list;
  logic            has_ghost;
  logic [9:0]      ghost_node;
  logic            ghost_ok;
  logic            table_ok;
  logic            settled;
  logic            quiet;
  logic            tails_final;
  logic            rsp_room;
  logic            vic_room;
  logic            fire;
  logic            needs_entry;
  response_t       response;
  record_t         record;
  logic            record_ready;
  logic            alloc_need;
  dir_update_t [2:0] update_next;
  logic signed [2:0] delta_t1;
  logic signed [2:0] delta_t2;
  logic signed [2:0] delta_b1;
  logic signed [2:0] delta_b2;
  logic signed [2:0] delta_free;

  // lowest set bit
  function automatic logic [2:0] first_way(input logic [7:0] vector);
    logic [2:0] position;
    position = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (vector[i]) begin
        position = 3'(i);
      end
    end
    return position;
  endfunction

  // classify the request at L3
  always_comb begin
    hit_word = l3_hit_word;
    is_resident_hit = l3_hit_any & ~hit_word.list[1];
    is_ghost_hit = l3_hit_any & hit_word.list[1];
    warm = int'(w_count) < RESIDENT_NODES;
    set_full_resident = ~l3_invalid_any & ~l3_ghost_any;
    drop_ghost = ~l3_invalid_any & l3_ghost_any;
    new_way = l3_invalid_any ? l3_invalid_way : l3_ghost_way;
    drop_word = l3_ghost_word;
    drop_b1 = drop_ghost & (drop_word.list == LIST_B1);
    drop_b2 = drop_ghost & (drop_word.list == LIST_B2);

    // ghost node source of a full miss, counted after the set's own ghost drop
    cond_l1 = drop_b1 ? l1_ge513 : l1_ge512;
    b1_left = drop_b1 ? b1_ge2 : b1_ge1;
    over = drop_ghost ? total_ge1025 : total_ge1024;
    free_left = drop_ghost | free_ge1;
    if (cond_l1 && b1_left) begin
      source = SOURCE_LRU_B1;
    end else if (cond_l1) begin
      source = SOURCE_NONE;
    end else if (over) begin
      source = SOURCE_LRU_B2;
    end else if (free_left) begin
      source = SOURCE_FREE;
    end else begin
      source = SOURCE_NEW;
    end

    // A set eviction can bring |T1| + |B1| to 513, so the set's own ghost can be B1's tail while B1's LRU
    // entry is dropped as well. The entry dropped is then the tail's predecessor, whose word the prefetch
    // slot reads in place of the set ghost's. The B2 rule needs all 1024 ways valid, which a set with a
    // ghost to drop contradicts.
    // The rule is spelled out from the registered comparisons for a B1 drop (not taken from the source), as it
    // steers the prefetch slot's read address.
    lru_is_own = drop_b1 & l1_ge513 & b1_ge2 & ~tail[LIST_B1].none & (drop_word.node == tail[LIST_B1].id);

    class_resident = l3_valid & is_resident_hit;
    class_ghost = l3_valid & is_ghost_hit;
    class_setev = l3_valid & ~l3_hit_any & set_full_resident;
    class_warm = l3_valid & ~l3_hit_any & ~set_full_resident & warm;
    class_full = l3_valid & ~l3_hit_any & ~set_full_resident & ~warm;
  end

  // victim by REPLACE: tail of the named list, else the other list's once the named one is spent, else walk
  always_comb begin
    if (class_ghost) begin
      rule_t1 = (hit_word.list == LIST_B1) ? named_b1 : named_b2;
    end else begin
      rule_t1 = named_miss;
    end
    list_named = rule_t1 ? LIST_T1 : LIST_T2;
    list_other = rule_t1 ? LIST_T2 : LIST_T1;
    any_named = rule_t1 ? t1_any : t2_any;
    any_other = rule_t1 ? t2_any : t1_any;
    spent_named = rule_t1 ? t1_spent : t2_spent;
    pending_named = rule_t1 ? tail_pending_t1 : tail_pending_t2;
    pending_other = rule_t1 ? tail_pending_t2 : tail_pending_t1;
    fast_named = any_named & ~pending_named;
    fast_other = spent_named & any_other & ~pending_other;
    fast = fast_named | fast_other;
    fast_list = fast_named ? list_named : list_other;

    // the pending flags of both tails decide the list, so both must be final
    if (fast) begin
      victim_list = fast_list;
      victim_node = tail[fast_list].id;
      victim_word = tail_word[fast_list];
      victim_ok = tail_valid[LIST_T1] & tail_valid[LIST_T2];
    end else begin
      victim_list = walk_list;
      victim_node = walk_node;
      victim_word = walk_word;
      victim_ok = walk_done;
    end
    ghost_list = (victim_list == LIST_T1) ? LIST_B1 : LIST_B2;
  end

  // ghost node for the displaced segment
  always_comb begin
    has_ghost = 1'b1;
    ghost_ok = 1'b1;
    ghost_node = hit_word.node;
    if (class_full) begin
      case (source)
        SOURCE_LRU_B1: begin
          ghost_node = lru_is_own ? tail_word[LIST_B1].prev.id : tail[LIST_B1].id;
          ghost_ok = tail_valid[LIST_B1] & (drop_word_ready | ~lru_is_own);
        end
        SOURCE_LRU_B2: begin
          ghost_node = tail[LIST_B2].id;
          ghost_ok = tail_valid[LIST_B2];
        end
        SOURCE_FREE: begin
          ghost_node = drop_ghost ? drop_word.node : free_top;
          ghost_ok = drop_ghost | free_valid;
        end
        SOURCE_NEW: begin
          ghost_node = g_count[9:0];
        end
        default: begin
          has_ghost = 1'b0;
        end
      endcase
    end
  end

  // set eviction picks the lowest non-pending way of the named list, else of the other
  always_comb begin
    if (named_miss) begin
      evict_way = (l3_free_t1 != 8'd0) ? first_way(l3_free_t1) : first_way(l3_free_t2);
    end else begin
      evict_way = (l3_free_t2 != 8'd0) ? first_way(l3_free_t2) : first_way(l3_free_t1);
    end
    evict_word = l3_word[evict_way];
    evict_list = evict_word.list;
  end

  // conditions for each class
  always_comb begin
    table_ok = pend_count < pend_limit;
    // the counts and the comparisons made from them settle two cycles after a decision
    quiet = (recent == 2'd0);
    settled = quiet & seq_empty;
    tails_final = tail_valid[LIST_T1] & tail_valid[LIST_T2];
    rsp_room = rsp_count != 2'd2;
    vic_room = ~vic_entry_valid[vic_tail];
    needs_entry = class_ghost | class_full | class_warm | class_setev;

    fire = 1'b0;
    if (class_resident) begin
      fire = rsp_room & seq_hit_room & (hit_word.list == LIST_T2 || dir_room_one);
    end else if (class_warm) begin
      fire = rsp_room & vic_room & table_ok & seq_room & dir_room_one;
    end else if (class_setev) begin
      fire = quiet & rsp_room & vic_room & table_ok & ((l3_free_t1 | l3_free_t2) != 8'd0) & seq_room
           & dir_room_one;
    end else if (class_full) begin
      fire = quiet & rsp_room & vic_room & table_ok & victim_ok & ghost_ok & seq_room & dir_room_three;
    end else if (class_ghost) begin
      fire = quiet & rsp_room & vic_room & table_ok & victim_ok & seq_room & dir_room_three;
    end

    // start a walk when only the victim is missing
    walk_start = (class_full | class_ghost) & ~fast & ~walk_busy & ~walk_done & settled & table_ok & tails_final;
    walk_first = spent_named ? list_other : list_named;
    walk_second = ~spent_named & any_other;
    walk_clear = fire;
  end

  assign retire = fire;
  assign alloc_valid = fire & alloc_need;
  assign alloc_t2 = class_ghost;
  assign promote_valid = fired_delta & promote_hit;

  // outputs of the decision
  always_comb begin
    response = '{port: l3_port, host_tag: l3_host_tag, frame: victim_node[8:0], hit: 1'b0};
    record = '{frame: victim_node[8:0], set: l3_set, tag: l3_tag, displaced: 1'b1,
               old_set: victim_word.set, old_tag: 9'd0};
    record_ready = 1'b0;
    update_next = '0;
    bundle = '0;
    bundle.valid = 1'b1;
    alloc_need = 1'b0;
    alloc_frame = victim_node[8:0];
    p_load = 1'b0;
    p_value = (hit_word.list == LIST_B1) ? p_up : p_down;
    delta_t1 = '0;
    delta_t2 = '0;
    delta_b1 = '0;
    delta_b2 = '0;
    delta_free = '0;

    if (class_resident) begin
      response.frame = hit_word.node[8:0];
      response.hit = ~l3_hit_pending;
      if (hit_word.list == LIST_T1) begin
        update_next[0] = '{valid: 1'b1, set: l3_set, way: l3_hit_way, keep_tag: 1'b0,
                           word: '{valid: 1'b1, list: LIST_T2, tag: hit_word.tag, node: hit_word.node},
                           report: 1'b0, slot: 2'd0};
        delta_t1 = delta_t1 - 3'sd1;
        delta_t2 = delta_t2 + 3'sd1;
      end
      bundle.resident_remove = 1'b1;
      bundle.resident_list = hit_word.list[0];
      bundle.resident_node = hit_word.node;
      bundle.resident_fetched = 1'b1;
      bundle.resident_push = 1'b1;
      bundle.resident_push_list = 1'b1;
      bundle.resident_push_node = hit_word.node;
      bundle.resident_location = {l3_set, l3_hit_way};
    end

    if (class_ghost) begin
      p_load = fire;
      alloc_need = 1'b1;
      // the victim's way goes first, so that its old tag and the record leave early
      update_next[0] = '{valid: 1'b1, set: victim_word.set, way: victim_word.way, keep_tag: 1'b1,
                         word: '{valid: 1'b1, list: ghost_list, tag: 9'd0, node: hit_word.node},
                         report: 1'b1, slot: vic_tail};
      update_next[1] = '{valid: 1'b1, set: l3_set, way: l3_hit_way, keep_tag: 1'b0,
                         word: '{valid: 1'b1, list: LIST_T2, tag: l3_tag, node: victim_node},
                         report: 1'b0, slot: 2'd0};
      if (hit_word.list == LIST_B1) begin
        delta_b1 = delta_b1 - 3'sd1;
      end else begin
        delta_b2 = delta_b2 - 3'sd1;
      end
      if (victim_list == LIST_T1) begin
        delta_t1 = delta_t1 - 3'sd1;
        delta_b1 = delta_b1 + 3'sd1;
      end else begin
        delta_t2 = delta_t2 - 3'sd1;
        delta_b2 = delta_b2 + 3'sd1;
      end
      delta_t2 = delta_t2 + 3'sd1;
      // the ghost takes the victim's way, the victim's node moves to T2
      bundle.resident_remove = 1'b1;
      bundle.resident_list = victim_list[0];
      bundle.resident_node = victim_node;
      bundle.resident_word = victim_word;
      bundle.ghost_remove = 1'b1;
      bundle.ghost_list = hit_word.list[0];
      bundle.ghost_node = hit_word.node;
      bundle.ghost_push = 1'b1;
      bundle.ghost_push_list = ghost_list[0];
      bundle.ghost_push_node = hit_word.node;
      bundle.ghost_location = {victim_word.set, victim_word.way};
      bundle.resident_push = 1'b1;
      bundle.resident_push_list = 1'b1;
      bundle.resident_push_node = victim_node;
      bundle.resident_location = {l3_set, l3_hit_way};
    end

    if (class_warm) begin
      response.frame = w_count[8:0];
      record = '{frame: w_count[8:0], set: l3_set, tag: l3_tag, displaced: 1'b0, old_set: 7'd0, old_tag: 9'd0};
      record_ready = 1'b1;
      alloc_need = 1'b1;
      alloc_frame = w_count[8:0];
      update_next[0] = '{valid: 1'b1, set: l3_set, way: new_way, keep_tag: 1'b0,
                         word: '{valid: 1'b1, list: LIST_T1, tag: l3_tag, node: w_count},
                         report: 1'b0, slot: 2'd0};
      delta_t1 = delta_t1 + 3'sd1;

      // no ghost exists before the first eviction, but a set ghost would be freed as in a full miss
      if (drop_ghost) begin
        if (drop_b1) begin
          delta_b1 = delta_b1 - 3'sd1;
        end else begin
          delta_b2 = delta_b2 - 3'sd1;
        end
        delta_free = delta_free + 3'sd1;
        bundle.ghost_remove = 1'b1;
        bundle.ghost_list = drop_word.list[0];
        bundle.ghost_node = drop_word.node;
        bundle.free_push = 1'b1;
        bundle.free_node = drop_word.node;
      end
      bundle.resident_push = 1'b1;
      bundle.resident_push_node = w_count;
      bundle.resident_location = {l3_set, new_way};
    end

    if (class_setev) begin
      response.frame = evict_word.node[8:0];
      record = '{frame: evict_word.node[8:0], set: l3_set, tag: l3_tag, displaced: 1'b1, old_set: l3_set,
                 old_tag: evict_word.tag};
      record_ready = 1'b1;
      alloc_need = 1'b1;
      alloc_frame = evict_word.node[8:0];
      update_next[0] = '{valid: 1'b1, set: l3_set, way: evict_way, keep_tag: 1'b0,
                         word: '{valid: 1'b1, list: LIST_T1, tag: l3_tag, node: evict_word.node},
                         report: 1'b0, slot: 2'd0};
      if (evict_list != LIST_T1) begin
        delta_t2 = delta_t2 - 3'sd1;
        delta_t1 = delta_t1 + 3'sd1;
      end
      bundle.resident_remove = 1'b1;
      bundle.resident_list = evict_list[0];
      bundle.resident_node = evict_word.node;
      bundle.resident_fetched = 1'b1;
      bundle.resident_push = 1'b1;
      bundle.resident_push_node = evict_word.node;
      bundle.resident_location = {l3_set, evict_way};
    end

    if (class_full) begin
      alloc_need = 1'b1;
      update_next[0] = '{valid: 1'b1, set: victim_word.set, way: victim_word.way, keep_tag: 1'b1,
                         word: '{valid: has_ghost, list: has_ghost ? ghost_list : 2'd0, tag: 9'd0,
                                 node: has_ghost ? ghost_node : 10'd0},
                         report: 1'b1, slot: vic_tail};
      update_next[1] = '{valid: 1'b1, set: l3_set, way: new_way, keep_tag: 1'b0,
                         word: '{valid: 1'b1, list: LIST_T1, tag: l3_tag, node: victim_node},
                         report: 1'b0, slot: 2'd0};

      bundle.resident_remove = 1'b1;
      bundle.resident_list = victim_list[0];
      bundle.resident_node = victim_node;
      bundle.resident_word = victim_word;
      if (victim_list == LIST_T1) begin
        delta_t1 = delta_t1 - 3'sd1;
      end else begin
        delta_t2 = delta_t2 - 3'sd1;
      end

      // ghost node from a list tail, the free stack or the counter
      case (source)
        SOURCE_LRU_B1: begin
          delta_b1 = delta_b1 - 3'sd1;
          update_next[2] = '{valid: 1'b1, set: lru_is_own ? prefetch_word.set : tail_word[LIST_B1].set,
                             way: lru_is_own ? prefetch_word.way : tail_word[LIST_B1].way,
                             keep_tag: 1'b0, word: '0, report: 1'b0, slot: 2'd0};
          bundle.drop = 1'b1;
          bundle.drop_list = 1'b0;
        end
        SOURCE_LRU_B2: begin
          delta_b2 = delta_b2 - 3'sd1;
          update_next[2] = '{valid: 1'b1, set: tail_word[LIST_B2].set, way: tail_word[LIST_B2].way,
                             keep_tag: 1'b0, word: '0, report: 1'b0, slot: 2'd0};
          bundle.drop = 1'b1;
          bundle.drop_list = 1'b1;
        end
        SOURCE_FREE: begin
          if (!drop_ghost) begin
            delta_free = delta_free - 3'sd1;
            bundle.free_pop = 1'b1;
          end
        end
        default: begin
        end
      endcase

      // the set's own ghost leaves its list and goes to the free stack, unless it is the ghost node
      if (drop_b1) begin
        delta_b1 = delta_b1 - 3'sd1;
      end
      if (drop_b2) begin
        delta_b2 = delta_b2 - 3'sd1;
      end
      // with the set ghost at B1's tail, the drop takes it and the unlink takes the LRU entry behind it
      if (drop_ghost) begin
        bundle.ghost_remove = 1'b1;
        bundle.ghost_list = drop_word.list[0];
        bundle.ghost_node = lru_is_own ? tail_word[LIST_B1].prev.id : drop_word.node;
        if (source != SOURCE_FREE) begin
          delta_free = delta_free + 3'sd1;
          bundle.free_push = 1'b1;
          bundle.free_node = drop_word.node;
        end
      end

      // the ghost takes the victim's way, the new segment takes its frame
      if (has_ghost) begin
        if (ghost_list == LIST_B1) begin
          delta_b1 = delta_b1 + 3'sd1;
        end else begin
          delta_b2 = delta_b2 + 3'sd1;
        end
        bundle.ghost_push = 1'b1;
        bundle.ghost_push_list = ghost_list[0];
        bundle.ghost_push_node = ghost_node;
        bundle.ghost_location = {victim_word.set, victim_word.way};
      end
      delta_t1 = delta_t1 + 3'sd1;
      bundle.resident_push = 1'b1;
      bundle.resident_push_node = victim_node;
      bundle.resident_location = {l3_set, new_way};
    end
  end

  // The deltas of a decision are registered at its edge and added to the held counts a cycle later, so the
  // adders stay off the decision path; the counts seen by every reader include the registered deltas, so they
  // are current one edge after the decision.
  assign t1_count = t1_held + (fired_delta ? 10'(delta_t1_q) : 10'd0);
  assign t2_count = t2_held + (fired_delta ? 10'(delta_t2_q) : 10'd0);
  assign b1_count = b1_held + (fired_delta ? 10'(delta_b1_q) : 10'd0);
  assign b2_count = b2_held + (fired_delta ? 10'(delta_b2_q) : 10'd0);
  assign free_count = free_held + (fired_delta ? 10'(delta_free_q) : 10'd0);

  // policy state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_held <= '0;
      t2_held <= '0;
      b1_held <= '0;
      b2_held <= '0;
      free_held <= '0;
      fired_delta <= 1'b0;
      delta_t1_q <= '0;
      delta_t2_q <= '0;
      delta_b1_q <= '0;
      delta_b2_q <= '0;
      delta_free_q <= '0;
      w_count <= '0;
      g_count <= 11'(RESIDENT_NODES);
      recent <= '0;
      update <= '0;
      promote_hit <= 1'b0;
      promote_frame <= '0;
    end else begin
      recent <= {recent[0], fire};
      update <= fire ? update_next : '0;
      fired_delta <= fire;
      promote_hit <= class_resident & (hit_word.list == LIST_T1);
      promote_frame <= hit_word.node[8:0];
      delta_t1_q <= delta_t1;
      delta_t2_q <= delta_t2;
      delta_b1_q <= delta_b1;
      delta_b2_q <= delta_b2;
      delta_free_q <= delta_free;
      t1_held <= t1_count;
      t2_held <= t2_count;
      b1_held <= b1_count;
      b2_held <= b2_count;
      free_held <= free_count;
      if (fire) begin
        if (class_warm) begin
          w_count <= w_count + 10'd1;
        end
        if (class_full && source == SOURCE_NEW) begin
          g_count <= g_count + 11'd1;
        end
      end
    end
  end

  // registered comparisons for the ghost source, two steps behind the counts, within the quiet cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_sum <= '0;
      l2_sum <= '0;
      l1_ge512 <= 1'b0;
      l1_ge513 <= 1'b0;
      total_ge1024 <= 1'b0;
      total_ge1025 <= 1'b0;
      b1_ge1 <= 1'b0;
      t1_any <= 1'b0;
      t2_any <= 1'b0;
      b1_ge2 <= 1'b0;
      free_ge1 <= 1'b0;
      t1_spent <= 1'b0;
      t2_spent <= 1'b0;
    end else begin
      l1_sum <= {1'b0, t1_count} + {1'b0, b1_count};
      l2_sum <= {1'b0, t2_count} + {1'b0, b2_count};
      l1_ge512 <= l1_sum >= 11'd512;
      l1_ge513 <= l1_sum >= 11'd513;
      total_ge1024 <= ({1'b0, l1_sum} + {1'b0, l2_sum}) >= 12'(RESIDENT_NODES + GHOST_NODES);
      total_ge1025 <= ({1'b0, l1_sum} + {1'b0, l2_sum}) >= 12'(RESIDENT_NODES + GHOST_NODES + 1);
      t1_any <= t1_count != 10'd0;
      t2_any <= t2_count != 10'd0;
      b1_ge1 <= b1_count >= 10'd1;
      b1_ge2 <= b1_count >= 10'd2;
      free_ge1 <= free_count >= 10'd1;
      // A list is spent when it is empty or every entry of it is pending. A fill that retires an entry of the
      // list clears the flag at once, because a decision can fire in the next cycle after a wait on the table.
      t1_spent <= ((t1_count == 10'd0) | (t1_count == 10'(pend_count_t1))) & ~pend_retiring_t1;
      t2_spent <= ((t2_count == 10'd0) | (t2_count == 10'(pend_count_t2))) & ~pend_retiring_t2;
    end
  end

  // response queue
  assign rsp_write = fire;
  assign rsp_read = rsp_valid & rsp_ready;
  assign rsp_valid = rsp_count != 2'd0;
  assign rsp_port = rsp_entry[0].port;
  assign rsp_host_tag = rsp_entry[0].host_tag;
  assign rsp_frame = rsp_entry[0].frame;
  assign rsp_hit = rsp_entry[0].hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_entry <= '0;
      rsp_count <= '0;
    end else begin
      if (rsp_read) begin
        rsp_entry[0] <= rsp_entry[1];
      end
      if (rsp_write) begin
        if (rsp_count == 2'd0 || (rsp_count == 2'd1 && rsp_read)) begin
          rsp_entry[0] <= response;
        end else begin
          rsp_entry[1] <= response;
        end
      end
      rsp_count <= rsp_count + 2'(rsp_write) - 2'(rsp_read);
    end
  end

  // victim records leave in decision order once the old tag is known
  assign vic_write = fire & (class_ghost | class_full | class_warm | class_setev);
  assign vic_valid = vic_entry_valid[vic_head] & vic_entry_ready[vic_head];
  assign vic_read = vic_valid & vic_ready;
  assign vic_frame = vic_entry[vic_head].frame;
  assign vic_set = vic_entry[vic_head].set;
  assign vic_tag = vic_entry[vic_head].tag;
  assign vic_displaced = vic_entry[vic_head].displaced;
  assign vic_old_set = vic_entry[vic_head].old_set;
  assign vic_old_tag = vic_entry[vic_head].old_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vic_entry <= '0;
      vic_entry_valid <= '0;
      vic_entry_ready <= '0;
      vic_head <= '0;
      vic_tail <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (report_valid[k]) begin
          vic_entry[report_slot[k]].old_tag <= report_tag[k];
          vic_entry_ready[report_slot[k]] <= 1'b1;
        end
      end
      if (vic_read) begin
        vic_entry_valid[vic_head] <= 1'b0;
        vic_entry_ready[vic_head] <= 1'b0;
        vic_head <= vic_head + 2'd1;
      end
      if (vic_write) begin
        vic_entry[vic_tail] <= record;
        vic_entry_valid[vic_tail] <= 1'b1;
        vic_entry_ready[vic_tail] <= record_ready;
        vic_tail <= vic_tail + 2'd1;
      end
    end
  end

  // events, registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_hit <= 1'b0;
      ev_pending_hit <= 1'b0;
      ev_miss <= 1'b0;
      ev_ghost_hit <= 1'b0;
      ev_eviction <= 1'b0;
      ev_wait <= 1'b0;
    end else begin
      ev_hit <= fire & class_resident & ~l3_hit_pending;
      ev_pending_hit <= fire & class_resident & l3_hit_pending;
      ev_miss <= fire & (class_full | class_warm | class_setev);
      ev_ghost_hit <= fire & class_ghost;
      ev_eviction <= fire & (class_full | class_ghost | class_setev);
      ev_wait <= needs_entry & ~table_ok;
    end
  end

  assign idle = (rsp_count == 2'd0) & (vic_entry_valid == 4'd0) & (update == '0);

  // the sequencer queues the bundle at the decision's edge
  assign bundle_write = fire;

  // the node that the request at L3 would unlink from the middle of a list, read before its decision
  assign prefetch_valid = l3_valid & (l3_hit_any | (~l3_invalid_any & l3_ghost_any));
  assign prefetch_node = l3_hit_any ? l3_hit_word.node
                       : (lru_is_own ? tail_word[LIST_B1].prev.id : l3_ghost_word.node);

endmodule
