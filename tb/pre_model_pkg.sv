// Replacement engine reference model

package pre_model_pkg;

  import pre_pkg::*;

  localparam int LIST_COUNT = 4;
  localparam int NODES = RESIDENT_NODES + GHOST_NODES;
  localparam int SETS = 128;
  localparam int NONE = -1;

  // list numbers as in the way word
  localparam int T1 = 0;
  localparam int T2 = 1;
  localparam int B1 = 2;
  localparam int B2 = 3;

  // REPLACE rules
  localparam int RULE_MISS = 0;
  localparam int RULE_B1 = 1;
  localparam int RULE_B2 = 2;

  typedef enum int {
    KIND_NONE,
    KIND_HIT,
    KIND_PENDING_HIT,
    KIND_GHOST_B1,
    KIND_GHOST_B2,
    KIND_WARM_MISS,
    KIND_FULL_MISS,
    KIND_SET_EVICTION
  } kind_t;

  typedef enum int {
    WAIT_NONE,
    WAIT_TABLE,
    WAIT_SET
  } wait_t;

  typedef struct {
    bit       valid;
    int       list;
    bit [8:0] tag;
    int       node;
  } way_t;

  // model faults and bench misuse found by the model
  int model_errors = 0;

  function automatic void model_error(string text);
    model_errors++;
    $display("BENCH ERROR model: %s", text);
  endfunction

  function automatic string kind_name(kind_t kind);
    case (kind)
      KIND_HIT: return "hit";
      KIND_PENDING_HIT: return "pending hit";
      KIND_GHOST_B1: return "B1 ghost hit";
      KIND_GHOST_B2: return "B2 ghost hit";
      KIND_WARM_MISS: return "warm-up miss";
      KIND_FULL_MISS: return "evicting miss";
      KIND_SET_EVICTION: return "set eviction";
      default: return "undecided";
    endcase
  endfunction

  // address mapping
  function automatic bit [18:0] address_segment(bit [39:0] address);
    return address[39:21];
  endfunction

  function automatic bit [2:0] segment_slice(bit [18:0] segment);
    bit [9:0] mixed;
    mixed = segment[9:0] ^ tag_mix(segment[18:10]);
    return mixed[2:0];
  endfunction

  function automatic bit [6:0] segment_set(bit [18:0] segment);
    bit [9:0] mixed;
    mixed = segment[9:0] ^ tag_mix(segment[18:10]);
    return mixed[9:3];
  endfunction

  function automatic bit [8:0] segment_tag(bit [18:0] segment);
    return segment[18:10];
  endfunction

  function automatic bit [18:0] make_segment(bit [2:0] slice, bit [6:0] set, bit [8:0] tag);
    bit [9:0] low;
    low = {set, slice} ^ tag_mix(tag);
    return {tag, low};
  endfunction

  // leading-one position, lg(0) = 0
  function automatic int lg(int n);
    int position;
    int rest;
    position = 0;
    rest = n;
    while (rest > 1) begin
      rest = rest >> 1;
      position++;
    end
    return position;
  endfunction

  function automatic int max_int(int a, int b);
    return (a > b) ? a : b;
  endfunction

  function automatic int min_int(int a, int b);
    return (a < b) ? a : b;
  endfunction

  // expected victim record
  class pre_victim;
    bit [11:0] frame;
    bit [18:0] segment;
    bit        displaced;
    bit [8:0]  old_tag;
    bit [6:0]  old_set;

    function bit [47:0] record();
      return {old_set, old_tag, displaced, segment, frame};
    endfunction

    function string text();
      return $sformatf("frame %03h segment %05h displaced %0d old set %0d old tag %0d",
                       frame, segment, displaced, old_set, old_tag);
    endfunction
  endclass

  function automatic string record_text(bit [47:0] record);
    return $sformatf("frame %03h segment %05h displaced %0d old set %0d old tag %0d",
                     record[11:0], record[30:12], record[31], record[47:41], record[40:32]);
  endfunction

  // one host request and its predicted outcome
  class pre_request;
    int        port;
    bit [11:0] host_tag;
    bit [39:0] address;
    int        slice;
    bit [6:0]  set;
    bit [8:0]  tag;
    longint    accept_cycle;
    bit        decided;
    kind_t     kind;
    bit [8:0]  frame;
    bit        hit;
    int        depends[$];
    bit [18:0] dropped[$];
    pre_victim victim;
    pre_request original;
    pre_request alternative[2];

    function bit depends_on(int frame_index);
      foreach (depends[index]) begin
        if (depends[index] == frame_index) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit [11:0] global_frame();
      return {slice[2:0], frame};
    endfunction

    function string text();
      return $sformatf("port %0d tag %03h segment %05h (slice %0d set %0d tag %0d)", port, host_tag,
                       address[39:21], slice, set, tag);
    endfunction
  endclass

  // one slice: lists, directory, pending table, counters
  class pre_slice_model;
    int        index;
    way_t      directory[SETS][WAYS];
    int        node_set[NODES];
    int        node_way[NODES];
    int        node_list[NODES];
    int        newer[NODES];
    int        older[NODES];
    int        head[LIST_COUNT];
    int        tail[LIST_COUNT];
    int        count[LIST_COUNT];
    int        target;
    int        warm;
    int        ghost_next;
    int        free_stack[$];
    bit        pending[RESIDENT_NODES];
    int        pending_count;
    int        limit_field;
    bit [15:0] hits;
    bit [15:0] pending_hits;
    bit [15:0] misses;
    bit [15:0] ghost_hits;
    bit [15:0] evictions;
    bit [15:0] fills;
    bit [15:0] stray_fills;
    longint    waits_low;
    longint    waits_high;
    longint    now;
    wait_t     waiting;
    longint    wait_start;
    bit        wait_on_set;
    int        wait_episodes;
    // misses whose set ghost was B1's tail and that dropped the entry in front of it as well
    int        tail_ghost_drops;
    int        stale_frames[$];
    int        stale_left;
    pre_request queue[$];
    pre_victim  victims[$];

    function new(int slice_index);
      index = slice_index;
      reset();
    endfunction

    // initial state after reset, initialisation or BIST
    function void reset();
      foreach (directory[set_index, way_index]) begin
        directory[set_index][way_index].valid = 1'b0;
        directory[set_index][way_index].list = T1;
        directory[set_index][way_index].tag = '0;
        directory[set_index][way_index].node = 0;
      end
      for (int node = 0; node < NODES; node++) begin
        node_set[node] = NONE;
        node_way[node] = NONE;
        node_list[node] = NONE;
        newer[node] = NONE;
        older[node] = NONE;
      end
      for (int list = 0; list < LIST_COUNT; list++) begin
        head[list] = NONE;
        tail[list] = NONE;
        count[list] = 0;
      end
      target = 0;
      warm = 0;
      ghost_next = RESIDENT_NODES;
      free_stack.delete();
      foreach (pending[frame_index]) begin
        pending[frame_index] = 1'b0;
      end
      pending_count = 0;
      limit_field = PENDING_FILLS;
      tail_ghost_drops = 0;
      clear_counters();
      waiting = WAIT_NONE;
      wait_start = 0;
      wait_on_set = 1'b0;
      stale_frames.delete();
      stale_left = 0;
      queue.delete();
      victims.delete();
    endfunction

    function void clear_counters();
      hits = '0;
      pending_hits = '0;
      misses = '0;
      ghost_hits = '0;
      evictions = '0;
      fills = '0;
      stray_fills = '0;
      waits_low = 0;
      waits_high = 0;
      wait_episodes = 0;
    endfunction

    function pre_slice_model copy();
      pre_slice_model twin;
      twin = new(index);
      twin.directory = directory;
      twin.node_set = node_set;
      twin.node_way = node_way;
      twin.node_list = node_list;
      twin.newer = newer;
      twin.older = older;
      twin.head = head;
      twin.tail = tail;
      twin.count = count;
      twin.target = target;
      twin.warm = warm;
      twin.ghost_next = ghost_next;
      twin.free_stack = free_stack;
      twin.pending = pending;
      twin.pending_count = pending_count;
      twin.limit_field = limit_field;
      twin.hits = hits;
      twin.pending_hits = pending_hits;
      twin.misses = misses;
      twin.ghost_hits = ghost_hits;
      twin.evictions = evictions;
      twin.fills = fills;
      twin.stray_fills = stray_fills;
      twin.waits_low = waits_low;
      twin.waits_high = waits_high;
      twin.wait_episodes = wait_episodes;
      twin.tail_ghost_drops = tail_ghost_drops;
      twin.now = now;
      twin.waiting = waiting;
      twin.wait_start = wait_start;
      twin.wait_on_set = wait_on_set;
      twin.stale_frames = stale_frames;
      twin.stale_left = stale_left;
      twin.queue = queue;
      twin.victims = victims;
      return twin;
    endfunction

    // list primitives, head = MRU end
    function void push_head(int list, int node);
      node_list[node] = list;
      newer[node] = NONE;
      older[node] = head[list];
      if (head[list] != NONE) begin
        newer[head[list]] = node;
      end else begin
        tail[list] = node;
      end
      head[list] = node;
      count[list]++;
    endfunction

    function void unlink(int node);
      int list;
      list = node_list[node];
      if (list == NONE) begin
        model_error($sformatf("slice %0d: node %0d is in no list", index, node));
        return;
      end
      if (newer[node] != NONE) begin
        older[newer[node]] = older[node];
      end else begin
        head[list] = older[node];
      end
      if (older[node] != NONE) begin
        newer[older[node]] = newer[node];
      end else begin
        tail[list] = newer[node];
      end
      newer[node] = NONE;
      older[node] = NONE;
      node_list[node] = NONE;
      count[list]--;
    endfunction

    function int pend_limit();
      if (limit_field == 0) begin
        return 1;
      end
      if (limit_field > PENDING_FILLS) begin
        return PENDING_FILLS;
      end
      return limit_field;
    endfunction

    function bit table_full();
      return pending_count >= pend_limit();
    endfunction

    function void add_pending(int frame_index);
      if (pending[frame_index]) begin
        model_error($sformatf("slice %0d: frame %0d allocated twice", index, frame_index));
      end
      pending[frame_index] = 1'b1;
      pending_count++;
    endfunction

    // first non-pending entry from the LRU end; skipped entries become dependencies
    function int walk(int list, pre_request request);
      int node;
      node = tail[list];
      while (node != NONE) begin
        if (!pending[node]) begin
          return node;
        end
        request.depends.push_back(node);
        node = newer[node];
      end
      return NONE;
    endfunction

    function int named_list(int rule);
      if (count[T1] >= 1 && (count[T1] > target || (rule == RULE_B2 && count[T1] == target))) begin
        return T1;
      end
      return T2;
    endfunction

    function int replace(int rule, pre_request request);
      int list;
      int victim;
      list = named_list(rule);
      victim = walk(list, request);
      if (victim == NONE) begin
        victim = walk((list == T1) ? T2 : T1, request);
      end
      return victim;
    endfunction

    // ghost way leaves the directory; its node is reused by the caller
    function void drop_ghost(int node);
      int set_index;
      int way_index;
      set_index = node_set[node];
      way_index = node_way[node];
      directory[set_index][way_index].valid = 1'b0;
      directory[set_index][way_index].list = T1;
      directory[set_index][way_index].tag = '0;
      directory[set_index][way_index].node = 0;
      unlink(node);
      node_set[node] = NONE;
      node_way[node] = NONE;
    endfunction

    function void record_victim(pre_request request, int frame_index, bit displaced, int old_set, bit [8:0] old_tag);
      pre_victim victim;
      victim = new();
      victim.frame = {index[2:0], frame_index[8:0]};
      victim.segment = make_segment(index[2:0], request.set, request.tag);
      victim.displaced = displaced;
      victim.old_tag = displaced ? old_tag : '0;
      victim.old_set = displaced ? old_set[6:0] : '0;
      request.victim = victim;
      victims.push_back(victim);
      if (displaced) begin
        evictions++;
      end
    endfunction

    // resident node moves into a new way of the requested set
    function void place(pre_request request, int way_index, int list, int node);
      directory[request.set][way_index].valid = 1'b1;
      directory[request.set][way_index].list = list;
      directory[request.set][way_index].tag = request.tag;
      directory[request.set][way_index].node = node;
      node_set[node] = request.set;
      node_way[node] = way_index;
      push_head(list, node);
    endfunction

    function void finish(pre_request request, kind_t kind, int frame_index, bit hit);
      request.decided = 1'b1;
      request.kind = kind;
      request.frame = frame_index[8:0];
      request.hit = hit;
    endfunction

    // resident victim leaves its way: to a ghost with node ghost, or invalid
    function void evict_resident(int victim, int ghost);
      int set_index;
      int way_index;
      int list;
      set_index = node_set[victim];
      way_index = node_way[victim];
      list = node_list[victim];
      unlink(victim);
      if (ghost == NONE) begin
        directory[set_index][way_index].valid = 1'b0;
        directory[set_index][way_index].list = T1;
        directory[set_index][way_index].tag = '0;
        directory[set_index][way_index].node = 0;
      end else begin
        directory[set_index][way_index].list = (list == T1) ? B1 : B2;
        directory[set_index][way_index].node = ghost;
        node_set[ghost] = set_index;
        node_way[ghost] = way_index;
        push_head((list == T1) ? B1 : B2, ghost);
      end
    endfunction

    function int find_way(pre_request request);
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        if (directory[request.set][way_index].valid && directory[request.set][way_index].tag == request.tag) begin
          return way_index;
        end
      end
      return NONE;
    endfunction

    function bit resident_hit(pre_request request, int way_index);
      int frame_index;
      frame_index = directory[request.set][way_index].node;
      if (pending[frame_index]) begin
        request.depends.push_back(frame_index);
      end
      unlink(frame_index);
      push_head(T2, frame_index);
      directory[request.set][way_index].list = T2;
      if (pending[frame_index]) begin
        pending_hits++;
        finish(request, KIND_PENDING_HIT, frame_index, 1'b0);
      end else begin
        hits++;
        finish(request, KIND_HIT, frame_index, 1'b1);
      end
      return 1'b1;
    endfunction

    function bit ghost_hit(pre_request request, int way_index);
      int ghost;
      int list;
      int step;
      int victim;
      int victim_set;
      bit [8:0] victim_tag;
      if (table_full()) begin
        return 1'b0;
      end
      ghost = directory[request.set][way_index].node;
      list = directory[request.set][way_index].list;

      // adapt the target with the counts before the ghost leaves
      if (list == B1) begin
        step = 1 << max_int(0, lg(count[B2]) - lg(count[B1]));
        target = min_int(RESIDENT_NODES, target + step);
      end else begin
        step = 1 << max_int(0, lg(count[B1]) - lg(count[B2]));
        target = max_int(0, target - step);
      end

      victim = replace((list == B1) ? RULE_B1 : RULE_B2, request);
      if (victim == NONE) begin
        model_error($sformatf("slice %0d: ghost hit found no victim", index));
        return 1'b1;
      end
      unlink(ghost);
      victim_set = node_set[victim];
      victim_tag = directory[victim_set][node_way[victim]].tag;
      evict_resident(victim, ghost);
      place(request, way_index, T2, victim);
      add_pending(victim);
      ghost_hits++;
      record_victim(request, victim, 1'b1, victim_set, victim_tag);
      finish(request, (list == B1) ? KIND_GHOST_B1 : KIND_GHOST_B2, victim, 1'b0);
      return 1'b1;
    endfunction

    // set eviction: lowest non-pending way of the named list, else of the other
    function int set_eviction_way(pre_request request);
      int list;
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        if (pending[directory[request.set][way_index].node]) begin
          request.depends.push_back(directory[request.set][way_index].node);
        end
      end
      list = named_list(RULE_MISS);
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        if (directory[request.set][way_index].list == list && !pending[directory[request.set][way_index].node]) begin
          return way_index;
        end
      end
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        if (!pending[directory[request.set][way_index].node]) begin
          return way_index;
        end
      end
      return NONE;
    endfunction

    function bit miss(pre_request request);
      int way_index;
      int ghost_way;
      int node;
      int ghost;
      int victim;
      int victim_set;
      bit [8:0] victim_tag;
      bit [8:0] old_tag;
      bit set_ghost_tail;
      if (table_full()) begin
        waiting = WAIT_TABLE;
        return 1'b0;
      end

      // lowest invalid way, else lowest ghost way
      way_index = NONE;
      ghost_way = NONE;
      for (int scan = WAYS - 1; scan >= 0; scan--) begin
        if (!directory[request.set][scan].valid) begin
          way_index = scan;
        end
        if (directory[request.set][scan].valid && directory[request.set][scan].list >= B1) begin
          ghost_way = scan;
        end
      end

      // full set without ghosts: set eviction
      if (way_index == NONE && ghost_way == NONE) begin
        request.depends.delete();
        way_index = set_eviction_way(request);
        if (way_index == NONE) begin
          waiting = WAIT_SET;
          return 1'b0;
        end
        node = directory[request.set][way_index].node;
        old_tag = directory[request.set][way_index].tag;
        unlink(node);
        place(request, way_index, T1, node);
        add_pending(node);
        misses++;
        record_victim(request, node, 1'b1, request.set, old_tag);
        finish(request, KIND_SET_EVICTION, node, 1'b0);
        return 1'b1;
      end

      set_ghost_tail = 1'b0;
      if (way_index == NONE) begin
        way_index = ghost_way;
        node = directory[request.set][way_index].node;
        set_ghost_tail = node == tail[B1];
        drop_ghost(node);
        free_stack.push_back(node);
      end

      // warm-up hands out never-used frames
      if (warm < RESIDENT_NODES) begin
        node = warm;
        warm++;
        place(request, way_index, T1, node);
        add_pending(node);
        misses++;
        record_victim(request, node, 1'b0, 0, '0);
        finish(request, KIND_WARM_MISS, node, 1'b0);
        return 1'b1;
      end

      // ghost node for the victim
      ghost = NONE;
      if (count[T1] + count[B1] >= RESIDENT_NODES) begin
        if (count[B1] > 0) begin
          ghost = tail[B1];
          if (set_ghost_tail) begin
            tail_ghost_drops++;
          end
          request.dropped.push_back(node_segment(ghost));
          drop_ghost(ghost);
        end
      end else if (count[T1] + count[T2] + count[B1] + count[B2] >= NODES) begin
        ghost = tail[B2];
        request.dropped.push_back(node_segment(ghost));
        drop_ghost(ghost);
      end else if (free_stack.size() > 0) begin
        ghost = free_stack.pop_back();
      end else begin
        ghost = ghost_next;
        ghost_next++;
        if (ghost >= NODES) begin
          model_error($sformatf("slice %0d: ghost counter overflow", index));
        end
      end

      victim = replace(RULE_MISS, request);
      if (victim == NONE) begin
        model_error($sformatf("slice %0d: miss found no victim", index));
        return 1'b1;
      end
      victim_set = node_set[victim];
      victim_tag = directory[victim_set][node_way[victim]].tag;
      evict_resident(victim, ghost);
      place(request, way_index, T1, victim);
      add_pending(victim);
      misses++;
      record_victim(request, victim, 1'b1, victim_set, victim_tag);
      finish(request, KIND_FULL_MISS, victim, 1'b0);
      return 1'b1;
    endfunction

    function bit decide(pre_request request);
      int way_index;
      request.depends.delete();
      request.dropped.delete();
      way_index = find_way(request);
      if (way_index != NONE && directory[request.set][way_index].list <= T2) begin
        return resident_hit(request, way_index);
      end
      if (way_index != NONE) begin
        if (!ghost_hit(request, way_index)) begin
          waiting = WAIT_TABLE;
          return 1'b0;
        end
        return 1'b1;
      end
      return miss(request);
    endfunction

    // decide queued requests in order until one must wait
    // The slice may take a waiting request later than the model does, so WAITS gets a range.
    function void drain();
      wait_t reason;
      longint duration;
      while (queue.size() > 0) begin
        reason = waiting;
        if (!decide(queue[0])) begin
          if (reason == WAIT_NONE) begin
            wait_start = now;
            wait_on_set = 1'b0;
            wait_episodes++;
          end
          if (waiting == WAIT_SET) begin
            wait_on_set = 1'b1;
          end
          break;
        end
        if (reason != WAIT_NONE) begin
          duration = now - wait_start;
          waits_high += duration + 4;
          if (!wait_on_set) begin
            waits_low += (duration > 24) ? duration - 24 : 0;
          end
          waiting = WAIT_NONE;
        end
        void'(queue.pop_front());
        if (stale_left > 0) begin
          stale_left--;
          if (stale_left == 0) begin
            foreach (stale_frames[index]) begin
              pending[stale_frames[index]] = 1'b0;
            end
            stale_frames.delete();
          end
        end
      end
    endfunction

    function void submit(pre_request request, longint cycle);
      now = cycle;
      request.decided = 1'b0;
      request.kind = KIND_NONE;
      queue.push_back(request);
      drain();
    endfunction

    // fill for a local frame; returns 1 when it retired an entry
    // fills of one edge all retire before a waiting request is decided
    function bit fill(int frame_index, longint cycle, bit decide_now = 1'b1);
      bit retired;
      now = cycle;
      retired = pending[frame_index];
      if (retired) begin
        pending[frame_index] = 1'b0;
        pending_count--;
        fills++;
      end else begin
        stray_fills++;
      end
      if (decide_now) begin
        drain();
      end
      return retired;
    endfunction

    // A fill frees its entry, but the requests already waiting still see the frame pending.
    function bit fill_stale(int frame_index, longint cycle);
      now = cycle;
      if (!pending[frame_index]) begin
        stray_fills++;
        return 1'b0;
      end
      pending_count--;
      fills++;
      stale_frames.push_back(frame_index);
      stale_left = queue.size();
      if (stale_left == 0) begin
        pending[frame_index] = 1'b0;
        stale_frames.delete();
      end
      return 1'b1;
    endfunction

    function void write_config(bit [15:0] data);
      limit_field = data[5:0];
      if (data[15]) begin
        clear_counters();
      end
      drain();
    endfunction

    // expected register value; WAITS gives a range
    function void register_value(int register, output bit [15:0] low, output bit [15:0] high);
      bit [15:0] value;
      value = '0;
      case (register)
        0: value = (limit_field == 0) ? 16'd1 : 16'(limit_field);
        2: value = 16'(target);
        3: value = 16'(count[T1]);
        4: value = 16'(count[T2]);
        5: value = 16'(count[B1]);
        6: value = 16'(count[B2]);
        7: value = 16'(pending_count);
        8: value = hits;
        9: value = pending_hits;
        10: value = misses;
        11: value = ghost_hits;
        12: value = evictions;
        13: value = fills;
        14: value = stray_fills;
        default: value = '0;
      endcase
      low = value;
      high = value;
      if (register == 15) begin
        low = 16'(waits_low);
        high = (waits_high > 65535) ? 16'hffff : 16'(waits_high);
      end
    endfunction

    // helpers for stimulus
    function int list_node(int list, int position);
      int node;
      node = head[list];
      for (int step = 0; step < position && node != NONE; step++) begin
        node = older[node];
      end
      return node;
    endfunction

    function bit [18:0] node_segment(int node);
      return make_segment(index[2:0], node_set[node][6:0], directory[node_set[node]][node_way[node]].tag);
    endfunction

    function int free_ways(int set_index);
      int free;
      free = 0;
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        if (!directory[set_index][way_index].valid) begin
          free++;
        end
      end
      return free;
    endfunction

    function bit segment_known(bit [6:0] set_index, bit [8:0] tag);
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        if (directory[set_index][way_index].valid && directory[set_index][way_index].tag == tag) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function string set_text(int set_index);
      string text;
      text = "";
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        if (directory[set_index][way_index].valid) begin
          text = {text, $sformatf(" w%0d:%s/t%0d/n%0d%s", way_index,
                                  (directory[set_index][way_index].list == T1) ? "T1" :
                                  (directory[set_index][way_index].list == T2) ? "T2" :
                                  (directory[set_index][way_index].list == B1) ? "B1" : "B2",
                                  directory[set_index][way_index].tag, directory[set_index][way_index].node,
                                  (directory[set_index][way_index].node < RESIDENT_NODES &&
                                   directory[set_index][way_index].list <= T2 &&
                                   pending[directory[set_index][way_index].node]) ? "p" : "")};
        end else begin
          text = {text, $sformatf(" w%0d:-", way_index)};
        end
      end
      return text;
    endfunction

    // structural checks of the model's own state
    function void self_check();
      int total;
      int seen[LIST_COUNT];
      int node;
      for (int list = 0; list < LIST_COUNT; list++) begin
        seen[list] = 0;
        node = head[list];
        while (node != NONE && seen[list] <= NODES) begin
          seen[list]++;
          if (node_list[node] != list) begin
            model_error($sformatf("slice %0d: node %0d list mismatch", index, node));
          end
          if (directory[node_set[node]][node_way[node]].node != node ||
              directory[node_set[node]][node_way[node]].list != list ||
              !directory[node_set[node]][node_way[node]].valid) begin
            model_error($sformatf("slice %0d: node %0d location mismatch", index, node));
          end
          node = older[node];
        end
        if (seen[list] != count[list]) begin
          model_error($sformatf("slice %0d: list %0d count %0d walk %0d", index, list, count[list], seen[list]));
        end
      end
      total = count[T1] + count[T2];
      if (total != warm) begin
        model_error($sformatf("slice %0d: resident %0d warm %0d", index, total, warm));
      end
      if (count[B1] + count[B2] + free_stack.size() + (NODES - ghost_next) != GHOST_NODES) begin
        model_error($sformatf("slice %0d: ghost nodes do not add up", index));
      end
    endfunction
  endclass

endpackage
