// Replacement engine testbench

`timescale 1ns / 1ps

module pre_tb;

  import pre_pkg::*;
  import pre_model_pkg::*;

  localparam int RESET_SETTLE = 8;
  localparam int INIT_CYCLES = 128;
  localparam int RING_RESET_SETTLE = 3;
  localparam int RING_TIMEOUT = 40;
  localparam int RING_GAP = 3;
  localparam int RING_LONE_WINDOW = 12;
  localparam int MAX_TRIES = 600;
  localparam int MAX_ERRORS = 20;
  localparam int STALL_LIMIT = 30000;
  localparam int LOOKUP_LATENCY = 8;
  // reach of 8 pending entries at one miss every 4 cycles
  localparam int FILL_REACH = 32;
  // a decision's response is taken 3 edges after it, and a fill retires 3 edges after it is taken
  localparam int ANSWER_EDGES = 3;
  localparam int RETIRE_EDGES = 3;
  // fills offered this many cycles before the end of their entry's reach, for link contention
  localparam int REACH_SLACK = 2;

  // generator kinds
  localparam int GEN_NONE = 0;
  localparam int GEN_FRESH = 1;
  localparam int GEN_HIT = 2;
  localparam int GEN_GHOST = 3;
  localparam int GEN_RANDOM = 4;
  localparam int GEN_B2_TAIL = 5;

  // run options
  string     test_name;
  int        seed;
  real       period_ns;
  real       ring_period_ns;
  real       core_high_ns;
  real       core_low_ns;
  real       core_quarter_ns;
  real       ring_phase_ns;
  bit [63:0] random_state;
  int        errors;
  bit        finished;
  int        trace_slice;
  // a bad input for the tail ghost case: its set evictions are left out
  bit        skip_set_eviction;
  // largest mean interval of slice 0's evicting misses that passes; +miss_limit_cycles moves it to show the check live
  real       miss_limit;
  bit        miss_limit_given;

  // clocks, resets and pins
  logic clk_core;
  logic clk_ring;
  logic rst_core_n;
  logic rst_ring_n;
  logic test_mode;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic bist_en;
  logic bist_done;
  logic bist_fail;

  // host links
  logic        host_req_valid [2];
  logic        host_req_ready [2];
  logic [39:0] host_req_addr [2];
  logic [11:0] host_req_tag [2];
  logic        host_rsp_valid [2];
  logic        host_rsp_ready [2];
  logic [11:0] host_rsp_tag [2];
  logic [11:0] host_rsp_frame [2];
  logic        host_rsp_hit [2];

  // victim and fill links
  logic        victim_valid [2];
  logic        victim_ready [2];
  logic [47:0] victim_record [2];
  logic        fill_valid [2];
  logic        fill_ready [2];
  logic [11:0] fill_frame [2];

  // ring
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

  pre_top dut (
    .clk_core        (clk_core),
    .clk_ring        (clk_ring),
    .rst_core_n      (rst_core_n),
    .rst_ring_n      (rst_ring_n),
    .host0_req_valid (host_req_valid[0]),
    .host0_req_ready (host_req_ready[0]),
    .host0_req_addr  (host_req_addr[0]),
    .host0_req_tag   (host_req_tag[0]),
    .host0_rsp_valid (host_rsp_valid[0]),
    .host0_rsp_ready (host_rsp_ready[0]),
    .host0_rsp_tag   (host_rsp_tag[0]),
    .host0_rsp_frame (host_rsp_frame[0]),
    .host0_rsp_hit   (host_rsp_hit[0]),
    .host1_req_valid (host_req_valid[1]),
    .host1_req_ready (host_req_ready[1]),
    .host1_req_addr  (host_req_addr[1]),
    .host1_req_tag   (host_req_tag[1]),
    .host1_rsp_valid (host_rsp_valid[1]),
    .host1_rsp_ready (host_rsp_ready[1]),
    .host1_rsp_tag   (host_rsp_tag[1]),
    .host1_rsp_frame (host_rsp_frame[1]),
    .host1_rsp_hit   (host_rsp_hit[1]),
    .victim0_valid   (victim_valid[0]),
    .victim0_ready   (victim_ready[0]),
    .victim0_record  (victim_record[0]),
    .victim1_valid   (victim_valid[1]),
    .victim1_ready   (victim_ready[1]),
    .victim1_record  (victim_record[1]),
    .fill0_valid     (fill_valid[0]),
    .fill0_ready     (fill_ready[0]),
    .fill0_frame     (fill_frame[0]),
    .fill1_valid     (fill_valid[1]),
    .fill1_ready     (fill_ready[1]),
    .fill1_frame     (fill_frame[1]),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bist_en         (bist_en),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
  );

  // random numbers (own generator, so runs repeat on every simulator)
  function automatic bit [31:0] rand32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  // error reporting
  longint cycle;
  longint ring_cycle;

  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%0t): %s", cycle, $realtime, text);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    errors += model_errors;
    $display("run %s: %0d core cycles, %0d fills, %0d waits with two outcomes (%0d took the stale one), %0d errors",
             test_name, cycle, fills_accepted, alt_episodes, alt_stale_taken, errors);
    $display("ring: %0d packets passed, longest %0d ring cycles, %0d refused, %0d lost, %0d lone flits after ring reset, longest answer %0d ring cycles",
             foreign_packets, foreign_latency_max, not_done_count, lost_count, lone_flits, ring_round_trip_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // clocks
  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_period_ns = 8.0;
    core_high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    core_quarter_ns = period_ns / 4.0;
    clk_core = 1'b0;
    #(1.0);
    forever begin
      clk_core = 1'b1;
      #(core_high_ns);
      clk_core = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    clk_ring = 1'b0;
    #(0.001);
    #(ring_phase_ns);
    forever begin
      clk_ring = 1'b1;
      #(ring_period_ns / 2.0);
      clk_ring = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // reference models and scoreboard state
  pre_slice_model models [SLICES];
  pre_request     outstanding [int];
  pre_request     order_queue [2][SLICES][$];
  int             unanswered [SLICES];
  bit [11:0]      next_tag [2];

  // host drivers
  pre_request host_queue [2][$];
  pre_request host_present [2];
  int         gen_kind [2];
  int         gen_remaining [2];
  bit [7:0]   gen_slices [2];
  int         gen_slice_next [2];
  int         gen_fresh_counter [SLICES];
  int         spare_tag [SLICES][SETS];
  int         gen_set_span;
  int         gen_percent_hit;
  int         gen_percent_ghost;
  int         gen_percent_recent;
  int         gen_percent_fresh;
  bit [18:0]  recent_segments [SLICES][$];
  bit         allow_shared;

  // link policies
  int rsp_ready_percent [2];
  int victim_ready_percent [2];

  // flash scheduler
  typedef struct {
    bit [11:0] frame;
    longint    due;
  } fill_item_t;

  // direct fills reuse due as a flag: 1 = meant as a stray fill
  fill_item_t fill_pool [$];
  bit         fill_held [bit [11:0]];
  longint     victim_seen [bit [11:0]];
  bit         reach_check;
  int         fill_lag_max;

  // pending-entry life within the reach
  bit         fill_in_reach;
  longint     entry_start [bit [11:0]];
  bit         fill_wants_answer [bit [11:0]];
  longint     fill_latest [bit [11:0]];
  int         reach_fills;
  int         late_fill;
  int         answer_run [2][$];
  int         life_to_victim [$];
  int         life_to_fill [$];
  int         life_total [$];
  bit         stray_stream;
  bit         stray_every_cycle;
  int         stray_slice;
  fill_item_t fill_direct [$];
  bit         fill_auto;
  bit         fill_hold;
  bit         fill_quiet_only;
  bit         fill_random_order;
  int         fill_delay_min;
  int         fill_delay_max;
  bit [1:0]   fill_links;
  bit         fill_present_valid [2];
  bit [11:0]  fill_present_frame [2];
  bit         fill_present_stray [2];
  longint     fills_accepted;

  // monitors
  bit     fill_taken [2];
  bit     checks_armed;
  int     core_low_cycles;
  longint quiet_until;
  bit     expect_busy;
  bit     expect_no_accept;
  bit     previous_rsp_stall [2];
  logic [24:0] previous_rsp_payload [2];
  bit     previous_victim_stall [2];
  logic [47:0] previous_victim_payload [2];
  bit     check_waits_low;
  longint last_progress;
  bit     bist_done_expected;
  realtime core_reset_assert_time;
  // BIST length from the fall of host port 0's ready to bist_done
  logic    ready_seen;
  longint  ready_fall_cycle;
  longint  bist_span;
  // cycles in which bist_done or bist_fail showed an earlier run's result after a new start
  bit      stale_watch;
  int      stale_done_cycles;
  int      stale_fail_cycles;
  // hits offered so that a host port accepts them at the edge at which a BIST start from the pin leaves idle
  pre_request bist_timed [$];
  realtime ring_reset_assert_time;

  // measurements
  bit     offer_window;
  longint offer_cycles [2];
  longint offered [2];
  int     turn_last [2];
  int     turn_breaks [2];
  int     share_slice;
  int     share_ports [$];
  bit     probe_active;
  int     probe_port;
  longint probe_accept;
  longint probe_seen;
  longint response_edges [SLICES][$];
  longint accept_edges [SLICES][$];
  bit     record_edges;
  int     tail_ghost_drop_cases;

  // pair of requests whose order is free
  bit             pair_armed;
  int             pair_slice;
  pre_request     pair_real [2];
  int             pair_count;
  bit             pair_active;
  pre_slice_model pair_model [2];
  pre_request     pair_request [2][2];
  bit             pair_alive [2];
  int             pair_answered;

  // two outcomes of a fill that ends a wait on the pending table
  bit             alt_active [SLICES];
  bit             alt_alive [SLICES][2];
  pre_slice_model alt_model [SLICES][2];
  int             alt_episodes;
  int             alt_stale_taken;

  // counters kept through BIST, and the SCRATCH value
  bit        counter_offset_valid [SLICES];
  bit [15:0] counter_offset_low [SLICES][16];
  bit [15:0] counter_offset_high [SLICES][16];
  bit [15:0] scratch_expected;

  // events
  event core_tick;
  event ring_tick;

  function automatic int request_key(int port, bit [11:0] tag);
    return port * 4096 + int'(tag);
  endfunction

  // request construction
  function automatic pre_request make_request(int slice, bit [6:0] set_index, bit [8:0] tag);
    pre_request request;
    bit [18:0] segment;
    request = new();
    segment = make_segment(slice[2:0], set_index, tag);
    request.address = {segment, rand32()[20:0]};
    request.slice = segment_slice(segment);
    request.set = segment_set(segment);
    request.tag = segment_tag(segment);
    return request;
  endfunction

  function automatic pre_request segment_request(bit [18:0] segment);
    return make_request(segment_slice(segment), segment_set(segment), segment_tag(segment));
  endfunction

  function automatic pre_request clone_request(pre_request original);
    pre_request request;
    request = new();
    request.port = original.port;
    request.host_tag = original.host_tag;
    request.address = original.address;
    request.slice = original.slice;
    request.set = original.set;
    request.tag = original.tag;
    request.accept_cycle = original.accept_cycle;
    return request;
  endfunction

  // never-used segment of a slice, spread over the sets
  function automatic pre_request fresh_request(int slice);
    int counter;
    bit [6:0] set_index;
    bit [8:0] tag;
    counter = gen_fresh_counter[slice];
    gen_fresh_counter[slice]++;
    set_index = 7'(counter % SETS);
    tag = 9'((counter / SETS) * 7 + slice * 64 + 5);
    return make_request(slice, set_index, tag);
  endfunction

  function automatic pre_request resident_request(int slice);
    int total;
    int position;
    int node;
    total = models[slice].count[T1] + models[slice].count[T2];
    if (total == 0) begin
      return null;
    end
    position = rand_range(0, total - 1);
    if (position < models[slice].count[T1]) begin
      node = models[slice].list_node(T1, position);
    end else begin
      node = models[slice].list_node(T2, position - models[slice].count[T1]);
    end
    return segment_request(models[slice].node_segment(node));
  endfunction

  function automatic pre_request ghost_request(int slice);
    int total;
    int position;
    int node;
    total = models[slice].count[B1] + models[slice].count[B2];
    if (total == 0) begin
      return null;
    end
    position = rand_range(0, total - 1);
    if (position < models[slice].count[B1]) begin
      node = models[slice].list_node(B1, position);
    end else begin
      node = models[slice].list_node(B2, position - models[slice].count[B1]);
    end
    return segment_request(models[slice].node_segment(node));
  endfunction

  function automatic bit holds_ghost(pre_slice_model model, pre_request request);
    for (int way_index = 0; way_index < WAYS; way_index++) begin
      if (model.directory[request.set][way_index].valid && model.directory[request.set][way_index].tag == request.tag &&
          model.directory[request.set][way_index].list >= B1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A ghost that stays one until its request is decided: it is a ghost in every model state that can still
  // come true, and no request waiting in them names it. A ghost hit drops no other ghost, so ghost hits can
  // follow each other while earlier ones wait for a pending entry.
  function automatic pre_request open_ghost_request(int slice);
    pre_slice_model states [$];
    pre_request request;
    int total;
    int position;
    int node;
    bit open;
    if (alt_active[slice]) begin
      for (int alternative = 0; alternative < 2; alternative++) begin
        if (alt_alive[slice][alternative]) begin
          states.push_back(alt_model[slice][alternative]);
        end
      end
    end else begin
      states.push_back(models[slice]);
    end
    total = states[0].count[B1] + states[0].count[B2];
    if (total == 0) begin
      return null;
    end
    for (int attempt = 0; attempt < 16; attempt++) begin
      position = rand_range(0, total - 1);
      if (position < states[0].count[B1]) begin
        node = states[0].list_node(B1, position);
      end else begin
        node = states[0].list_node(B2, position - states[0].count[B1]);
      end
      request = segment_request(states[0].node_segment(node));
      open = 1'b1;
      foreach (states[index]) begin
        if (!holds_ghost(states[index], request)) begin
          open = 1'b0;
        end
        foreach (states[index].queue[waiting]) begin
          if (states[index].queue[waiting].address[39:21] == request.address[39:21]) begin
            open = 1'b0;
          end
        end
      end
      if (open) begin
        return request;
      end
    end
    return null;
  endfunction

  function automatic pre_request random_request(int slice);
    pre_request request;
    int pick;
    pick = rand_range(0, 99);
    request = null;
    if (pick < gen_percent_hit) begin
      request = resident_request(slice);
    end else if (pick < gen_percent_hit + gen_percent_ghost) begin
      request = ghost_request(slice);
    end else if (pick < gen_percent_hit + gen_percent_ghost + gen_percent_recent) begin
      if (recent_segments[slice].size() > 0) begin
        request = segment_request(recent_segments[slice][rand_range(0, recent_segments[slice].size() - 1)]);
      end
    end else if (pick < gen_percent_hit + gen_percent_ghost + gen_percent_recent + gen_percent_fresh) begin
      request = fresh_request(slice);
    end
    if (request == null) begin
      request = make_request(slice, 7'(rand_range(0, gen_set_span - 1) * (SETS / gen_set_span)), 9'(rand32()));
    end
    return request;
  endfunction

  // exact runs keep one host port per slice with unanswered requests
  function automatic bit slice_taken_by_other(int port, int slice);
    if (allow_shared) begin
      return 1'b0;
    end
    if (order_queue[1 - port][slice].size() > 0) begin
      return 1'b1;
    end
    if (host_present[1 - port] != null && host_present[1 - port].slice == slice) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // count the requests that leave a port's round of its slices
  function automatic void note_turn(int port, int slice);
    int expected;
    if (turn_last[port] >= 0) begin
      expected = turn_last[port];
      for (int step = 0; step < SLICES; step++) begin
        expected = (expected + 1) % SLICES;
        if (gen_slices[port][expected]) begin
          break;
        end
      end
      if (slice != expected) begin
        turn_breaks[port]++;
      end
    end
    turn_last[port] = slice;
  endfunction

  function automatic pre_request generate_request(int port);
    int slice;
    pre_request request;
    if (gen_kind[port] == GEN_NONE || gen_remaining[port] == 0 || gen_slices[port] == 8'h00) begin
      return null;
    end
    for (int attempt = 0; attempt < SLICES; attempt++) begin
      slice = gen_slice_next[port];
      gen_slice_next[port] = (gen_slice_next[port] + 1) % SLICES;
      if (gen_kind[port] == GEN_RANDOM && attempt == 0) begin
        slice = rand_range(0, SLICES - 1);
      end
      if (gen_slices[port][slice] && !slice_taken_by_other(port, slice) &&
          (gen_kind[port] == GEN_GHOST || (models[slice].queue.size() == 0 && !alt_active[slice]))) begin
        case (gen_kind[port])
          GEN_FRESH: request = fresh_request(slice);
          GEN_HIT: request = resident_request(slice);
          GEN_GHOST: request = open_ghost_request(slice);
          GEN_B2_TAIL: request = (models[slice].count[B2] > 0) ?
                                 segment_request(models[slice].node_segment(models[slice].tail[B2])) : null;
          default: request = random_request(slice);
        endcase
        if (request != null) begin
          gen_remaining[port]--;
          if (offer_window) begin
            note_turn(port, slice);
          end
          return request;
        end
      end
    end
    return null;
  endfunction

  function automatic bit tag_in_use(int port, bit [11:0] tag);
    return outstanding.exists(request_key(port, tag));
  endfunction

  // core-side drivers, at the falling edge
  function automatic void drive_hosts();
    pre_request request;
    for (int port = 0; port < 2; port++) begin
      if (host_present[port] == null) begin
        request = null;
        if (host_queue[port].size() > 0) begin
          if (!slice_taken_by_other(port, host_queue[port][0].slice)) begin
            request = host_queue[port].pop_front();
          end
        end else begin
          request = generate_request(port);
        end
        if (request != null) begin
          while (tag_in_use(port, next_tag[port])) begin
            next_tag[port]++;
          end
          request.port = port;
          request.host_tag = next_tag[port];
          next_tag[port]++;
          host_present[port] = request;
        end
      end
      if (host_present[port] != null) begin
        host_req_valid[port] = 1'b1;
        host_req_addr[port] = host_present[port].address;
        host_req_tag[port] = host_present[port].host_tag;
      end else begin
        host_req_valid[port] = 1'b0;
        host_req_addr[port] = {rand32(), rand32()[7:0]};
        host_req_tag[port] = rand32()[11:0];
      end
      host_rsp_ready[port] = chance(rsp_ready_percent[port]);
      victim_ready[port] = chance(victim_ready_percent[port]);
    end
  endfunction

  function automatic bit slice_has_decided_unanswered(int slice);
    for (int port = 0; port < 2; port++) begin
      foreach (order_queue[port][slice][index]) begin
        if (request_view(order_queue[port][slice][index], 0).decided ||
            request_view(order_queue[port][slice][index], 1).decided) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // a fill may go when no unanswered decision read its frame's pending state
  function automatic bit fill_dependency(bit [11:0] frame, output pre_request blocker);
    int slice;
    pre_request view;
    slice = int'(frame[11:9]);
    blocker = null;
    for (int port = 0; port < 2; port++) begin
      foreach (order_queue[port][slice][index]) begin
        for (int alternative = 0; alternative < 2; alternative++) begin
          view = request_view(order_queue[port][slice][index], alternative);
          if (view.decided && view.depends_on(int'(frame[8:0]))) begin
            blocker = order_queue[port][slice][index];
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit fill_allowed(bit [11:0] frame);
    pre_request blocker;
    int slice;
    slice = int'(frame[11:9]);
    if (pair_active && pair_slice == slice) begin
      return 1'b0;
    end
    if (fill_held.exists(frame)) begin
      return 1'b0;
    end
    if (fill_quiet_only && slice_has_decided_unanswered(slice)) begin
      return 1'b0;
    end
    if (alt_active[slice]) begin
      for (int alternative = 0; alternative < 2; alternative++) begin
        if (alt_alive[slice][alternative] && alt_model[slice][alternative].queue.size() > 0 &&
            alt_model[slice][alternative].waiting == WAIT_TABLE) begin
          return 1'b0;
        end
      end
    end
    return !fill_dependency(frame, blocker);
  endfunction

  // eligible fill whose entry's reach ends first
  function automatic int earliest_deadline(int eligible [$]);
    int chosen;
    longint best;
    chosen = eligible[0];
    best = 0;
    foreach (eligible[index]) begin
      if (fill_latest.exists(fill_pool[eligible[index]].frame) &&
          (best == 0 || fill_latest[fill_pool[eligible[index]].frame] < best)) begin
        best = fill_latest[fill_pool[eligible[index]].frame];
        chosen = eligible[index];
      end
    end
    return chosen;
  endfunction

  function automatic void drive_fills();
    int chosen;
    int eligible [$];
    for (int link = 0; link < 2; link++) begin
      if (!rst_core_n) begin
        fill_present_valid[link] = 1'b0;
      end
      if (!fill_present_valid[link] && rst_core_n && link == 1 && stray_stream) begin
        // five strays and a gap in every six cycles: the slice drains in a gap, and the run of fills after
        // it is in flight when its fill ready drops
        if (stray_every_cycle || cycle % 6 != 5) begin
          fill_present_frame[link] = {stray_slice[2:0], 9'(500 + rand_range(0, 11))};
          fill_present_stray[link] = 1'b1;
          fill_present_valid[link] = 1'b1;
        end
      end else if (!fill_present_valid[link] && rst_core_n && fill_links[link]) begin
        if (fill_direct.size() > 0) begin
          fill_present_frame[link] = fill_direct[0].frame;
          fill_present_stray[link] = fill_direct[0].due != 0;
          fill_present_valid[link] = 1'b1;
          void'(fill_direct.pop_front());
        end else if (!fill_hold) begin
          eligible.delete();
          foreach (fill_pool[index]) begin
            if (fill_pool[index].due <= cycle && fill_allowed(fill_pool[index].frame)) begin
              eligible.push_back(index);
            end
          end
          if (eligible.size() > 0) begin
            chosen = fill_random_order ? eligible[rand_range(0, eligible.size() - 1)] : eligible[0];
            if (fill_in_reach) begin
              chosen = earliest_deadline(eligible);
            end
            fill_present_frame[link] = fill_pool[chosen].frame;
            fill_present_stray[link] = 1'b0;
            fill_present_valid[link] = 1'b1;
            fill_pool.delete(chosen);
          end
        end
      end
      fill_valid[link] = fill_present_valid[link];
      fill_frame[link] = fill_present_valid[link] ? fill_present_frame[link] : rand32()[11:0];
    end
  endfunction

  // scoreboard, just before the rising edge
  function automatic void flush_after_reset();
    outstanding.delete();
    for (int port = 0; port < 2; port++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        order_queue[port][slice].delete();
      end
      previous_rsp_stall[port] = 1'b0;
      previous_victim_stall[port] = 1'b0;
      answer_run[port].delete();
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      models[slice] = new(slice);
      unanswered[slice] = 0;
      recent_segments[slice].delete();
      counter_offset_valid[slice] = 1'b0;
      alt_active[slice] = 1'b0;
    end
    fill_pool.delete();
    fill_direct.delete();
    fill_held.delete();
    victim_seen.delete();
    entry_start.delete();
    fill_wants_answer.delete();
    fill_latest.delete();
    pair_armed = 1'b0;
    pair_active = 1'b0;
    pair_count = 0;
    bist_done_expected = 1'b0;
    probe_active = 1'b0;
  endfunction

  function automatic void note_answered(pre_request request);
    void'(order_queue[request.port][request.slice].pop_front());
    outstanding.delete(request_key(request.port, request.host_tag));
    unanswered[request.slice]--;
    last_progress = cycle;
    if (request.slice == share_slice) begin
      share_ports.push_back(request.port);
    end
    if (record_edges) begin
      response_edges[request.slice].push_back(cycle);
    end
    if (request.victim != null) begin
      note_entry_start(request.victim.frame, request.port);
    end
  endfunction

  function automatic void pair_commit();
    for (int alternative = 0; alternative < 2; alternative++) begin
      if (pair_alive[alternative]) begin
        models[pair_slice] = pair_model[alternative];
        pair_active = 1'b0;
        $display("cycle %0d: slice %0d took the pair in order %0d", cycle, pair_slice, alternative);
        return;
      end
    end
  endfunction

  function automatic void pair_check_done();
    bit empty;
    empty = 1'b1;
    for (int alternative = 0; alternative < 2; alternative++) begin
      if (pair_alive[alternative] && pair_model[alternative].victims.size() > 0) begin
        empty = 1'b0;
      end
    end
    if (pair_answered == 2 && empty) begin
      pair_commit();
    end
  endfunction

  function automatic void check_response(int port);
    pre_request request;
    pre_request expected;
    bit [11:0] frame;
    bit match;
    int key;
    key = request_key(port, host_rsp_tag[port]);
    if (!outstanding.exists(key)) begin
      fail($sformatf("host %0d response with tag %03h that is not outstanding (frame %03h hit %0d)", port,
                     host_rsp_tag[port], host_rsp_frame[port], host_rsp_hit[port]));
      return;
    end
    request = outstanding[key];
    if (order_queue[port][request.slice][0] != request) begin
      fail($sformatf("host %0d tag %03h answered out of order within slice %0d (expected tag %03h first)", port,
                     request.host_tag, request.slice, order_queue[port][request.slice][0].host_tag));
    end
    // order between the two ports is free for a pair
    if (pair_active && (request == pair_real[0] || request == pair_real[1])) begin
      match = 1'b0;
      for (int alternative = 0; alternative < 2; alternative++) begin
        expected = pair_request[alternative][port];
        if (pair_alive[alternative]) begin
          if (host_rsp_frame[port] == expected.global_frame() && host_rsp_hit[port] == expected.hit) begin
            match = 1'b1;
          end else begin
            pair_alive[alternative] = 1'b0;
          end
        end
      end
      if (!match) begin
        fail($sformatf("%s: response frame %03h hit %0d matches neither order (%03h/%0d or %03h/%0d)",
                       request.text(), host_rsp_frame[port], host_rsp_hit[port],
                       pair_request[0][port].global_frame(), pair_request[0][port].hit,
                       pair_request[1][port].global_frame(), pair_request[1][port].hit));
      end
      pair_answered++;
      note_answered(request);
      pair_check_done();
      return;
    end

    if (alt_active[request.slice] && request.alternative[0] != null) begin
      match = 1'b0;
      for (int alternative = 0; alternative < 2; alternative++) begin
        expected = request.alternative[alternative];
        if (alt_alive[request.slice][alternative]) begin
          if (expected.decided && host_rsp_frame[port] == expected.global_frame() && host_rsp_hit[port] == expected.hit) begin
            match = 1'b1;
          end else begin
            alt_alive[request.slice][alternative] = 1'b0;
          end
        end
      end
      if (!match) begin
        fail($sformatf("%s: response frame %03h hit %0d matches neither order of the fill that ended its wait",
                       request.text(), host_rsp_frame[port], host_rsp_hit[port]));
      end else begin
        // keep the outcome on the request, which leaves the order queue before the two outcomes settle
        expected = request.alternative[alt_alive[request.slice][0] ? 0 : 1];
        request.decided = expected.decided;
        request.kind = expected.kind;
        request.frame = expected.frame;
        request.hit = expected.hit;
        request.depends = expected.depends;
        request.dropped = expected.dropped;
        request.victim = expected.victim;
      end
      note_answered(request);
      alt_try_commit(request.slice);
      return;
    end

    if (!request.decided) begin
      fail($sformatf("%s answered (frame %03h hit %0d) but the model has it waiting", request.text(),
                     host_rsp_frame[port], host_rsp_hit[port]));
    end else begin
      frame = request.global_frame();
      if (host_rsp_frame[port] != frame || host_rsp_hit[port] != request.hit) begin
        fail($sformatf("%s accepted at %0d (%s): expected frame %03h hit %0d, seen frame %03h hit %0d",
                       request.text(), request.accept_cycle, kind_name(request.kind), frame, request.hit,
                       host_rsp_frame[port], host_rsp_hit[port]));
      end
    end
    note_answered(request);
  endfunction

  function automatic void check_victim(int link);
    bit [47:0] record;
    int slice;
    bit match;
    pre_victim expected;
    record = victim_record[link];
    slice = int'(record[11:9]);
    last_progress = cycle;
    if ((link == 0 && slice >= 4) || (link == 1 && slice < 4)) begin
      fail($sformatf("victim link %0d carried a record of slice %0d", link, slice));
    end
    if (pair_active && pair_slice == slice) begin
      match = 1'b0;
      for (int alternative = 0; alternative < 2; alternative++) begin
        if (pair_alive[alternative]) begin
          if (pair_model[alternative].victims.size() > 0 && pair_model[alternative].victims[0].record() == record) begin
            match = 1'b1;
            void'(pair_model[alternative].victims.pop_front());
          end else begin
            pair_alive[alternative] = 1'b0;
          end
        end
      end
      if (!match) begin
        fail($sformatf("victim record of slice %0d (%s) matches neither order", slice, record_text(record)));
      end
      pair_check_done();
    end else if (models[slice].victims.size() == 0 && alt_active[slice]) begin
      match = 1'b0;
      for (int alternative = 0; alternative < 2; alternative++) begin
        if (alt_alive[slice][alternative]) begin
          if (alt_model[slice][alternative].victims.size() > 0 &&
              alt_model[slice][alternative].victims[0].record() == record) begin
            match = 1'b1;
            void'(alt_model[slice][alternative].victims.pop_front());
          end else begin
            alt_alive[slice][alternative] = 1'b0;
          end
        end
      end
      if (!match) begin
        fail($sformatf("victim record of slice %0d (%s) matches neither order of a fill", slice, record_text(record)));
      end
      alt_try_commit(slice);
    end else if (models[slice].victims.size() == 0) begin
      fail($sformatf("unexpected victim record on link %0d: %s", link, record_text(record)));
      return;
    end else begin
      expected = models[slice].victims.pop_front();
      if (expected.record() != record) begin
        fail($sformatf("victim record of slice %0d: expected %s, seen %s", slice, expected.text(),
                       record_text(record)));
      end
    end
    victim_seen[record[11:0]] = cycle;
    if (!fill_auto) begin
      return;
    end
    if (!fill_in_reach) begin
      fill_pool.push_back('{frame: record[11:0], due: cycle + rand_range(fill_delay_min, fill_delay_max)});
    end else if (entry_start.exists(record[11:0])) begin
      schedule_in_reach(record[11:0]);
    end else begin
      fill_wants_answer[record[11:0]] = 1'b1;
    end
  endfunction

  // slices answered on a port in the unbroken run of cycles before this one
  function automatic void note_answer_run(int port);
    if (host_rsp_valid[port] !== 1'b1) begin
      answer_run[port].delete();
    end else if (host_rsp_ready[port]) begin
      answer_run[port].push_back(int'(host_rsp_frame[port][11:9]));
      if (answer_run[port].size() > SLICES) begin
        void'(answer_run[port].pop_front());
      end
    end
  endfunction

  // A decision's response is taken ANSWER_EDGES after it, later only when the port's merge gave other slices
  // their turns first. Each slice wins once a round, so with response ready held high the run of distinct
  // slices just before bounds the wait, and the entry's life is counted from the earliest decision it allows.
  function automatic void note_entry_start(bit [11:0] frame, int port);
    bit seen [int];
    int wait_bound;
    if (!fill_in_reach) begin
      return;
    end
    wait_bound = 0;
    for (int index = answer_run[port].size() - 1; index >= 0; index--) begin
      if (seen.exists(answer_run[port][index])) begin
        break;
      end
      seen[answer_run[port][index]] = 1'b1;
      wait_bound++;
    end
    entry_start[frame] = cycle - ANSWER_EDGES - wait_bound;
    if (fill_wants_answer.exists(frame)) begin
      fill_wants_answer.delete(frame);
      schedule_in_reach(frame);
    end
  endfunction

  // fill due at random between the delay after the victim record and the end of the entry's reach
  function automatic void schedule_in_reach(bit [11:0] frame);
    longint earliest;
    longint latest;
    longint due;
    earliest = victim_seen[frame] + fill_delay_min;
    latest = entry_start[frame] + FILL_REACH - RETIRE_EDGES;
    due = earliest;
    if (latest - REACH_SLACK > earliest) begin
      due = earliest + rand_range(0, int'(latest - REACH_SLACK - earliest));
    end
    // hold the fill named by +late_fill past the reach, to see the check fail
    reach_fills++;
    if (reach_fills == late_fill) begin
      due = latest + 8;
      $display("cycle %0d: fill %03h held until cycle %0d, beyond its entry's reach", cycle, frame, due);
    end
    fill_latest[frame] = latest;
    fill_pool.push_back('{frame: frame, due: due});
  endfunction

  // life of a pending entry from its decision to the retirement of its fill
  function automatic void note_fill_life(int link);
    bit [11:0] frame;
    int life;
    frame = fill_present_frame[link];
    if (fill_present_stray[link] || !victim_seen.exists(frame)) begin
      return;
    end
    fill_lag_max = max_int(fill_lag_max, int'(cycle - victim_seen[frame]));
    fill_latest.delete(frame);
    if (entry_start.exists(frame)) begin
      life = int'(cycle + RETIRE_EDGES - entry_start[frame]);
      if (reach_check) begin
        life_to_victim.push_back(int'(victim_seen[frame] - entry_start[frame]));
        life_to_fill.push_back(int'(cycle - victim_seen[frame]));
        life_total.push_back(life);
        if (life > FILL_REACH) begin
          fail($sformatf("bench fault: entry of frame %03h lived %0d cycles from decision to retirement, beyond the reach of %0d",
                         frame, life, FILL_REACH));
        end
      end
      entry_start.delete(frame);
    end
    victim_seen.delete(frame);
  endfunction

  function automatic string spread_text(int values [$]);
    int sorted [$];
    longint total;
    if (values.size() == 0) begin
      return "none";
    end
    sorted = values;
    sorted.sort();
    total = 0;
    foreach (sorted[index]) begin
      total += sorted[index];
    end
    return $sformatf("min %0d, median %0d, 90%% %0d, max %0d, mean %0.2f", sorted[0], sorted[sorted.size() / 2],
                     sorted[(sorted.size() * 9) / 10], sorted[sorted.size() - 1],
                     real'(total) / real'(sorted.size()));
  endfunction

  function automatic void clear_life();
    life_to_victim.delete();
    life_to_fill.delete();
    life_total.delete();
  endfunction

  // entry life of one phase, with a histogram of the whole life
  function automatic void report_life(string phase);
    int count [int];
    string text;
    $display("%s: %0d pending entries retired", phase, life_total.size());
    $display("  decision to victim record: %s", spread_text(life_to_victim));
    $display("  victim record to fill: %s", spread_text(life_to_fill));
    $display("  fill to retirement: %0d", RETIRE_EDGES);
    $display("  decision to retirement: %s, reach %0d", spread_text(life_total), FILL_REACH);
    foreach (life_total[index]) begin
      if (count.exists(life_total[index])) begin
        count[life_total[index]]++;
      end else begin
        count[life_total[index]] = 1;
      end
    end
    text = "";
    foreach (count[life]) begin
      text = {text, $sformatf(" %0d:%0d", life, count[life])};
    end
    $display("  life histogram (cycles:entries)%s", text);
  endfunction

  // fills of one edge, grouped by slice
  function automatic void accept_fills();
    bit [11:0] frames [$];
    int links [$];
    bit retired [2];
    for (int slice = 0; slice < SLICES; slice++) begin
      frames.delete();
      links.delete();
      for (int link = 0; link < 2; link++) begin
        if (fill_taken[link] && int'(fill_present_frame[link][11:9]) == slice) begin
          frames.push_back(fill_present_frame[link]);
          links.push_back(link);
        end
      end
      if (frames.size() == 0) begin
        continue;
      end
      fills_accepted += frames.size();
      if (alt_active[slice]) begin
        for (int alternative = 0; alternative < 2; alternative++) begin
          if (alt_alive[slice][alternative]) begin
            foreach (frames[index]) begin
              retired[index] = alt_model[slice][alternative].fill(int'(frames[index][8:0]), cycle, 1'b0);
            end
            alt_model[slice][alternative].drain();
          end
        end
      end else if (models[slice].queue.size() > 0 && models[slice].waiting == WAIT_TABLE) begin
        start_alternatives(slice, frames, retired);
      end else begin
        foreach (frames[index]) begin
          retired[index] = models[slice].fill(int'(frames[index][8:0]), cycle, 1'b0);
        end
        models[slice].drain();
      end
      foreach (frames[index]) begin
        if (slice == trace_slice) begin
          $display("trace %0d: fill %03h link %0d retired %0d pending %0d%s", cycle, frames[index], links[index],
                   retired[index], models[slice].pending_count, alt_active[slice] ? " (two outcomes open)" : "");
        end
        if (retired[index] == fill_present_stray[links[index]]) begin
          fail($sformatf("bench fault: fill %03h %s", frames[index],
                         retired[index] ? "meant as stray retired a pending entry" : "matched no pending entry of the model"));
        end
      end
    end
  endfunction

  // A request waiting on a full table may decide with the unblocking fill seen or not yet seen (order free).
  function automatic pre_slice_model copy_with_clones(pre_slice_model model, int alternative);
    pre_slice_model twin;
    pre_request clone;
    twin = model.copy();
    twin.victims.delete();
    foreach (model.queue[index]) begin
      clone = clone_request(model.queue[index]);
      clone.original = model.queue[index];
      model.queue[index].alternative[alternative] = clone;
      twin.queue[index] = clone;
    end
    return twin;
  endfunction

  function automatic bit same_outcome(pre_request first, pre_request second);
    if (first.decided != second.decided) begin
      return 1'b0;
    end
    if (!first.decided) begin
      return 1'b1;
    end
    if (first.frame != second.frame || first.hit != second.hit) begin
      return 1'b0;
    end
    if ((first.victim == null) != (second.victim == null)) begin
      return 1'b0;
    end
    return first.victim == null || first.victim.record() == second.victim.record();
  endfunction

  function automatic void start_alternatives(int slice, bit [11:0] frames [$], ref bit retired [2]);
    pre_slice_model seen;
    pre_slice_model stale;
    bit equal;
    seen = copy_with_clones(models[slice], 0);
    stale = copy_with_clones(models[slice], 1);
    foreach (frames[index]) begin
      retired[index] = seen.fill(int'(frames[index][8:0]), cycle, 1'b0);
      void'(stale.fill_stale(int'(frames[index][8:0]), cycle));
    end
    seen.drain();
    stale.drain();
    equal = 1'b1;
    foreach (models[slice].queue[index]) begin
      if (!same_outcome(models[slice].queue[index].alternative[0], models[slice].queue[index].alternative[1])) begin
        equal = 1'b0;
      end
    end
    alt_model[slice][0] = seen;
    alt_model[slice][1] = stale;
    alt_alive[slice][0] = 1'b1;
    alt_alive[slice][1] = !equal;
    alt_active[slice] = 1'b1;
    if (!equal) begin
      alt_episodes++;
      if (slice == trace_slice) begin
        $display("trace %0d: slice %0d waiting request has two outcomes", cycle, slice);
      end
    end
    alt_try_commit(slice);
  endfunction

  function automatic pre_request request_view(pre_request request, int alternative);
    if (request.alternative[alternative] != null) begin
      return request.alternative[alternative];
    end
    return request;
  endfunction

  function automatic void alt_commit(int slice, int alternative);
    pre_slice_model chosen;
    pre_request view;
    pre_victim earlier [$];
    chosen = alt_model[slice][alternative];
    earlier = models[slice].victims;
    foreach (chosen.victims[index]) begin
      earlier.push_back(chosen.victims[index]);
    end
    chosen.victims = earlier;
    for (int port = 0; port < 2; port++) begin
      foreach (order_queue[port][slice][index]) begin
        view = order_queue[port][slice][index].alternative[alternative];
        if (view != null) begin
          order_queue[port][slice][index].decided = view.decided;
          order_queue[port][slice][index].kind = view.kind;
          order_queue[port][slice][index].frame = view.frame;
          order_queue[port][slice][index].hit = view.hit;
          order_queue[port][slice][index].depends = view.depends;
          order_queue[port][slice][index].dropped = view.dropped;
          order_queue[port][slice][index].victim = view.victim;
        end
      end
    end
    foreach (chosen.queue[index]) begin
      if (chosen.queue[index].original != null) begin
        chosen.queue[index] = chosen.queue[index].original;
      end
    end
    for (int port = 0; port < 2; port++) begin
      foreach (order_queue[port][slice][index]) begin
        order_queue[port][slice][index].alternative[0] = null;
        order_queue[port][slice][index].alternative[1] = null;
      end
    end
    foreach (chosen.queue[index]) begin
      chosen.queue[index].alternative[0] = null;
      chosen.queue[index].alternative[1] = null;
    end
    models[slice] = chosen;
    alt_active[slice] = 1'b0;
    if (alternative == 1) begin
      alt_stale_taken++;
    end
  endfunction

  function automatic void alt_try_commit(int slice);
    bit open;
    pre_request view;
    if (!alt_active[slice]) begin
      return;
    end
    if (!alt_alive[slice][0] && !alt_alive[slice][1]) begin
      alt_alive[slice][0] = 1'b1;
    end
    if (alt_alive[slice][0] != alt_alive[slice][1]) begin
      alt_commit(slice, alt_alive[slice][0] ? 0 : 1);
      return;
    end

    // both still possible: settle once they can no longer differ
    open = 1'b0;
    for (int alternative = 0; alternative < 2; alternative++) begin
      if (alt_model[slice][alternative].victims.size() > 0) begin
        open = 1'b1;
      end
      for (int port = 0; port < 2; port++) begin
        foreach (order_queue[port][slice][index]) begin
          view = order_queue[port][slice][index].alternative[alternative];
          if (view != null && view.decided) begin
            open = 1'b1;
          end
        end
      end
    end
    if (!open) begin
      alt_commit(slice, 0);
    end
  endfunction

  // the model reports any decision that read the pending state of a fill whose order is free
  function automatic void check_fill_order(int link);
    pre_request blocker;
    if (fill_dependency(fill_present_frame[link], blocker)) begin
      fail($sformatf("bench fault: fill %03h accepted while %s, decided on its pending state, is unanswered (order free)",
                     fill_present_frame[link], blocker.text()));
    end
  endfunction

  function automatic void accept_request(int port);
    pre_request request;
    request = host_present[port];
    host_present[port] = null;
    request.accept_cycle = cycle;
    outstanding[request_key(port, request.host_tag)] = request;
    order_queue[port][request.slice].push_back(request);
    unanswered[request.slice]++;
    recent_segments[request.slice].push_back(request.address[39:21]);
    if (recent_segments[request.slice].size() > 6) begin
      void'(recent_segments[request.slice].pop_front());
    end
    if (probe_active && probe_port == port) begin
      probe_accept = cycle;
    end
    if (record_edges) begin
      accept_edges[request.slice].push_back(cycle);
    end
    if (pair_armed && request.slice == pair_slice) begin
      pair_real[pair_count] = request;
      pair_count++;
      if (pair_count == 2) begin
        pair_armed = 1'b0;
        pair_active = 1'b1;
        pair_answered = 0;
        for (int alternative = 0; alternative < 2; alternative++) begin
          pair_model[alternative] = models[pair_slice].copy();
          pair_model[alternative].victims.delete();
          pair_alive[alternative] = 1'b1;
          for (int index = 0; index < 2; index++) begin
            pair_request[alternative][pair_real[index].port] = clone_request(pair_real[index]);
          end
        end
        pair_model[0].submit(pair_request[0][pair_real[0].port], cycle);
        pair_model[0].submit(pair_request[0][pair_real[1].port], cycle);
        pair_model[1].submit(pair_request[1][pair_real[1].port], cycle);
        pair_model[1].submit(pair_request[1][pair_real[0].port], cycle);
        pair_real[0].decided = 1'b1;
        pair_real[1].decided = 1'b1;
      end
      return;
    end
    if (alt_active[request.slice]) begin
      for (int alternative = 0; alternative < 2; alternative++) begin
        request.alternative[alternative] = clone_request(request);
        request.alternative[alternative].original = request;
        alt_model[request.slice][alternative].submit(request.alternative[alternative], cycle);
      end
      return;
    end
    if (request.slice == trace_slice) begin
      $display("trace %0d: accept %s, pending %0d of %0d, set before:%s", cycle, request.text(),
               models[request.slice].pending_count, models[request.slice].pend_limit(),
               models[request.slice].set_text(request.set));
    end
    models[request.slice].submit(request, cycle);
    if (request.slice == trace_slice) begin
      $display("trace %0d:   %s frame %0d hit %0d, set after:%s, T1 %0d T2 %0d B1 %0d B2 %0d p %0d", cycle,
               kind_name(request.kind), request.frame, request.hit, models[request.slice].set_text(request.set),
               models[request.slice].count[T1], models[request.slice].count[T2], models[request.slice].count[B1],
               models[request.slice].count[B2], models[request.slice].target);
    end
  endfunction

  // stable payload while valid waits for ready
  function automatic void check_hold();
    logic [24:0] payload;
    for (int port = 0; port < 2; port++) begin
      payload = {host_rsp_tag[port], host_rsp_frame[port], host_rsp_hit[port]};
      if (previous_rsp_stall[port] && (!host_rsp_valid[port] || payload !== previous_rsp_payload[port])) begin
        fail($sformatf("host %0d response dropped or changed while not taken", port));
      end
      previous_rsp_stall[port] = host_rsp_valid[port] && !host_rsp_ready[port];
      previous_rsp_payload[port] = payload;
      if (previous_victim_stall[port] && (!victim_valid[port] || victim_record[port] !== previous_victim_payload[port])) begin
        fail($sformatf("victim link %0d record dropped or changed while not taken", port));
      end
      previous_victim_stall[port] = victim_valid[port] && !victim_ready[port];
      previous_victim_payload[port] = victim_record[port];
    end
  endfunction

  function automatic void check_closed_ports(string reason);
    for (int port = 0; port < 2; port++) begin
      if (host_req_ready[port] !== 1'b0) begin
        fail($sformatf("host %0d request ready is %b during %s", port, host_req_ready[port], reason));
      end
      if (fill_ready[port] !== 1'b0 && reason != "BIST") begin
        fail($sformatf("fill link %0d ready is %b during %s", port, fill_ready[port], reason));
      end
    end
  endfunction

  function automatic void dump_state();
    foreach (outstanding[key]) begin
      $display("  unanswered %s accepted at %0d, %s", outstanding[key].text(), outstanding[key].accept_cycle,
               outstanding[key].decided ? kind_name(outstanding[key].kind) : "waiting");
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      $display("  slice %0d: queue %0d wait %0d pending %0d of %0d, victims expected %0d, two outcomes %0d",
               slice, models[slice].queue.size(), models[slice].waiting, models[slice].pending_count,
               models[slice].pend_limit(), models[slice].victims.size(), alt_active[slice]);
    end
    $display("  fill pool %0d, links %0d %0d, host ready %b %b, fill ready %b %b, rst %b %b", fill_pool.size(),
             fill_present_valid[0], fill_present_valid[1], host_req_ready[0], host_req_ready[1], fill_ready[0],
             fill_ready[1], rst_core_n, rst_ring_n);
  endfunction

  function automatic void sample_core();
    cycle++;

    // core reset and initialisation
    if (!rst_core_n) begin
      core_low_cycles++;
      if (core_low_cycles == RESET_SETTLE) begin
        flush_after_reset();
        checks_armed = 1'b1;
        last_progress = cycle;
      end
    end else if (core_low_cycles != 0) begin
      if (core_low_cycles < RESET_SETTLE) begin
        fail("core reset shorter than the bench settle time");
      end
      core_low_cycles = 0;
      quiet_until = cycle + INIT_CYCLES;
    end
    if (!checks_armed) begin
      -> core_tick;
      return;
    end
    if (!rst_core_n && core_low_cycles > RESET_SETTLE) begin
      check_closed_ports("core reset");
      for (int port = 0; port < 2; port++) begin
        if (host_rsp_valid[port] !== 1'b0 || victim_valid[port] !== 1'b0) begin
          fail($sformatf("response or victim valid on link %0d during core reset", port));
        end
      end
    end else if (rst_core_n && cycle < quiet_until) begin
      check_closed_ports("initialisation");
    end
    if (expect_busy) begin
      check_closed_ports("BIST");
    end

    // transfers of this edge: answers first, then fills, then requests
    if (rst_core_n) begin
      check_hold();
    end else begin
      previous_rsp_stall[0] = 1'b0;
      previous_rsp_stall[1] = 1'b0;
      previous_victim_stall[0] = 1'b0;
      previous_victim_stall[1] = 1'b0;
    end
    for (int port = 0; port < 2; port++) begin
      if (host_rsp_valid[port] && host_rsp_ready[port]) begin
        check_response(port);
      end
      note_answer_run(port);
      if (host_rsp_valid[port] !== 1'b0 && host_rsp_valid[port] !== 1'b1) begin
        fail($sformatf("host %0d response valid is unknown", port));
      end
      if (probe_active && probe_port == port && probe_seen == 0 && probe_accept != 0 && host_rsp_valid[port]) begin
        probe_seen = cycle;
      end
    end
    for (int link = 0; link < 2; link++) begin
      if (victim_valid[link] && victim_ready[link]) begin
        check_victim(link);
      end
      if (victim_valid[link] !== 1'b0 && victim_valid[link] !== 1'b1) begin
        fail($sformatf("victim link %0d valid is unknown", link));
      end
    end
    fill_taken[0] = fill_valid[0] && fill_ready[0] === 1'b1;
    fill_taken[1] = fill_valid[1] && fill_ready[1] === 1'b1;
    for (int link = 0; link < 2; link++) begin
      if (fill_taken[link]) begin
        check_fill_order(link);
        note_fill_life(link);
      end
    end
    accept_fills();
    for (int link = 0; link < 2; link++) begin
      if (fill_taken[link]) begin
        fill_present_valid[link] = 1'b0;
      end
    end
    if (offer_window) begin
      for (int port = 0; port < 2; port++) begin
        if (port_busy(port)) begin
          offer_cycles[port]++;
          offered[port] += host_req_valid[port];
        end
      end
      offer_window = port_busy(0) || port_busy(1);
    end
    for (int port = 0; port < 2; port++) begin
      if (host_req_valid[port] && host_req_ready[port] === 1'b1) begin
        if (expect_no_accept) begin
          fail($sformatf("host %0d accepted a request while the engine must hold requests", port));
        end
        accept_request(port);
      end
    end

    // watchdog on progress
    if (outstanding.size() != 0 && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles with %0d requests unanswered", STALL_LIMIT, outstanding.size()));
      dump_state();
      finish_run();
    end
    if (outstanding.size() == 0) begin
      last_progress = cycle;
    end
    if (ready_seen === 1'b1 && host_req_ready[0] === 1'b0) begin
      ready_fall_cycle = cycle;
    end
    if (stale_watch) begin
      if (bist_done !== 1'b0) begin
        stale_done_cycles++;
      end
      if (bist_fail !== 1'b0) begin
        stale_fail_cycles++;
      end
    end
    ready_seen = host_req_ready[0];
    -> core_tick;
  endfunction

  always begin
    @(negedge clk_core);
    drive_hosts();
    drive_fills();
    scan_in = {rand32(), rand32(), rand32()[3:0]};
    #(core_quarter_ns);
    sample_core();
  end

  // register ring master
  typedef struct {
    bit [15:0] header;
    bit [15:0] data;
    longint    entered;
  } packet_t;

  packet_t   forward_expected [$];
  packet_t   forward_maybe [$];
  bit        foreign_enable;
  int        foreign_percent;
  int        ring_state;
  bit [15:0] ring_pending_data;
  int        ring_gap_left;
  bit        own_pending;
  bit        own_outstanding;
  bit        own_returned;
  bit [15:0] own_header;
  bit [15:0] own_data;
  bit [15:0] return_header;
  bit [15:0] return_data;
  realtime   own_launch_time;
  bit        ring_reset_since_launch;
  int        ring_low_cycles;
  longint    ring_release_cycle;
  bit        out_have_header;
  bit [15:0] out_header;
  longint    out_header_cycle;
  bit        inject_in_reset;
  bit [15:0] inject_header;
  bit [15:0] inject_data;
  int        foreign_latency_max;
  int        foreign_packets;
  int        not_done_count;
  int        lost_count;
  int        lone_flits;
  int        ring_round_trip_max;

  function automatic void ring_packet_out(bit [15:0] header, bit [15:0] data, longint header_cycle);
    int latency;
    if (forward_expected.size() > 0 && forward_expected[0].header == header && forward_expected[0].data == data) begin
      latency = int'(header_cycle - forward_expected[0].entered);
      if (latency < 2 || latency > 4) begin
        fail($sformatf("ring packet %04h %04h passed in %0d ring cycles (2 to 4 allowed)", header, data, latency));
      end
      if (latency > foreign_latency_max) begin
        foreign_latency_max = latency;
      end
      void'(forward_expected.pop_front());
      return;
    end
    foreach (forward_maybe[index]) begin
      if (forward_maybe[index].header == header && forward_maybe[index].data == data) begin
        forward_maybe.delete(index);
        return;
      end
    end
    if (own_outstanding && header[15:12] == RING_NODE_ID) begin
      return_header = header;
      return_data = data;
      own_returned = 1'b1;
      own_outstanding = 1'b0;
      return;
    end
    fail($sformatf("unexpected ring packet %04h %04h", header, data));
  endfunction

  function automatic void sample_ring();
    ring_cycle++;
    if (!rst_ring_n) begin
      ring_low_cycles++;
      ring_reset_since_launch = 1'b1;
      out_have_header = 1'b0;
      if (ring_low_cycles == 1) begin
        foreach (forward_expected[index]) begin
          forward_maybe.push_back(forward_expected[index]);
        end
        forward_expected.delete();
      end
      if (ring_low_cycles > RING_RESET_SETTLE && ring_out_valid !== 1'b0 && checks_armed) begin
        fail("ring output valid during ring reset");
      end
      return;
    end
    if (ring_low_cycles != 0) begin
      ring_release_cycle = ring_cycle;
    end
    ring_low_cycles = 0;
    // a packet is a header and a data flit in consecutive cycles
    if (ring_out_valid === 1'b1) begin
      if (!out_have_header) begin
        out_header = ring_out_data;
        out_header_cycle = ring_cycle;
        out_have_header = 1'b1;
      end else begin
        out_have_header = 1'b0;
        ring_packet_out(out_header, ring_out_data, out_header_cycle);
      end
    end else begin
      if (out_have_header) begin
        out_have_header = 1'b0;
        if (ring_cycle - ring_release_cycle > RING_LONE_WINDOW) begin
          fail($sformatf("lone ring flit %04h", out_header));
        end else begin
          lone_flits++;
        end
      end
      if (ring_out_valid !== 1'b0 && checks_armed) begin
        fail("ring output valid is unknown");
      end
    end
    if (forward_expected.size() > 0 && ring_cycle - forward_expected[0].entered > 8) begin
      fail($sformatf("ring packet %04h %04h was not passed on", forward_expected[0].header, forward_expected[0].data));
      void'(forward_expected.pop_front());
    end
  endfunction

  function automatic void drive_ring();
    bit [15:0] header;
    bit [15:0] data;
    ring_in_valid = 1'b0;
    ring_in_data = rand32()[15:0];
    if (!rst_ring_n) begin
      if (ring_state == 2) begin
        ring_in_valid = 1'b1;
        ring_in_data = ring_pending_data;
      end
      ring_state = 0;
      ring_gap_left = 0;
      if (inject_in_reset && ring_low_cycles > RING_RESET_SETTLE) begin
        ring_in_valid = 1'b1;
        ring_in_data = inject_header;
        ring_pending_data = inject_data;
        ring_state = 2;
        inject_in_reset = 1'b0;
      end
      return;
    end
    if (ring_state == 1 || ring_state == 2) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_pending_data;
      ring_state = 0;
      ring_gap_left = RING_GAP + rand_range(0, 2);
      return;
    end
    if (ring_gap_left > 0) begin
      ring_gap_left--;
      return;
    end
    if (own_pending) begin
      ring_in_valid = 1'b1;
      ring_in_data = own_header;
      ring_pending_data = own_data;
      ring_state = 1;
      own_pending = 1'b0;
      own_outstanding = 1'b1;
      own_returned = 1'b0;
      own_launch_time = $realtime;
      ring_reset_since_launch = ring_cycle - ring_release_cycle <= RING_RESET_SETTLE;
      return;
    end
    if (foreign_enable && ring_cycle - ring_release_cycle > RING_RESET_SETTLE && chance(foreign_percent)) begin
      header = rand32()[15:0];
      if (header[15:12] == RING_NODE_ID) begin
        if (own_outstanding || header[10:9] == RING_STATUS_NEW) begin
          header[15:12] = 4'd2;
        end
      end
      data = rand32()[15:0];
      ring_in_valid = 1'b1;
      ring_in_data = header;
      ring_pending_data = data;
      ring_state = 2;
      forward_expected.push_back('{header: header, data: data, entered: ring_cycle});
      foreign_packets++;
    end
  endfunction

  always begin
    @(negedge clk_ring);
    sample_ring();
    drive_ring();
    -> ring_tick;
  end

  task automatic wait_ring(int count);
    repeat (count) @(ring_tick);
  endtask

  // one attempt: status 1 done, 2 not done, 0 lost
  task automatic ring_attempt(input bit write, input bit [7:0] address, input bit [15:0] data,
                              output bit [15:0] result, output int status, output realtime launched);
    int waited;
    own_header = {RING_NODE_ID, write, RING_STATUS_NEW, 1'b0, address};
    own_data = write ? data : {4'hf, rand32()[11:0]};
    own_returned = 1'b0;
    own_pending = 1'b1;
    while (own_pending) begin
      @(ring_tick);
    end
    launched = own_launch_time;
    waited = 0;
    while (!own_returned && waited < RING_TIMEOUT) begin
      @(ring_tick);
      waited++;
    end
    result = 16'h0000;
    if (!own_returned) begin
      own_outstanding = 1'b0;
      status = 0;
      lost_count++;
      if (!ring_reset_since_launch) begin
        fail($sformatf("ring packet to %02h lost without a ring reset", address));
      end
      return;
    end
    status = int'(return_header[10:9]);
    result = return_data;
    if (waited > ring_round_trip_max) begin
      ring_round_trip_max = waited;
    end
    if (return_header[15:12] != RING_NODE_ID || return_header[11] != write || return_header[8] != 1'b0 ||
        return_header[7:0] != address) begin
      fail($sformatf("ring answer header %04h does not match request %04h", return_header, own_header));
    end
    if (status != RING_STATUS_DONE && status != RING_STATUS_NOT_DONE) begin
      fail($sformatf("ring answer to %02h has status %0d", address, status));
    end
    if ((status == RING_STATUS_NOT_DONE || write) && return_data != own_data) begin
      fail($sformatf("ring answer to %02h changed the data %04h to %04h", address, own_data, return_data));
    end
    if (status == RING_STATUS_NOT_DONE) begin
      not_done_count++;
    end
  endtask

  task automatic ring_access(input bit write, input bit [7:0] address, input bit [15:0] data,
                             output bit [15:0] result, output realtime launched);
    int status;
    int tries;
    tries = 0;
    status = 0;
    while (status != RING_STATUS_DONE && tries < MAX_TRIES) begin
      ring_attempt(write, address, data, result, status, launched);
      tries++;
      if (status != RING_STATUS_DONE) begin
        wait_ring(rand_range(1, 4));
      end
    end
    if (status != RING_STATUS_DONE) begin
      fail($sformatf("ring access to %02h never done after %0d tries", address, tries));
    end
  endtask

  task automatic reg_read(input bit [7:0] address, output bit [15:0] value);
    realtime launched;
    ring_access(1'b0, address, 16'h0000, value, launched);
  endtask

  task automatic reg_write(input bit [7:0] address, input bit [15:0] value);
    bit [15:0] result;
    realtime launched;
    ring_access(1'b1, address, value, result, launched);
  endtask

  task automatic reg_expect(input bit [7:0] address, input bit [15:0] expected, input bit [15:0] mask, input string name);
    bit [15:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask)) begin
      fail($sformatf("register %02h (%s): expected %04h, read %04h (mask %04h)", address, name, expected, value, mask));
    end
  endtask

  function automatic bit [7:0] slice_register(int slice, int register);
    return {1'b1, slice[2:0], register[3:0]};
  endfunction

  // every register of one slice against its model
  task automatic check_slice_registers(int slice);
    bit [15:0] value;
    bit [15:0] low;
    bit [15:0] high;
    for (int register = 0; register < 16; register++) begin
      reg_read(slice_register(slice, register), value);
      if (register == 1) begin
        low = {12'h000, 1'b0, bist_done_expected, 2'b00};
        high = low;
        value = value & 16'h000f;
      end else if (register == 0) begin
        models[slice].register_value(register, low, high);
        value = value & 16'h803f;
        if (models[slice].limit_field > PENDING_FILLS && value == 16'(PENDING_FILLS)) begin
          value = low;
        end
      end else begin
        models[slice].register_value(register, low, high);
        if (register == 15 && !check_waits_low) begin
          low = '0;
        end
        if (register >= 8 && counter_offset_valid[slice] && (value < low || value > high)) begin
          low = low + counter_offset_low[slice][register];
          high = high + counter_offset_high[slice][register];
        end
      end
      if (value < low || value > high) begin
        if (low == high) begin
          fail($sformatf("slice %0d register %0h: expected %0d, read %0d", slice, register, low, value));
        end else begin
          fail($sformatf("slice %0d register %0h: expected %0d to %0d, read %0d", slice, register, low, high, value));
        end
      end
    end
  endtask

  // a limit above PENDING_FILLS may read back as written or clipped
  task automatic check_config(int slice, string name);
    bit [15:0] value;
    bit [15:0] expected;
    reg_read(slice_register(slice, 0), value);
    expected = (models[slice].limit_field == 0) ? 16'd1 : 16'(models[slice].limit_field);
    value = value & 16'h803f;
    if (value != expected && !(models[slice].limit_field > PENDING_FILLS && value == 16'(PENDING_FILLS))) begin
      fail($sformatf("slice %0d %s: expected %04h, read %04h", slice, name, expected, value));
    end
  endtask

  // STRAY_FILLS of every slice, counted on through BIST
  task automatic check_stray_counts();
    bit [15:0] value;
    bit [15:0] low;
    bit [15:0] high;
    for (int slice = 0; slice < SLICES; slice++) begin
      reg_read(slice_register(slice, 14), value);
      models[slice].register_value(14, low, high);
      if (counter_offset_valid[slice] && (value < low || value > high)) begin
        low = low + counter_offset_low[slice][14];
        high = high + counter_offset_high[slice][14];
      end
      if (value < low || value > high) begin
        fail($sformatf("slice %0d STRAY_FILLS: expected %0d, read %0d", slice, low, value));
      end
    end
  endtask

  // three slices, since every slice is the same RTL
  task automatic check_some_registers(int first);
    for (int slice = 0; slice < SLICES; slice++) begin
      models[slice].self_check();
    end
    check_slice_registers(first % SLICES);
    check_slice_registers((first + 3) % SLICES);
    check_slice_registers((first + 5) % SLICES);
  endtask

  task automatic check_all_registers();
    for (int slice = 0; slice < SLICES; slice++) begin
      models[slice].self_check();
      check_slice_registers(slice);
    end
  endtask

  // sequencing helpers
  task automatic wait_cycles(int count);
    repeat (count) @(core_tick);
  endtask

  function automatic bit port_busy(int port);
    return host_queue[port].size() > 0 || host_present[port] != null ||
           (gen_kind[port] != GEN_NONE && gen_remaining[port] > 0);
  endfunction

  function automatic bit hosts_idle();
    for (int port = 0; port < 2; port++) begin
      if (host_queue[port].size() > 0 || host_present[port] != null) begin
        return 1'b0;
      end
      if (gen_kind[port] != GEN_NONE && gen_remaining[port] > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit victims_idle();
    for (int slice = 0; slice < SLICES; slice++) begin
      if (models[slice].victims.size() > 0 || models[slice].queue.size() > 0 || alt_active[slice]) begin
        return 1'b0;
      end
    end
    return !pair_active;
  endfunction

  function automatic int pending_total();
    int total;
    total = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      total += models[slice].pending_count;
    end
    return total;
  endfunction

  task automatic wait_answered(int limit = 40000);
    int waited;
    waited = 0;
    while (!(hosts_idle() && outstanding.size() == 0 && victims_idle()) && waited < limit) begin
      @(core_tick);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("requests still unanswered after %0d cycles (%0d outstanding)", limit, outstanding.size()));
      dump_state();
      finish_run();
    end
  endtask

  // every request answered and every fill returned
  task automatic wait_quiet(int limit = 40000);
    int waited;
    wait_answered(limit);
    waited = 0;
    while (!(fill_pool.size() == 0 && fill_direct.size() == 0 && !fill_present_valid[0] && !fill_present_valid[1])
           && waited < limit) begin
      @(core_tick);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("fills not taken after %0d cycles", limit));
      dump_state();
      finish_run();
    end
    wait_cycles(12);
    if (pending_total() != 0 && fill_auto) begin
      fail($sformatf("model still has %0d pending fills at a quiet point", pending_total()));
    end
  endtask

  task automatic wait_host_ready(int limit = 20000);
    int waited;
    waited = 0;
    while (host_req_ready[0] !== 1'b1 && waited < limit) begin
      @(core_tick);
      waited++;
    end
    if (waited >= limit) begin
      fail("host ports never became ready");
    end
  endtask

  task automatic send(int port, pre_request request);
    host_queue[port].push_back(request);
  endtask

  task automatic send_segment(int port, bit [18:0] segment);
    send(port, segment_request(segment));
  endtask

  task automatic start_generator(int port, int kind, bit [7:0] slices, int count);
    gen_kind[port] = kind;
    gen_slices[port] = slices;
    gen_remaining[port] = count;
  endtask

  task automatic set_policy(int rsp_percent, int victim_percent, int delay_min, int delay_max);
    rsp_ready_percent[0] = rsp_percent;
    rsp_ready_percent[1] = rsp_percent;
    victim_ready_percent[0] = victim_percent;
    victim_ready_percent[1] = victim_percent;
    fill_delay_min = delay_min;
    fill_delay_max = delay_max;
  endtask

  // write CONFIG of a slice at a quiet point and keep the model in step
  task automatic write_config(int slice, bit [15:0] value);
    reg_write(slice_register(slice, 0), value);
    models[slice].write_config(value);
    if (value[15]) begin
      counter_offset_valid[slice] = 1'b0;
    end
  endtask

  task automatic clear_counters();
    for (int slice = 0; slice < SLICES; slice++) begin
      write_config(slice, 16'h8000 | 16'(models[slice].limit_field));
    end
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(100.0);
    #(real'(rand_range(0, 999)) / 100.0);
    rst_ring_n = 1'b1;
    #(real'(rand_range(0, 999)) / 100.0);
    rst_core_n = 1'b1;
    wait_host_ready();
    $display("cycle %0d: engine ready after reset", cycle);
  endtask

  // fill every slice to 512 resident segments, 4 per set
  task automatic warm_all(int extra = 0);
    start_generator(0, GEN_FRESH, 8'h0f, 4 * (RESIDENT_NODES + extra));
    start_generator(1, GEN_FRESH, 8'hf0, 4 * (RESIDENT_NODES + extra));
    wait_quiet();
    $display("cycle %0d: all slices warm", cycle);
  endtask

  function automatic real mean_interval(int slice, int skip);
    int size;
    size = response_edges[slice].size();
    if (size < skip + 2) begin
      return 0.0;
    end
    return real'(response_edges[slice][size - 1] - response_edges[slice][skip]) / real'(size - 1 - skip);
  endfunction

  function automatic void clear_edges();
    for (int slice = 0; slice < SLICES; slice++) begin
      response_edges[slice].delete();
      accept_edges[slice].delete();
    end
  endfunction

  // mean spacing of a slice's acceptances from acceptance skip + 1 to the last
  function automatic real accept_interval(int slice, int skip);
    int size;
    size = accept_edges[slice].size();
    if (size < skip + 2) begin
      return 0.0;
    end
    return real'(accept_edges[slice][size - 1] - accept_edges[slice][skip]) / real'(size - 1 - skip);
  endfunction

  // uncontended latency of one request, accept edge to response valid edge
  task automatic probe_latency(int port, pre_request request, output int latency);
    probe_active = 1'b1;
    probe_port = port;
    probe_accept = 0;
    probe_seen = 0;
    send(port, request);
    wait_answered();
    latency = int'(probe_seen - probe_accept) - 1;
    probe_active = 1'b0;
  endtask

  // one request on an idle engine, answered exactly LOOKUP_LATENCY cycles after it was accepted
  task automatic probe_idle(int port, pre_request request, kind_t kind, inout int worst);
    int latency;
    wait_quiet();
    probe_latency(port, request, latency);
    expect_kind(request, kind, $sformatf("%s latency probe", kind_name(kind)));
    if (latency != LOOKUP_LATENCY) begin
      fail($sformatf("%s (%s) answered %0d cycles after it was accepted on an idle engine, not %0d", request.text(),
                     kind_name(kind), latency, LOOKUP_LATENCY));
    end
    worst = max_int(worst, latency);
  endtask

  // reset stimulus
  task automatic core_reset_pulse(real length_ns);
    core_reset_assert_time = $realtime;
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(real length_ns);
    ring_reset_assert_time = $realtime;
    rst_ring_n = 1'b0;
    #(length_ns);
    rst_ring_n = 1'b1;
  endtask

  task automatic both_reset_pulse(real length_ns, real skew_ns);
    core_reset_assert_time = $realtime;
    rst_core_n = 1'b0;
    #(skew_ns);
    ring_reset_assert_time = $realtime;
    rst_ring_n = 1'b0;
    #(length_ns - skew_ns);
    rst_core_n = 1'b1;
    #(skew_ns);
    rst_ring_n = 1'b1;
  endtask

  // checks of the bench's own scenarios
  function automatic void expect_kind(pre_request request, kind_t kind, string scenario);
    if (!request.decided || request.kind != kind) begin
      fail($sformatf("scenario %s not reached: %s decided as %s, wanted %s", scenario, request.text(),
                     kind_name(request.kind), kind_name(kind)));
    end
  endfunction

  function automatic void expect_true(bit condition, string scenario);
    if (!condition) begin
      fail($sformatf("scenario %s not reached", scenario));
    end
  endfunction

  task automatic wait_accepted(pre_request request, int limit = 20000);
    int waited;
    waited = 0;
    while (request.accept_cycle == 0 && waited < limit) begin
      @(core_tick);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("%s never accepted", request.text()));
    end
  endtask

  // return every fill the model still waits for, one slice
  task automatic return_pending(int slice);
    for (int frame_index = 0; frame_index < RESIDENT_NODES; frame_index++) begin
      if (models[slice].pending[frame_index]) begin
        fill_direct.push_back('{frame: {slice[2:0], 9'(frame_index)}, due: 0});
      end
    end
    while (fill_direct.size() > 0 || fill_present_valid[0] || fill_present_valid[1]) begin
      @(core_tick);
    end
    wait_cycles(8);
  endtask

  function automatic bit [11:0] frame_of(int slice, int node);
    return {slice[2:0], 9'(node)};
  endfunction

  // fresh segments to a slice until it holds 512 resident segments
  task automatic fill_slice(int slice, int port);
    start_generator(port, GEN_FRESH, 8'(1 << slice), RESIDENT_NODES - models[slice].warm);
    wait_quiet();
  endtask

  // move every T1 entry of a slice to T2 with one hit each
  task automatic send_promotions(int slice, int port);
    int node;
    bit [18:0] segments [$];
    node = models[slice].tail[T1];
    while (node != NONE) begin
      segments.push_back(models[slice].node_segment(node));
      node = models[slice].newer[node];
    end
    foreach (segments[index]) begin
      send_segment(port, segments[index]);
    end
  endtask

  task automatic promote_all(int slice, int port);
    send_promotions(slice, port);
    wait_quiet();
  endtask

  // hits in random order over eight resident nodes of one node bank, in pairs whose numbers differ only in
  // bit 7, so that one bank queue stays full of updates to nearly equal nodes
  task automatic bank_loop(int slice, int bank, int port, int passes);
    bit [18:0] working [$];
    int node;
    int pick;
    bit [31:0] order_state;
    for (int index = 0; index < 4; index++) begin
      for (int half = 0; half < 2; half++) begin
        node = bank + 4 * index + 128 * half;
        if (models[slice].node_list[node] == T1 || models[slice].node_list[node] == T2) begin
          working.push_back(models[slice].node_segment(node));
        end
      end
    end
    expect_true(working.size() == 8, $sformatf("eight resident nodes in bank %0d of slice %0d", bank, slice));
    foreach (working[index]) begin
      send_segment(port, working[index]);
    end

    // random order with repeats, from a generator of the loop's own, so that queued node words keep
    // getting new values and the order stays the same when other stimulus changes
    order_state = 32'h2545_f491 ^ (32'(slice) << 8) ^ 32'(bank);
    for (int step = 0; step < passes * working.size(); step++) begin
      order_state = order_state * 32'd1664525 + 32'd1013904223;
      pick = int'(order_state[31:29]) % working.size();
      send_segment(port, working[pick]);
    end
  endtask

  // T1 cut down to the nodes of node bank 0, then a stream of evicting misses. Every victim is T1's tail and
  // leaves a new tail in bank 0, whose word the next miss needs, and the slice must still take one evicting
  // miss every 4 cycles.
  task automatic one_bank_misses(int slice, int port, int count);
    bit [18:0] segments [$];
    int node;
    real interval;

    // move the other banks' nodes to T2
    node = models[slice].tail[T1];
    while (node != NONE) begin
      if (node % 4 != 0) begin
        segments.push_back(models[slice].node_segment(node));
      end
      node = models[slice].newer[node];
    end
    foreach (segments[index]) begin
      send_segment(port, segments[index]);
    end
    wait_quiet();
    expect_true(models[slice].count[T1] > RESIDENT_NODES / 8 && models[slice].target == 0,
                $sformatf("T1 of slice %0d holds node bank 0 only, with p at 0", slice));

    // measured stream
    clear_edges();
    record_edges = 1'b1;
    start_generator(port, GEN_FRESH, 8'(1 << slice), count);
    wait_answered();
    record_edges = 1'b0;
    interval = mean_interval(slice, 20);
    $display("cycle %0d: slice %0d sustained %0d evicting misses from a T1 in node bank 0, %0.3f cycles apart",
             cycle, slice, response_edges[slice].size(), interval);
    if (interval > miss_limit) begin
      fail($sformatf("slice %0d took evicting misses from a T1 in node bank 0 %0.3f cycles apart, over %0.3f cycles",
                     slice, interval, miss_limit));
    end
    wait_quiet();
  endtask

  // Hits to resident segments chosen at random, one offered a cycle while ready, timed from the 100th
  // acceptance to the last. Runs of hits on one node bank fill the sequencer's queue, and the slice must still
  // take one hit every 2 cycles.
  task automatic random_hits(int slice, int port, int count, output real interval);
    clear_edges();
    record_edges = 1'b1;
    start_generator(port, GEN_HIT, 8'(1 << slice), count);
    wait_answered();
    record_edges = 1'b0;
    interval = accept_interval(slice, 99);
    $display("cycle %0d: slice %0d accepted %0d random hits, %0.4f cycles apart", cycle, slice,
             accept_edges[slice].size(), interval);
    if (interval > 2.0) begin
      fail($sformatf("slice %0d accepted random hits %0.4f cycles apart, slower than one hit every 2 cycles", slice,
                     interval));
    end
    wait_quiet();
  endtask

  // sustained workload and the performance figures
  task automatic test_workload();
    int latency;
    int worst;
    real hit_interval;
    real random_hit_interval;
    real miss_interval;
    real interval;
    bit [15:0] value;
    pre_request request;
    start_up();

    // every pending entry retires within FILL_REACH of its decision, its fill at least 4 cycles after the record
    set_policy(100, 100, 4, FILL_REACH - RETIRE_EDGES);
    fill_in_reach = 1'b1;
    reach_check = 1'b1;

    // uncontended latency, a miss and a hit on every slice
    worst = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      request = fresh_request(slice);
      probe_idle(slice % 2, request, KIND_WARM_MISS, worst);
      probe_idle(1 - slice % 2, segment_request(request.address[39:21]), KIND_HIT, worst);
    end
    wait_quiet();

    // one slice: warm, then hits, then evicting misses
    fill_slice(0, 0);
    probe_idle(0, fresh_request(0), KIND_FULL_MISS, worst);
    probe_idle(1, fresh_request(0), KIND_FULL_MISS, worst);
    wait_quiet();

    // measured phases
    write_config(0, 16'h8000 | 16'(models[0].limit_field));
    fill_lag_max = 0;
    clear_edges();
    record_edges = 1'b1;
    start_generator(0, GEN_HIT, 8'h01, 800);
    wait_answered();
    record_edges = 1'b0;
    hit_interval = mean_interval(0, 100);
    $display("cycle %0d: slice 0 sustained %0d hits, %0.3f cycles apart", cycle, response_edges[0].size(), hit_interval);

    // The slice meets its goal of one hit every 2 cycles, so a slower stream of hits fails the run.
    if (hit_interval > 2.001) begin
      fail($sformatf("slice 0 answered its hits %0.3f cycles apart, slower than one hit every 2 cycles", hit_interval));
    end
    wait_quiet();

    clear_edges();
    clear_life();
    record_edges = 1'b1;
    start_generator(0, GEN_FRESH, 8'h01, 800);
    wait_answered();
    record_edges = 1'b0;
    miss_interval = mean_interval(0, 100);
    $display("cycle %0d: slice 0 sustained %0d evicting misses, %0.3f cycles apart", cycle, response_edges[0].size(),
             miss_interval);

    // The goal is one evicting miss every 4 cycles, so a slower stream fails the run.
    if (miss_interval > miss_limit) begin
      fail($sformatf("slice 0 answered its evicting misses %0.3f cycles apart, slower than one every %0.3f cycles",
                     miss_interval, miss_limit));
    end
    wait_quiet();
    report_life("slice 0 misses");
    reg_read(slice_register(0, 15), value);
    $display("cycle %0d: fills returned at most %0d cycles after their victim records, WAITS of slice 0 at %0d",
             cycle, fill_lag_max, value);
    expect_true(models[0].evictions > 700, "evicting misses on slice 0");

    // the misses left ghosts in B1 and B2
    probe_idle(0, segment_request(models[0].node_segment(models[0].head[B1])), KIND_GHOST_B1, worst);
    if (models[0].count[B2] > 0) begin
      probe_idle(1, segment_request(models[0].node_segment(models[0].head[B2])), KIND_GHOST_B2, worst);
    end
    wait_quiet();
    $display("cycle %0d: worst uncontended latency %0d cycles", cycle, worst);

    // random hits last on slice 0, since they move most of T1 to T2
    random_hits(0, 0, 3000, random_hit_interval);

    // evicting misses whose new T1 tails all lie in one node bank
    fill_slice(1, 0);
    one_bank_misses(1, 0, 400);

    // Mixed traffic sends requests to segments whose fills are in flight, and the bench holds such a fill until
    // those pending hits are answered, so fills stay timed for the reach but the check ends here.
    reach_check = 1'b0;

    $display("FIGURE hit_interval_cycles %0.3f", hit_interval);
    $display("FIGURE random_hit_interval_cycles %0.4f", random_hit_interval);
    $display("FIGURE miss_interval_cycles %0.3f", miss_interval);
    $display("FIGURE lookup_latency_cycles %0d", worst);

    // all slices: warm the rest, then mixed traffic from both ports
    start_generator(0, GEN_FRESH, 8'h0e, 3 * RESIDENT_NODES);
    start_generator(1, GEN_FRESH, 8'hf0, 4 * RESIDENT_NODES);
    wait_quiet();
    gen_percent_hit = 55;
    gen_percent_ghost = 15;
    gen_percent_recent = 5;
    gen_percent_fresh = 25;
    clear_edges();
    record_edges = 1'b1;
    start_generator(0, GEN_RANDOM, 8'hff, 1500);
    start_generator(1, GEN_RANDOM, 8'hff, 1500);
    wait_answered();
    record_edges = 1'b0;
    for (int slice = 0; slice < SLICES; slice++) begin
      interval = mean_interval(slice, 10);
      $display("slice %0d: %0d answers under load, %0.3f cycles apart", slice, response_edges[slice].size(), interval);
    end
    wait_quiet();
    check_some_registers(0);
  endtask

  // power virus: an evicting ghost hit on every slice in each slot
  task automatic test_virus();
    localparam int GHOST_HITS = 900;
    real interval;
    real worst;
    real total;
    real offered_rate;
    real pattern_interval;
    real virus_limit;
    bit [15:0] value;
    string waits;
    start_up();
    set_policy(100, 100, 4, FILL_REACH - RETIRE_EDGES);
    fill_in_reach = 1'b1;
    reach_check = 1'b1;
    warm_all();

    // hits move about half of each slice to T2, then misses leave ghosts in B1
    start_generator(0, GEN_HIT, 8'h0f, 4 * 400);
    start_generator(1, GEN_HIT, 8'hf0, 4 * 400);
    wait_quiet();
    start_generator(0, GEN_FRESH, 8'h0f, 4 * 200);
    start_generator(1, GEN_FRESH, 8'hf0, 4 * 200);
    wait_quiet();
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_true(models[slice].count[B1] > 100, $sformatf("ghosts in B1 of slice %0d", slice));
    end
    clear_counters();
    $display("cycle %0d: ghosts ready, virus starts", cycle);

    // each port takes four slices in turn, so two requests a cycle give every slice one in four cycles
    clear_edges();
    record_edges = 1'b1;
    for (int port = 0; port < 2; port++) begin
      offer_cycles[port] = 0;
      offered[port] = 0;
      turn_last[port] = -1;
      turn_breaks[port] = 0;
    end
    offer_window = 1'b1;
    fill_lag_max = 0;
    clear_life();
    start_generator(0, GEN_GHOST, 8'h0f, 4 * GHOST_HITS);
    start_generator(1, GEN_GHOST, 8'hf0, 4 * GHOST_HITS);
    wait_answered();
    record_edges = 1'b0;
    $display("cycle %0d: virus ends", cycle);

    // Rate of the pattern alone, from the cycles in which a port had work and held valid, taken or not. A port
    // that visits its four slices in turn and is valid in every such cycle gives each slice one request in 4
    // cycles. A few cycles without a ghost that is sure to hit are allowed, at most 0.25% of the run.
    offered_rate = real'(offered[0]) / real'(offer_cycles[0]) + real'(offered[1]) / real'(offer_cycles[1]);
    pattern_interval = real'(SLICES) / offered_rate;
    $display("virus pattern: ports valid in %0d of %0d and %0d of %0d cycles, %0d and %0d requests out of turn, %0.3f cycles a slice at full rate",
             offered[0], offer_cycles[0], offered[1], offer_cycles[1], turn_breaks[0], turn_breaks[1],
             pattern_interval);
    expect_true(turn_breaks[0] == 0 && turn_breaks[1] == 0, "virus pattern visits each port's slices in turn");
    expect_true(pattern_interval <= 4.01, "virus pattern offers every slice a request every 4 cycles");

    worst = 0.0;
    total = 0.0;
    for (int slice = 0; slice < SLICES; slice++) begin
      interval = mean_interval(slice, 20);
      total += interval;
      if (interval > worst) begin
        worst = interval;
      end
      $display("slice %0d: %0d ghost hits, %0.3f cycles apart", slice, response_edges[slice].size(), interval);
      expect_true(models[slice].ghost_hits == 16'(GHOST_HITS) && models[slice].evictions == 16'(GHOST_HITS),
                  $sformatf("every virus request on slice %0d an evicting ghost hit", slice));
    end
    $display("mean over slices %0.3f cycles", total / real'(SLICES));

    // Slice 0 must take one evicting ghost hit every 4 cycles, or as often as the pattern offers one where the
    // pattern is slower. One cycle over the measured decisions is allowed, since the decisions and the offer are
    // counted over windows whose ends differ. A limit given with +miss_limit_cycles is used as it is.
    interval = mean_interval(0, 20);
    virus_limit = miss_limit;
    if (!miss_limit_given) begin
      virus_limit = (pattern_interval > miss_limit ? pattern_interval : miss_limit) + 1.0 / real'(GHOST_HITS - 21);
    end
    $display("slice 0 ghost hit limit %0.4f cycles, pattern %0.4f, slice 0 %0.4f", virus_limit, pattern_interval,
             interval);
    if (interval > virus_limit) begin
      fail($sformatf("slice 0 answered its evicting ghost hits %0.3f cycles apart, slower than one every %0.3f cycles",
                     interval, virus_limit));
    end
    wait_quiet();
    report_life("virus");
    waits = "";
    for (int slice = 0; slice < SLICES; slice++) begin
      reg_read(slice_register(slice, 15), value);
      waits = {waits, $sformatf(" %0d", value)};
    end
    $display("fills returned at most %0d cycles after their victim records, WAITS of the slices%s", fill_lag_max, waits);
    $display("virus: worst slice %0.3f cycles an evicting ghost hit, goal 4.0 cycles %s", worst,
             (worst <= 4.0) ? "met" : "missed");
    $display("FIGURE virus_miss_interval_cycles %0.3f", worst);
    check_slice_registers(0);
    check_slice_registers(7);
  endtask

  // memory BIST
  task automatic run_bist(bit from_ring, bit in_traffic, int hold_cycles = 0);
    longint start_cycle;
    longint done_cycle;
    bit [15:0] value;
    bit [15:0] result;
    int status;
    int limit_fields [SLICES];
    int first_slice;
    bit [15:0] low;
    bit [15:0] high;
    realtime launched;
    start_cycle = cycle;
    if (from_ring) begin
      reg_write(8'h02, 16'h0001);
      $display("cycle %0d: BIST started from the ring", cycle);
    end else if (bist_timed.size() > 0) begin
      // Raise bist_en just after a sample, so that the synchroniser's second stage takes it two edges later
      // and host ready falls after the third. A request offered from the cycle before that edge is the last
      // one accepted.
      @(core_tick);
      bist_en = 1'b1;
      wait_cycles(1);
      foreach (bist_timed[index]) begin
        send(bist_timed[index].port, bist_timed[index]);
      end
      wait_cycles(7);
      $display("cycle %0d: BIST started from bist_en with %0d hits offered at its start", cycle, bist_timed.size());
    end else begin
      #(real'(rand_range(0, 999)) / 1000.0);
      bist_en = 1'b1;
      wait_cycles(8);
      $display("cycle %0d: BIST started from bist_en", cycle);
    end
    expect_no_accept = 1'b1;
    expect_busy = 1'b1;
    if (hold_cycles > 0) begin
      held_start_checks(start_cycle, hold_cycles);
    end
    while (bist_done !== 1'b0 && cycle - start_cycle < 2000 + hold_cycles) begin
      @(core_tick);
    end
    if (bist_done !== 1'b0) begin
      fail("bist_done did not fall at the start of BIST");
    end
    if (hold_cycles > 0) begin
      stale_watch = 1'b0;
      $display("cycle %0d: bist_done fell %0d cycles after the start, high in %0d cycles and bist_fail in %0d cycles of the watch",
               cycle, cycle - start_cycle, stale_done_cycles, stale_fail_cycles);
      if (stale_done_cycles != 0 || stale_fail_cycles != 0) begin
        fail($sformatf("the earlier BIST result stayed after a new start: bist_done high %0d cycles, bist_fail %0d cycles",
                       stale_done_cycles, stale_fail_cycles));
      end
    end

    // registers while BIST runs
    reg_read(8'h01, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[3] !== 1'b0) begin
      fail($sformatf("top STATUS %04h during BIST (busy set, done and initialising clear expected)", value));
    end
    ring_attempt(1'b0, slice_register(rand_range(0, SLICES - 1), 1), 16'h0000, result, status, launched);
    if (status != RING_STATUS_NOT_DONE) begin
      fail($sformatf("slice register answered status %0d during BIST", status));
    end
    ring_attempt(1'b1, slice_register(2, 0), 16'h0007, result, status, launched);
    if (status != RING_STATUS_NOT_DONE) begin
      fail($sformatf("slice CONFIG write answered status %0d during BIST", status));
    end

    // every slice refuses while the test runs; an access launched before bist_done still meets the
    // initialisation that follows, which refuses as well
    first_slice = rand_range(0, SLICES - 1);
    for (int index = 0; index < SLICES && bist_done !== 1'b1; index++) begin
      ring_attempt(1'b0, slice_register((first_slice + index) % SLICES, 1), 16'h0000, result, status, launched);
      if (status != RING_STATUS_NOT_DONE) begin
        fail($sformatf("slice %0d STATUS read answered status %0d during BIST", (first_slice + index) % SLICES,
                       status));
      end
    end
    if (!from_ring) begin
      bist_en = 1'b0;
    end

    // drain, March C-, and the new initialisation
    while (bist_done !== 1'b1 && cycle - start_cycle < 40000) begin
      @(core_tick);
    end
    done_cycle = cycle;
    bist_span = done_cycle - ready_fall_cycle;
    if (bist_done !== 1'b1) begin
      fail("BIST did not finish");
      return;
    end
    if (bist_fail !== 1'b0) begin
      fail("BIST reports a failure on good memories");
    end
    $display("cycle %0d: BIST done after %0d cycles%s", cycle, done_cycle - start_cycle,
             in_traffic ? " (started in traffic)" : "");
    expect_busy = 1'b0;
    quiet_until = cycle + INIT_CYCLES - 8;
    if (outstanding.size() != 0 || !victims_idle()) begin
      fail($sformatf("BIST ran with %0d requests unanswered", outstanding.size()));
    end
    if (pending_total() != 0 || fill_pool.size() != 0 || (fill_present_valid[0] && !fill_present_stray[0]) ||
        (fill_present_valid[1] && !fill_present_stray[1])) begin
      fail($sformatf("BIST ran with %0d fills outstanding", pending_total()));
    end

    // engine is as after reset, counters and CONFIG aside
    for (int slice = 0; slice < SLICES; slice++) begin
      limit_fields[slice] = models[slice].limit_field;
      for (int register = 8; register < 16; register++) begin
        models[slice].register_value(register, low, high);
        // add to the offset of an earlier BIST that no CLEAR has ended
        if (counter_offset_valid[slice]) begin
          low = low + counter_offset_low[slice][register];
          high = (int'(high) + int'(counter_offset_high[slice][register]) > 65535) ? 16'hffff :
                 high + counter_offset_high[slice][register];
        end
        counter_offset_low[slice][register] = low;
        counter_offset_high[slice][register] = high;
      end
      counter_offset_valid[slice] = 1'b1;
      models[slice] = new(slice);
      models[slice].limit_field = limit_fields[slice];
      recent_segments[slice].delete();
    end
    bist_done_expected = 1'b1;
    expect_no_accept = 1'b0;
    wait_host_ready();
    if (cycle - done_cycle < INIT_CYCLES - 8) begin
      fail($sformatf("host ready %0d cycles after bist_done, before initialisation could end", cycle - done_cycle));
    end
  endtask

  // From a new start until the test runs, with host port 0 holding its responses, nothing may show the earlier
  // run's result. Poll the top STATUS and each slice's STATUS in turn, then release the responses.
  task automatic held_start_checks(longint start_cycle, int hold_cycles);
    bit [15:0] value;
    bit [15:0] result;
    int status;
    int slice;
    int reads;
    int stale_top;
    int stale_slice;
    bit [15:0] first_top;
    bit [15:0] first_slice;
    realtime launched;

    // watch the pins from the start on
    stale_done_cycles = 0;
    stale_fail_cycles = 0;
    stale_watch = 1'b1;
    reads = 0;
    stale_top = 0;
    stale_slice = 0;
    slice = 0;
    while (cycle - start_cycle < hold_cycles) begin
      reg_read(8'h01, value);
      if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[2] !== 1'b0) begin
        if (stale_top == 0) begin
          first_top = value;
        end
        stale_top++;
      end
      ring_attempt(1'b0, slice_register(slice, 1), 16'h0000, result, status, launched);
      if (status == RING_STATUS_DONE && (result[1] !== 1'b1 || result[2] !== 1'b0)) begin
        if (stale_slice == 0) begin
          first_slice = result;
        end
        stale_slice++;
      end
      reads++;
      slice = (slice + 1) % SLICES;
    end

    $display("cycle %0d: BIST held %0d cycles behind host 0's responses, %0d of %0d top STATUS and %0d slice STATUS reads stale",
             cycle, hold_cycles, stale_top, reads, stale_slice);
    if (stale_top != 0) begin
      fail($sformatf("top STATUS %04h after a new BIST start (%0d of %0d reads without busy set and done and failed clear)",
                     first_top, stale_top, reads));
    end
    if (stale_slice != 0) begin
      fail($sformatf("slice STATUS %04h answered done after a new BIST start (%0d of %0d reads not in BIST)",
                     first_slice, stale_slice, reads));
    end

    // Release the responses and wait until the slices have them all out. The checks that follow expect every
    // slice to refuse its registers, which only holds once the top's path is empty and the slices run.
    rsp_ready_percent[0] = 100;
    while (outstanding.size() != 0) begin
      @(core_tick);
    end
    wait_cycles(20);
  endtask

  // New starts while host 0 holds its responses and slice 0's pipeline is full behind them, one from the pin
  // and one from the ring. Each must hide the earlier run's result at once and then run and pass.
  task automatic bist_held_responses(bit from_ring);
    expect_true(bist_done === 1'b1 && bist_fail === 1'b0, "passed BIST before a held start");
    rsp_ready_percent[0] = 0;
    for (int index = 0; index < 40; index++) begin
      send(0, fresh_request(0));
    end
    wait_cycles(60);
    expect_true(host_req_ready[0] === 1'b0, "host 0 request ready low behind held responses");
    run_bist(from_ring, 1'b0, 2000);
    wait_quiet();
    reg_expect(8'h01, 16'h0002, 16'h000f, "STATUS after BIST with held responses");
    $display("cycle %0d: BIST from the %s with held responses done", cycle, from_ring ? "ring" : "pin");
  endtask

  // Hits on sixteen resident nodes of one node bank in each of two slices, first in a pass that moves them to T2,
  // then in passes in the same order. Each hit moves a node of the bank to T2's head and displaces a held head of
  // the same bank.
  task automatic bank_rate(int first, int second, int bank);
    bit [18:0] working [2][$];
    int slices [2];
    real interval [2];
    slices[0] = first;
    slices[1] = second;
    for (int port = 0; port < 2; port++) begin
      for (int node = bank; node < RESIDENT_NODES && working[port].size() < 16; node += 4) begin
        if (models[slices[port]].node_list[node] == T1 && !models[slices[port]].pending[node]) begin
          working[port].push_back(models[slices[port]].node_segment(node));
        end
      end
      foreach (working[port][index]) begin
        send_segment(port, working[port][index]);
      end
    end
    wait_quiet();
    clear_edges();
    record_edges = 1'b1;
    for (int pass = 0; pass < 6; pass++) begin
      for (int port = 0; port < 2; port++) begin
        foreach (working[port][index]) begin
          send_segment(port, working[port][index]);
        end
      end
    end
    wait_answered();
    record_edges = 1'b0;
    for (int port = 0; port < 2; port++) begin
      interval[port] = mean_interval(slices[port], 16);
      $display("cycle %0d: bank %0d loop on slice %0d, hits %0.3f cycles apart", cycle, bank, slices[port],
               interval[port]);
      if (interval[port] > 2.001) begin
        fail($sformatf("slice %0d answered hits on bank %0d %0.3f cycles apart, slower than one hit every 2 cycles",
                       slices[port], bank, interval[port]));
      end
    end
    wait_quiet();
  endtask

  // one hit every 2 cycles on each node bank of every slice
  task automatic bank_rates();
    set_policy(100, 100, 4, 30);
    warm_all();

    // A first hit parks node 1 at T2's tail, so that the loops below unlink from the middle of T2. A loop that
    // cycles through T2's tail in one bank needs three accesses of that bank a hit and runs at 3 cycles a hit.
    for (int slice = 0; slice < SLICES; slice++) begin
      send(slice / 4, segment_request(models[slice].node_segment(models[slice].newer[models[slice].tail[T1]])));
    end
    wait_quiet();
    for (int slice = 0; slice < 4; slice++) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_rate(slice, slice + 4, bank);
      end
    end
    $display("cycle %0d: bank rates done", cycle);
  endtask

  // Stray fills stream to slice 7 without a gap as BIST starts. The slice drains only once the fill stage
  // behind its ports is empty, so BIST takes longer than on the idle engine.
  task automatic bist_stray_drain(longint idle_span);
    stray_slice = 7;
    stray_every_cycle = 1'b1;
    stray_stream = 1'b1;
    wait_cycles(20);
    run_bist(1'b1, 1'b0);
    stray_stream = 1'b0;
    stray_every_cycle = 1'b0;
    wait_quiet();
    check_stray_counts();
    $display("cycle %0d: BIST took %0d cycles on the idle engine and %0d with strays to slice 7", cycle, idle_span,
             bist_span);
    expect_true(bist_span > idle_span, "BIST drain of slice 7 waits for its stray fills");
    reg_expect(8'h01, 16'h0002, 16'h000f, "STATUS after BIST");
  endtask

  // Hits from both host ports to one slice, accepted at the edge at which a BIST start from the pin leaves
  // idle. The request path's empty flag registered at that edge does not show them, and the second one waits a
  // cycle at the slice column, so a drain that trusts that flag starts the test with it still in the path.
  task automatic bist_timed_hits();
    pre_request misses [2];

    // make two segments of slice 1 resident
    for (int index = 0; index < 2; index++) begin
      misses[index] = fresh_request(1);
      send(0, misses[index]);
    end
    wait_quiet();

    // hit both, one from each port, in either order
    for (int port = 0; port < 2; port++) begin
      bist_timed.push_back(segment_request(misses[port].address[39:21]));
      bist_timed[port].port = port;
    end
    allow_shared = 1'b1;
    pair_armed = 1'b1;
    pair_slice = 1;
    pair_count = 0;
    run_bist(1'b0, 1'b0);
    allow_shared = 1'b0;
    foreach (bist_timed[index]) begin
      expect_true(bist_timed[index].accept_cycle == ready_fall_cycle - 1,
                  $sformatf("hit on host %0d accepted in the last cycle of ready before BIST", index));
    end
    bist_timed.delete();
    wait_quiet();
    reg_expect(8'h01, 16'h0002, 16'h000f, "STATUS after BIST with hits at its start");
    $display("cycle %0d: BIST with hits at its start done", cycle);
  endtask

  task automatic test_bist();
    bit [15:0] value;
    start_up();
    bank_rates();
    set_policy(100, 100, 4, 40);
    foreign_enable = 1'b1;

    // idle engine, from the pin, then with stray fills in flight
    reg_expect(8'h01, 16'h0000, 16'h000f, "STATUS before BIST");
    run_bist(1'b0, 1'b0);
    reg_expect(8'h01, 16'h0002, 16'h000f, "STATUS after BIST");
    check_slice_registers(0);
    bist_stray_drain(bist_span);
    bist_timed_hits();

    // traffic with slow fills, BIST from the ring in the middle. Slice 0 takes no requests but a stream of
    // stray fills on link 1, so it drains first and drops fill ready with fills still in flight to it.
    set_policy(90, 90, 80, 200);
    fill_random_order = 1'b1;
    for (int slice = 0; slice < SLICES; slice++) begin
      write_config(slice, 16'(10 + slice));
    end
    start_generator(0, GEN_RANDOM, 8'hfe, 1500);
    start_generator(1, GEN_RANDOM, 8'hfe, 1500);
    wait_cycles(1000);
    expect_true(pending_total() > 0, "fills outstanding at BIST start");
    stray_slice = 0;
    stray_stream = 1'b1;
    run_bist(1'b1, 1'b1);
    stray_stream = 1'b0;
    wait_quiet();
    check_stray_counts();
    check_slice_registers(3);
    check_slice_registers(4);
    clear_counters();

    // again from the pin in traffic, after a warm engine
    set_policy(100, 100, 4, 30);
    warm_all();
    set_policy(80, 80, 60, 160);
    start_generator(0, GEN_RANDOM, 8'hff, 1500);
    start_generator(1, GEN_RANDOM, 8'hff, 1500);
    wait_cycles(1000);
    expect_true(pending_total() > 0, "fills outstanding at BIST start");
    run_bist(1'b0, 1'b1);
    set_policy(90, 90, 4, 60);
    wait_quiet();
    check_slice_registers(1);
    check_slice_registers(6);
    clear_counters();

    // traffic after BIST against the fresh model
    start_generator(0, GEN_RANDOM, 8'hff, 1000);
    start_generator(1, GEN_RANDOM, 8'hff, 1000);
    wait_quiet();
    reg_expect(8'h01, 16'h0002, 16'h000f, "STATUS after traffic");
    check_some_registers(1);

    // new starts with responses held
    bist_held_responses(1'b0);
    bist_held_responses(1'b1);
  endtask

  // T1 + B1 reaches 512 in every slice, later misses drop B1's tail, and the dropped segments miss again
  task automatic ghost_drop_case();
    localparam int CROWDED = 4;
    pre_request request;
    pre_request evicting [$];
    pre_request again [$];
    bit [18:0] segments [$];

    // the oldest entries fill every way of the first sets, the rest spreads over the other sets
    for (int set_index = 0; set_index < CROWDED; set_index++) begin
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          send(slice / 4, spare_request(slice, set_index));
        end
      end
    end
    for (int index = 0; index < RESIDENT_NODES - CROWDED * WAYS; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        send(slice / 4, spare_request(slice, CROWDED + index % (SETS - CROWDED)));
      end
    end
    wait_quiet();
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_true(models[slice].count[T1] == RESIDENT_NODES && models[slice].count[B1] == 0,
                  $sformatf("slice %0d full with T1 only", slice));
    end

    // eight hits leave room for eight B1 ghosts, the ways of the oldest set
    for (int slice = 0; slice < SLICES; slice++) begin
      segments.delete();
      for (int index = 0; index < WAYS; index++) begin
        segments.push_back(models[slice].node_segment(models[slice].list_node(T1, index)));
      end
      foreach (segments[index]) begin
        send_segment(slice / 4, segments[index]);
      end
    end
    wait_quiet();
    for (int index = 0; index < WAYS; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        send(slice / 4, spare_request(slice, CROWDED + index));
      end
    end
    wait_quiet();

    // one miss at a time, each dropping the ghost at way k of the oldest set while it evicts way k of the
    // next set, so that both updates meet in one idle directory queue
    for (int index = 0; index < WAYS; index++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        request = spare_request(slice, CROWDED + WAYS + index);
        evicting.push_back(request);
        send(slice / 4, request);
      end
      wait_answered();
      wait_cycles(10);
    end
    wait_quiet();

    // segments whose ghosts were dropped
    foreach (evicting[index]) begin
      foreach (evicting[index].dropped[drop]) begin
        request = segment_request(evicting[index].dropped[drop]);
        again.push_back(request);
        send(request.slice / 4, request);
      end
    end
    wait_quiet();
    expect_true(again.size() == WAYS * SLICES, "eight B1 tails dropped in every slice");
    foreach (again[index]) begin
      expect_kind(again[index], KIND_FULL_MISS, "dropped ghost misses");
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      reg_expect(slice_register(slice, 11), models[slice].ghost_hits, 16'hffff, "GHOST_HITS after dropped ghosts");
    end
  endtask

  // register ring
  task automatic test_ring();
    bit [15:0] value;
    bit [15:0] result;
    int status;
    int refused;
    int busy_reads;
    realtime launched;
    start_up();
    foreign_enable = 1'b1;
    foreign_percent = 30;
    busy_reads = 0;

    // top registers
    reg_expect(8'h00, ENGINE_ID, 16'hffff, "ID");
    reg_write(8'h00, 16'h1234);
    reg_expect(8'h00, ENGINE_ID, 16'hffff, "ID after a write");
    reg_expect(8'h02, 16'h0000, 16'hffff, "BIST");
    reg_expect(8'h01, 16'h0000, 16'h000f, "STATUS");
    reg_expect(8'h03, 16'h0000, 16'hffff, "SCRATCH after reset");
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      reg_write(8'h03, 16'(1 << bit_index));
      reg_expect(8'h03, 16'(1 << bit_index), 16'hffff, "SCRATCH walking one");
    end
    reg_write(8'h03, 16'ha5c3);
    reg_expect(8'h03, 16'ha5c3, 16'hffff, "SCRATCH");
    $display("cycle %0d: top registers checked", cycle);

    // slice registers on an idle engine
    for (int slice = 0; slice < SLICES; slice++) begin
      reg_expect(slice_register(slice, 0), 16'(PENDING_FILLS), 16'h803f, "CONFIG at reset");
      write_config(slice, 16'h0000);
      reg_expect(slice_register(slice, 0), 16'h0001, 16'h803f, "CONFIG written 0");
      write_config(slice, 16'(3 + slice));
      reg_expect(slice_register(slice, 0), 16'(3 + slice), 16'h803f, "CONFIG");
      if (slice == 2 || slice == 5) begin
        for (int register = 1; register < 16; register++) begin
          reg_write(slice_register(slice, register), 16'hffff);
        end
        check_slice_registers(slice);
      end
      write_config(slice, 16'h8000 | 16'(PENDING_FILLS));
    end
    $display("cycle %0d: slice registers checked", cycle);

    // counters against the model after traffic
    set_policy(90, 90, 4, 80);
    fill_random_order = 1'b1;
    ghost_drop_case();
    $display("cycle %0d: dropped ghosts checked", cycle);
    start_generator(0, GEN_RANDOM, 8'hff, 1500);
    start_generator(1, GEN_RANDOM, 8'hff, 1500);
    wait_quiet();
    check_all_registers();
    write_config(3, 16'h8000 | 16'(PENDING_FILLS));
    check_slice_registers(3);
    $display("cycle %0d: counters checked", cycle);

    // not done while the slices initialise after a core reset
    reg_write(8'h03, 16'h0f0f);
    core_reset_pulse(64.0);
    $display("cycle %0d: core reset released", cycle);
    refused = 0;
    ring_attempt(1'b1, slice_register(5, 0), 16'h0004, result, status, launched);
    if (status == RING_STATUS_NOT_DONE) begin
      refused++;
    end
    do begin
      ring_attempt(1'b0, slice_register(5, 7), 16'h0000, result, status, launched);
      if (status == RING_STATUS_NOT_DONE) begin
        refused++;
      end
    end while (status != RING_STATUS_DONE);
    if (refused < 1) begin
      fail("no slice access refused right after a core reset");
    end
    reg_expect(slice_register(5, 0), 16'(PENDING_FILLS), 16'h803f, "CONFIG after a refused write");
    reg_expect(8'h03, 16'h0000, 16'hffff, "SCRATCH after core reset");

    // busy without BIST after a core reset means initialising
    core_reset_pulse(64.0);
    wait_ring(4);
    do begin
      status = 0;
      while (status != RING_STATUS_DONE) begin
        ring_attempt(1'b0, 8'h01, 16'h0000, value, status, launched);
      end
      if (value[0] && !value[3]) begin
        fail($sformatf("top STATUS %04h: busy after core reset but not initialising", value));
      end
      if (value[3] && !value[0]) begin
        fail($sformatf("top STATUS %04h: initialising but not busy", value));
      end
      if (value[0]) begin
        busy_reads++;
      end
    end while (value[0]);
    expect_true(busy_reads > 0, "STATUS read during initialisation");
    wait_host_ready();
    reg_expect(8'h01, 16'h0000, 16'h000f, "STATUS after initialisation");
    $display("cycle %0d: %0d refused accesses after core reset", cycle, refused);

    // traffic on ring with the node's own packets in between
    foreign_percent = 60;
    for (int index = 0; index < 16; index++) begin
      reg_write(8'h03, 16'(index * 977));
      reg_expect(8'h03, 16'(index * 977), 16'hffff, "SCRATCH under ring load");
    end
    foreign_enable = 1'b0;
    wait_ring(20);
    if (forward_expected.size() != 0) begin
      fail("ring packets left inside the node");
    end
    $display("%0d foreign packets passed, longest %0d ring cycles, %0d refused, %0d lost, %0d lone flits",
             foreign_packets, foreign_latency_max, not_done_count, lost_count, lone_flits);
  endtask

  // random traffic, checked exactly
  task automatic test_random();
    start_up();
    foreign_enable = 1'b1;
    set_policy(rand_range(60, 100), rand_range(50, 100), 1, 200);
    fill_random_order = 1'b1;
    if (seed % 2 == 0) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        write_config(slice, 16'(rand_range(2, 8)));
      end
    end
    $display("response ready %0d%%, victim ready %0d%%", rsp_ready_percent[0], victim_ready_percent[0]);

    // crowded sets: set evictions during warm-up
    gen_set_span = 2;
    gen_percent_hit = 30;
    gen_percent_ghost = 0;
    gen_percent_recent = 20;
    gen_percent_fresh = 0;
    start_generator(0, GEN_RANDOM, 8'hff, 1500);
    start_generator(1, GEN_RANDOM, 8'hff, 1500);
    wait_quiet();
    $display("cycle %0d: crowded phase done", cycle);
    check_slice_registers(rand_range(0, SLICES - 1));

    // fill half of the slices
    gen_set_span = SETS;
    start_generator(0, GEN_FRESH, 8'h33, 4 * RESIDENT_NODES);
    start_generator(1, GEN_FRESH, 8'hcc, 4 * 200);
    wait_quiet();
    $display("cycle %0d: fill phase done", cycle);

    // mixed traffic with back-pressure and slow fills
    gen_percent_hit = 40;
    gen_percent_ghost = 15;
    gen_percent_recent = 15;
    gen_percent_fresh = 25;
    set_policy(rand_range(50, 95), rand_range(40, 95), 1, 300);
    start_generator(0, GEN_RANDOM, 8'hff, 2500);
    start_generator(1, GEN_RANDOM, 8'hff, 2500);
    wait_quiet();
    $display("cycle %0d: mixed phase done", cycle);
    check_all_registers();
  endtask

  // directed cases
  task automatic directed_first_miss();
    pre_request request;
    request = fresh_request(2);
    send(0, request);
    wait_answered();
    expect_kind(request, KIND_WARM_MISS, "first miss after reset");
    expect_true(request.frame == 0, "first frame is 0");
    wait_quiet();
  endtask

  // isolated misses never wait for a pending entry, so WAITS stays 0
  task automatic directed_no_wait(int slice);
    pre_request request;
    write_config(slice, 16'h8000 | 16'(models[slice].limit_field));
    for (int index = 0; index < 4; index++) begin
      request = fresh_request(slice);
      send(0, request);
      wait_answered();
      wait_quiet();
    end
    reg_expect(slice_register(slice, 15), 16'd0, 16'hffff, "WAITS after isolated misses");
  endtask

  // two adjacent requests for one absent segment, fills held
  task automatic directed_adjacent(int slice);
    pre_request first;
    pre_request second;
    fill_hold = 1'b1;
    first = fresh_request(slice);
    second = segment_request(first.address[39:21]);
    send(1, first);
    send(1, second);
    wait_answered();
    expect_kind(second, KIND_PENDING_HIT, "adjacent second is a pending hit");
    fill_hold = 1'b0;
    wait_quiet();
  endtask

  // a request right behind a miss, for the segment that miss evicts
  task automatic directed_behind_miss(int slice);
    pre_request miss_request;
    pre_request ghost_request_behind;
    pre_request again;
    bit [18:0] victim_segment;
    fill_hold = 1'b1;
    victim_segment = models[slice].node_segment(models[slice].tail[T1]);
    miss_request = fresh_request(slice);
    ghost_request_behind = segment_request(victim_segment);
    again = segment_request(miss_request.address[39:21]);
    send(0, miss_request);
    send(0, ghost_request_behind);
    send(0, again);
    wait_answered();
    expect_kind(miss_request, KIND_FULL_MISS, "miss before its victim's segment");
    expect_kind(ghost_request_behind, KIND_GHOST_B1, "victim's segment right behind the miss");
    expect_kind(again, KIND_PENDING_HIT, "miss segment again");
    fill_hold = 1'b0;
    wait_quiet();
  endtask

  // victim in the partner way of a recent hit, both orders
  task automatic directed_partner_way(int slice);
    pre_request oldest;
    pre_request partner;
    pre_request third;
    pre_request fourth;
    pre_request request;
    pre_request hit_request;
    pre_request miss_request;
    oldest = make_request(slice, 7'd10, 9'd301);
    partner = make_request(slice, 7'd10, 9'd302);
    third = make_request(slice, 7'd11, 9'd303);
    fourth = make_request(slice, 7'd11, 9'd304);
    send(0, oldest);
    send(0, partner);
    send(0, third);
    send(0, fourth);
    wait_quiet();
    fill_slice(slice, 0);

    // newest T1 entries to T2, so that B1 keeps its ghosts
    for (int index = 0; index < 64; index++) begin
      send_segment(0, models[slice].node_segment(models[slice].list_node(T1, index)));
    end
    wait_quiet();

    // hit on way 1, then a miss whose victim is way 0 of the same word
    hit_request = segment_request(partner.address[39:21]);
    miss_request = fresh_request(slice);
    send(0, hit_request);
    send(0, miss_request);
    wait_answered();
    expect_kind(hit_request, KIND_HIT, "hit in the partner way");
    expect_true(miss_request.victim != null && miss_request.victim.old_set == oldest.set &&
                miss_request.victim.old_tag == oldest.tag, "victim in the partner way of the hit");

    // miss whose victim is way 0, then a hit on way 1 of the same word
    miss_request = fresh_request(slice);
    hit_request = segment_request(fourth.address[39:21]);
    send(0, miss_request);
    send(0, hit_request);
    wait_answered();
    expect_true(miss_request.victim != null && miss_request.victim.old_set == third.set &&
                miss_request.victim.old_tag == third.tag, "victim beside the next hit");
    expect_kind(hit_request, KIND_HIT, "hit right after the partner's eviction");
    wait_quiet();

    // both evicted segments come back as ghosts, the hits stay in T2
    request = segment_request(oldest.address[39:21]);
    send(0, request);
    send(0, segment_request(partner.address[39:21]));
    send(0, segment_request(third.address[39:21]));
    send(0, segment_request(fourth.address[39:21]));
    wait_quiet();
    expect_kind(request, KIND_GHOST_B1, "ghost of the partner-way victim");
    check_slice_registers(slice);
  endtask

  // target p at 0 and at 512
  task automatic directed_target(int slice);
    pre_request request;
    pre_request ghosts [3];
    bit [18:0] segment;
    fill_slice(slice, 1);
    bank_loop(slice, 0, 1, 12);
    wait_quiet();
    promote_all(slice, 1);
    expect_true(models[slice].count[T1] == 0, "every entry in T2");

    // miss and hit pairs grow B2 while T1 stays empty
    for (int index = 0; index < 256; index++) begin
      request = fresh_request(slice);
      send(1, request);
      send(1, segment_request(request.address[39:21]));
    end
    wait_quiet();
    expect_true(models[slice].count[B2] >= 256 && models[slice].target == 0, "B2 grown with p at 0");
    reg_expect(slice_register(slice, 2), 16'd0, 16'hffff, "TARGET at 0");

    // four misses leave three ghosts in B1
    for (int index = 0; index < 4; index++) begin
      request = fresh_request(slice);
      if (index < 3) begin
        ghosts[index] = request;
      end
      send(1, request);
      wait_quiet();
    end
    expect_true(models[slice].count[B1] == 3, "three ghosts in B1");

    // three B1 hits take p to 512
    for (int index = 0; index < 3; index++) begin
      request = segment_request(ghosts[index].address[39:21]);
      send(1, request);
      wait_quiet();
      expect_kind(request, KIND_GHOST_B1, "B1 hit raising p");
    end
    expect_true(models[slice].target == RESIDENT_NODES, "p at 512");
    reg_expect(slice_register(slice, 2), 16'd512, 16'hffff, "TARGET at 512");

    // misses and B2 hits at p = 512
    for (int index = 0; index < 20; index++) begin
      send(1, fresh_request(slice));
    end
    wait_quiet();
    request = ghost_request(slice);
    send(1, request);
    wait_quiet();
    gen_percent_hit = 40;
    gen_percent_ghost = 30;
    gen_percent_recent = 10;
    gen_percent_fresh = 20;
    start_generator(1, GEN_RANDOM, 8'(1 << slice), 300);
    wait_quiet();
    check_slice_registers(slice);
  endtask

  // set eviction with pending ways
  task automatic directed_set_eviction(int slice);
    pre_request ways [8];
    pre_request request;
    pre_request later [4];
    fill_auto = 1'b0;
    for (int way_index = 0; way_index < WAYS; way_index++) begin
      ways[way_index] = make_request(slice, 7'd20, 9'(100 + way_index));
      send(0, ways[way_index]);
    end
    wait_answered();

    // way 0 to T2 by a pending hit, then fills for ways 0, 1 and 3
    send(0, segment_request(ways[0].address[39:21]));
    wait_answered();
    fill_direct.push_back('{frame: ways[0].global_frame(), due: 0});
    fill_direct.push_back('{frame: ways[1].global_frame(), due: 0});
    fill_direct.push_back('{frame: ways[3].global_frame(), due: 0});
    wait_cycles(20);

    // three set evictions take way 1, way 3 (T1), then way 0 (T2)
    for (int index = 0; index < 3; index++) begin
      later[index] = make_request(slice, 7'd20, 9'(200 + index));
      send(0, later[index]);
    end
    wait_answered();
    for (int index = 0; index < 3; index++) begin
      expect_kind(later[index], KIND_SET_EVICTION, "set eviction");
    end
    expect_true(later[0].frame == ways[1].frame && later[1].frame == ways[3].frame && later[2].frame == ways[0].frame,
                "set eviction order way 1, way 3, way 0");

    // all eight pending: the next miss waits for a fill of way 5
    later[3] = make_request(slice, 7'd20, 9'd210);
    send(0, later[3]);
    wait_accepted(later[3]);
    wait_cycles(60);
    expect_true(!later[3].decided, "set eviction waits with every way pending");
    fill_direct.push_back('{frame: ways[5].global_frame(), due: 0});
    wait_answered();
    expect_true(later[3].frame == ways[5].frame, "waiting set eviction takes the filled way");
    return_pending(slice);
    fill_auto = 1'b1;
    wait_quiet();
    check_slice_registers(slice);
  endtask

  // slow fill at T1's LRU end
  task automatic directed_slow_fill(int slice);
    pre_request first;
    pre_request second;
    pre_request third;
    fill_slice(slice, 0);
    for (int bank = 0; bank < 4; bank++) begin
      bank_loop(slice, bank, 0, 12);
    end
    wait_quiet();
    promote_all(slice, 0);
    fill_auto = 1'b0;
    first = fresh_request(slice);
    send(0, first);
    wait_answered();
    second = fresh_request(slice);
    send(0, second);
    wait_answered();
    expect_true(second.depends.size() == 1 && second.depends[0] == int'(first.frame), "T1 all pending, victim from T2");
    fill_direct.push_back('{frame: second.global_frame(), due: 0});
    wait_cycles(20);
    third = fresh_request(slice);
    send(0, third);
    wait_answered();
    expect_true(third.victim.frame == second.global_frame(), "walk passes the pending LRU entry of T1");
    return_pending(slice);
    fill_auto = 1'b1;
    wait_quiet();
    check_slice_registers(slice);
  endtask

  // B2 hit with |T1| = p after the step: rule B2 names T1
  task automatic directed_b2_equal(int slice);
    pre_request request;
    int victim;
    expect_true(models[slice].count[B1] == 1 && models[slice].target == 0, "one ghost in B1 with p at 0");
    request = segment_request(models[slice].node_segment(models[slice].head[B1]));
    send(0, request);
    wait_quiet();
    expect_kind(request, KIND_GHOST_B1, "B1 hit before the equality case");
    send_segment(0, models[slice].node_segment(models[slice].head[T1]));
    wait_quiet();
    expect_true(models[slice].count[T1] == 1 && models[slice].target == 2, "one entry in T1 with p at 2");
    victim = models[slice].tail[T1];
    request = segment_request(models[slice].node_segment(models[slice].head[B2]));
    send(0, request);
    wait_quiet();
    expect_kind(request, KIND_GHOST_B2, "B2 hit with |T1| equal to p");
    expect_true(models[slice].target == 1 && int'(request.frame) == victim, "B2 rule takes T1 at equality");
    check_slice_registers(slice);
  endtask

  // stray fills: never-used frame and a second fill of a filled frame
  task automatic directed_stray(int slice);
    pre_request request;
    request = fresh_request(slice);
    send(0, request);
    wait_quiet();
    fill_direct.push_back('{frame: frame_of(slice, 500), due: 1});
    fill_direct.push_back('{frame: request.global_frame(), due: 1});
    wait_cycles(30);
    expect_true(models[slice].stray_fills == 2, "two stray fills");
    send(0, segment_request(request.address[39:21]));
    wait_quiet();
    check_slice_registers(slice);
  endtask

  // both host ports to one slice in the same cycle
  task automatic directed_pair(int slice, int variant);
    pre_request first;
    pre_request second;
    wait_quiet();
    first = fresh_request(slice);
    case (variant)
      0: second = fresh_request(slice);
      1: second = segment_request(first.address[39:21]);
      default: begin
        first = resident_request(slice);
        second = segment_request(first.address[39:21]);
      end
    endcase
    allow_shared = 1'b1;
    pair_armed = 1'b1;
    pair_slice = slice;
    pair_count = 0;
    send(0, first);
    send(1, second);
    wait_answered();
    allow_shared = 1'b0;
    expect_true(first.accept_cycle == second.accept_cycle, "both ports accepted in one cycle");
    wait_quiet();
  endtask

  // loop over a working set held in T2
  task automatic directed_t2_loop(int slice);
    bit [18:0] working [$];
    pre_request request;
    real interval;
    fill_slice(slice, 1);
    for (int index = 0; index < 64; index++) begin
      request = fresh_request(slice);
      working.push_back(request.address[39:21]);
      send(1, request);
    end
    wait_quiet();
    foreach (working[index]) begin
      send_segment(1, working[index]);
    end
    wait_quiet();
    clear_edges();
    record_edges = 1'b1;
    for (int pass = 0; pass < 8; pass++) begin
      foreach (working[index]) begin
        send_segment(1, working[index]);
      end
    end
    wait_answered();
    record_edges = 1'b0;
    interval = mean_interval(slice, 20);
    $display("cycle %0d: T2 loop on slice %0d, hits %0.3f cycles apart", cycle, slice, interval);
    expect_true(models[slice].node_list[models[slice].tail[T2]] == T2, "T2 loop");
    wait_quiet();
    check_slice_registers(slice);
  endtask

  // Hits on the entries above the one next to T1's tail, oldest first, so that each hit rewrites that entry's
  // prev pointer while the rewrite before may still be written in its bank. Three misses then evict the tail,
  // that entry and the entry that its last rewrite names. The rewritten entry is kept off the tail, because
  // the held tail word would take a rewrite before the bank lost it.
  task automatic directed_tail_rewrites(int slice, int port);
    pre_request misses [3];
    int node;
    int expected [3];
    for (int run_length = 2; run_length <= 9; run_length++) begin
      expected[0] = models[slice].tail[T1];
      expected[1] = models[slice].newer[expected[0]];
      node = models[slice].newer[expected[1]];

      // hit the run, oldest first
      for (int index = 0; index < run_length && node != NONE; index++) begin
        send_segment(port, models[slice].node_segment(node));
        node = models[slice].newer[node];
      end
      expected[2] = node;
      wait_answered();

      // every miss evicts from T1, as p is 0
      foreach (misses[index]) begin
        misses[index] = fresh_request(slice);
        send(port, misses[index]);
      end
      wait_quiet();
      foreach (misses[index]) begin
        expect_true(int'(misses[index].frame) == expected[index],
                    $sformatf("miss %0d after %0d rewrites takes node %0d of slice %0d", index, run_length,
                              expected[index], slice));
      end
    end
    $display("cycle %0d: prev rewrites above T1's tail on slice %0d done", cycle, slice);
  endtask

  // Runs of five hits from both host ports, so one hit every 2 cycles, on the T1 entries above the one next to
  // T1's tail. Each hit rewrites a word whose earlier rewrite may still wait in its bank queue, and the misses
  // after a run must evict in list order. Ten runs start in each node bank, more than a bank queue's eight
  // entries, so that the rewrites meet the queue's head at most of its positions.
  task automatic directed_paired_rewrites(int slice);
    pre_request misses [$];
    int expected [$];
    int node;
    int bank;
    int guard;
    for (int run = 0; run < 40; run++) begin
      bank = run / 10;
      expected.delete();
      misses.delete();

      // evict T1's tail until the entry in front of it lies in this node bank
      guard = 0;
      while (models[slice].newer[models[slice].tail[T1]] % 4 != bank && guard < 4) begin
        send(0, fresh_request(slice));
        wait_quiet();
        guard++;
      end
      expected.push_back(models[slice].tail[T1]);
      expected.push_back(models[slice].newer[expected[0]]);

      // hit the run, oldest first, the ports taking turns
      node = models[slice].newer[expected[1]];
      for (int index = 0; index < 5 && node != NONE; index++) begin
        send_segment(index % 2, models[slice].node_segment(node));
        node = models[slice].newer[node];
      end
      expected.push_back(node);
      wait_answered();

      // every miss evicts from T1, as p is 0
      foreach (expected[index]) begin
        misses.push_back(fresh_request(slice));
        send(0, misses[index]);
      end
      wait_quiet();
      foreach (misses[index]) begin
        expect_true(int'(misses[index].frame) == expected[index],
                    $sformatf("miss %0d after run %0d of paired hits takes node %0d of slice %0d", index, run,
                              expected[index], slice));
      end
    end
    $display("cycle %0d: paired hit runs above T1's tail on slice %0d done", cycle, slice);
  endtask

  // first eviction of a full slice takes the oldest T1 entry; its frame then becomes the T2 tail and is
  // evicted again once T1 is empty, so both tails are held for a long run of other list changes
  task automatic directed_oldest_victim(int slice);
    pre_request request;
    bit [18:0] others [$];
    int oldest;
    int node;
    fill_slice(slice, 0);
    oldest = models[slice].tail[T1];
    request = fresh_request(slice);
    send(0, request);
    wait_quiet();
    expect_true(request.kind == KIND_FULL_MISS && int'(request.frame) == oldest, "oldest T1 entry evicted first");

    // the frame given out again moves to T2, and every other T2 entry moves ahead of it
    send_segment(0, request.address[39:21]);
    wait_quiet();
    node = models[slice].tail[T2];
    while (node != NONE) begin
      if (node != oldest) begin
        others.push_back(models[slice].node_segment(node));
      end
      node = models[slice].newer[node];
    end
    foreach (others[index]) begin
      send_segment(0, others[index]);
    end
    wait_quiet();
    promote_all(slice, 0);
    expect_true(models[slice].tail[T2] == oldest && models[slice].count[T1] == 0, "frame at T2's tail, T1 empty");
    request = fresh_request(slice);
    send(0, request);
    wait_quiet();
    expect_true(int'(request.frame) == oldest, "T2 tail evicted with T1 empty");
  endtask

  // Hits in a fixed cycle over nodes of one node bank, above a node of the same bank parked in T2, while the
  // hosts take a response in the given share of cycles. A hit then sometimes waits a cycle at the decision stage
  // and is decided in the cycle in which its word's read loses the bank to an older bundle's word. A node comes
  // back only after the whole cycle, so a hit whose word is never read stops the slice for good.
  task automatic directed_late_slot_read(int slice, int port, int bank, int nodes, int passes, int rsp_percent = 20);
    bit [18:0] working [$];
    int node;
    int parked;

    // park the oldest T1 node of the bank above the tail
    node = models[slice].newer[models[slice].tail[T1]];
    while (node != NONE && node % 4 != bank) begin
      node = models[slice].newer[node];
    end
    parked = node;
    send_segment(port, models[slice].node_segment(parked));
    wait_quiet();

    // move the next nodes of the bank to T2 above it, oldest first
    node = models[slice].tail[T1];
    while (node != NONE && working.size() < nodes) begin
      if (node % 4 == bank && node != parked && !models[slice].pending[node]) begin
        working.push_back(models[slice].node_segment(node));
      end
      node = models[slice].newer[node];
    end
    expect_true(working.size() == nodes, $sformatf("%0d T1 nodes of bank %0d in slice %0d", nodes, bank, slice));
    foreach (working[index]) begin
      send_segment(port, working[index]);
    end
    wait_quiet();

    // loop with slow responses
    set_policy(rsp_percent, 100, 4, 30);
    for (int pass = 0; pass < passes; pass++) begin
      foreach (working[index]) begin
        send_segment(port, working[index]);
      end
    end
    wait_quiet();
    set_policy(100, 100, 4, 30);
    $display("cycle %0d: hit loop with slow responses on slice %0d bank %0d done", cycle, slice, bank);
  endtask

  // Hits in turn over nodes of one node bank in T2, then a hit on T2's tail and a miss, all sent back to back
  // with T1 empty. The loop's updates keep that bank busy, so the tail's hit may still be queued in the sequencer
  // when the miss is decided. The miss must then take the node in front of the old tail, because the hit has
  // made the tail T2's MRU entry.
  task automatic directed_queued_t2_tail(int slice, int port, int rounds);
    bit [18:0] working [$];
    pre_request request;
    int bank;
    int node;
    int tail_node;
    int expected;
    for (int round = 0; round < rounds; round++) begin
      promote_all(slice, port);
      tail_node = models[slice].tail[T2];
      expected = models[slice].newer[tail_node];

      // pick the loop's nodes above the two oldest
      bank = round % 4;
      working.delete();
      node = models[slice].newer[expected];
      while (node != NONE && working.size() < 8) begin
        if (node % 4 == bank) begin
          working.push_back(models[slice].node_segment(node));
        end
        node = models[slice].newer[node];
      end

      // send the loop, the tail's hit and the miss
      for (int pass = 0; pass < 1 + round / 4; pass++) begin
        foreach (working[index]) begin
          send_segment(port, working[index]);
        end
      end
      send_segment(port, models[slice].node_segment(tail_node));
      request = fresh_request(slice);
      send(port, request);
      wait_quiet();
      expect_true(request.kind == KIND_FULL_MISS && int'(request.frame) == expected,
                  $sformatf("miss behind a hit on T2's tail %0d takes node %0d of slice %0d", tail_node, expected,
                            slice));
    end
    $display("cycle %0d: misses behind hits on T2's tail on slice %0d done", cycle, slice);
  endtask

  // T1 emptied, fills held: misses until one walks past two pending entries
  task automatic directed_walk(int slice, int port, bit with_loops);
    pre_request request;
    bit walked;
    fill_slice(slice, port);
    if (with_loops) begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_loop(slice, bank, port, 12);
      end
      wait_quiet();
    end
    promote_all(slice, port);
    fill_auto = 1'b0;
    walked = 1'b0;
    for (int index = 0; index < models[slice].pend_limit() && !walked; index++) begin
      request = fresh_request(slice);
      send(port, request);
      wait_answered();
      walked = request.depends.size() >= 2;
    end
    expect_true(walked, $sformatf("walk past two pending entries in slice %0d", slice));
    return_pending(slice);
    fill_auto = 1'b1;
    wait_quiet();
    if (with_loops) begin
      evict_t2_loop_nodes(slice, port);
    end
  endtask

  // T1 emptied, then miss and hit pairs evict T2 from its tail until no node of the bank loops is left
  task automatic evict_t2_loop_nodes(int slice, int port);
    pre_request request;
    int node;
    int position;
    int pairs;
    promote_all(slice, port);
    node = models[slice].tail[T2];
    position = 0;
    pairs = 0;
    while (node != NONE) begin
      position++;
      if (node < 16 || (node >= 128 && node < 144)) begin
        pairs = position;
      end
      node = models[slice].newer[node];
    end
    for (int index = 0; index < pairs; index++) begin
      request = fresh_request(slice);
      send(port, request);
      send(port, segment_request(request.address[39:21]));
    end
    wait_quiet();
  endtask

  function automatic void show_lists(int slice);
    $display("cycle %0d: slice %0d T1 %0d T2 %0d B1 %0d B2 %0d FREE %0d p %0d W %0d pending %0d", cycle, slice,
             models[slice].count[T1], models[slice].count[T2], models[slice].count[B1], models[slice].count[B2],
             models[slice].free_stack.size(), models[slice].target, models[slice].warm, models[slice].pending_count);
  endfunction

  // miss to a given set, with a tag from the top of the range that the set does not hold
  function automatic pre_request spare_request(int slice, int set_index);
    int tag;
    tag = spare_tag[slice][set_index];
    while (models[slice].segment_known(7'(set_index), 9'(tag))) begin
      tag--;
    end
    spare_tag[slice][set_index] = tag - 1;
    return make_request(slice, 7'(set_index), 9'(tag));
  endfunction

  // next set after a given one with a free way, -1 if none
  function automatic int set_with_room(int slice, int after);
    for (int step = 1; step <= SETS; step++) begin
      if (models[slice].free_ways((after + step) % SETS) > 0) begin
        return (after + step) % SETS;
      end
    end
    return -1;
  endfunction

  // T1 cut to a few entries and replaced by misses with fills held. All but four of the new entries are
  // filled and evicted again by misses whose entries are pending too, so the next miss finds T1 all pending
  // with entries made both before and after fills retired, and takes T2's tail.
  task automatic pending_tail_case(int slice, int port);
    pre_request requests [$];
    pre_request request;
    bit [18:0] segments [$];
    int kept;
    int node;
    fill_slice(slice, port);
    kept = models[slice].pend_limit() - 4;
    for (int index = 0; index < RESIDENT_NODES - kept; index++) begin
      segments.push_back(models[slice].node_segment(models[slice].list_node(T1, index)));
    end
    foreach (segments[index]) begin
      send_segment(port, segments[index]);
    end
    wait_quiet();
    expect_true(models[slice].count[T1] == kept && models[slice].target == 0, "T1 cut with p at 0");

    // fills held while the misses replace T1
    fill_auto = 1'b0;
    for (int index = 0; index < kept; index++) begin
      request = fresh_request(slice);
      requests.push_back(request);
      send(port, request);
    end
    wait_answered();
    for (int index = 0; index < kept - 4; index++) begin
      fill_direct.push_back('{frame: requests[index].global_frame(), due: 0});
    end
    wait_cycles(20);
    for (int index = 0; index < kept - 4; index++) begin
      request = fresh_request(slice);
      send(port, request);
      wait_answered();
      expect_true(int'(request.frame) == int'(requests[index].frame), "filled T1 tail evicted again");
    end

    // every T1 entry pending, so the victim is T2's tail
    node = models[slice].tail[T2];
    request = fresh_request(slice);
    send(port, request);
    wait_answered();
    expect_true(int'(request.frame) == node, "T1 all pending, victim from T2's tail");
    return_pending(slice);
    fill_auto = 1'b1;
    wait_quiet();
    check_slice_registers(slice);
  endtask

  // next set after a given one with a free way, other than two sets kept apart
  function automatic int room_set(int slice, int after, int apart_first, int apart_second);
    int set_index;
    set_index = after;
    for (int step = 0; step < SETS; step++) begin
      set_index = set_with_room(slice, set_index);
      if (set_index != apart_first && set_index != apart_second) begin
        return set_index;
      end
    end
    return -1;
  endfunction

  // Full misses that drop B1's tail, each with a request for the dropping set right behind it, so that the
  // second request is looked up while the drop is being written. The drop set holds only ghosts, which are
  // dropped from way 0 up while ghost hits take them from way 7 down. The mixed set keeps ways 0 to 3 in T2
  // and drops ways 4 to 7.
  task automatic drop_behind_case(int slice, int port);
    localparam int DROP_SET = 40;
    localparam int MIXED_SET = 41;
    pre_request request;
    pre_request behind;
    bit [18:0] segments [$];
    bit [18:0] dropping;
    int set_index;
    int node;

    // both sets take the oldest sixteen entries, the rest spreads over the other sets
    for (int way_index = 0; way_index < WAYS; way_index++) begin
      send(port, spare_request(slice, DROP_SET));
    end
    for (int way_index = 0; way_index < WAYS; way_index++) begin
      send(port, spare_request(slice, MIXED_SET));
    end
    set_index = MIXED_SET;
    for (int index = 0; index < RESIDENT_NODES - 2 * WAYS; index++) begin
      set_index = room_set(slice, set_index, DROP_SET, MIXED_SET);
      send(port, spare_request(slice, set_index));
    end
    wait_quiet();
    expect_true(models[slice].count[T1] == RESIDENT_NODES, $sformatf("slice %0d full with T1 only", slice));

    // twelve entries to T2, four of them in the mixed set
    segments.delete();
    for (int way_index = 0; way_index < 4; way_index++) begin
      segments.push_back(models[slice].node_segment(models[slice].directory[MIXED_SET][way_index].node));
    end
    for (int index = 0; index < 8; index++) begin
      segments.push_back(models[slice].node_segment(models[slice].list_node(T1, index)));
    end
    foreach (segments[index]) begin
      send_segment(port, segments[index]);
    end
    wait_quiet();

    // twelve evicting misses turn both sets' T1 ways into B1 ghosts, and |T1| + |B1| reaches 512
    for (int index = 0; index < 12; index++) begin
      set_index = room_set(slice, set_index, DROP_SET, MIXED_SET);
      send(port, spare_request(slice, set_index));
    end
    wait_quiet();
    expect_true(models[slice].count[B1] == 12 && models[slice].count[T1] + models[slice].count[B1] == RESIDENT_NODES,
                "twelve ghosts in B1 with |T1| + |B1| at 512");
    expect_true(models[slice].node_set[models[slice].tail[B1]] == DROP_SET &&
                models[slice].node_way[models[slice].tail[B1]] == 0, "B1 tail at way 0 of the drop set");

    // drop set: each drop of way k has a ghost hit on way 7 - k behind it, and a miss without a drop follows
    for (int index = 0; index < 4; index++) begin
      dropping = models[slice].node_segment(models[slice].tail[B1]);
      set_index = room_set(slice, set_index, DROP_SET, MIXED_SET);
      request = spare_request(slice, set_index);
      node = models[slice].directory[DROP_SET][WAYS - 1 - index].node;
      behind = segment_request(models[slice].node_segment(node));
      send(port, request);
      send(port, behind);
      wait_answered();
      expect_true(request.kind == KIND_FULL_MISS && request.dropped.size() == 1 && request.dropped[0] == dropping,
                  $sformatf("miss dropping way %0d of the drop set", index));
      expect_kind(behind, KIND_GHOST_B1, "ghost hit right behind a drop in its set");
      set_index = room_set(slice, set_index, DROP_SET, MIXED_SET);
      send(port, spare_request(slice, set_index));
      wait_quiet();
    end

    // mixed set: each drop of way 4 + j has a T2 hit on way j behind it
    for (int index = 0; index < 4; index++) begin
      dropping = models[slice].node_segment(models[slice].tail[B1]);
      expect_true(models[slice].node_set[models[slice].tail[B1]] == MIXED_SET &&
                  models[slice].node_way[models[slice].tail[B1]] == 4 + index,
                  $sformatf("B1 tail at way %0d of the mixed set", 4 + index));
      set_index = room_set(slice, set_index, DROP_SET, MIXED_SET);
      request = spare_request(slice, set_index);
      behind = segment_request(models[slice].node_segment(models[slice].directory[MIXED_SET][index].node));
      send(port, request);
      send(port, behind);
      wait_quiet();
      expect_true(request.dropped.size() == 1 && request.dropped[0] == dropping,
                  $sformatf("miss dropping way %0d of the mixed set", 4 + index));
      expect_kind(behind, KIND_HIT, "T2 hit right behind a drop in its set");
    end

    // the dropped segment itself right behind the miss that drops it
    for (int index = 0; index < 8; index++) begin
      node = models[slice].tail[B1];
      dropping = models[slice].node_segment(node);
      set_index = room_set(slice, set_index, models[slice].node_set[node], models[slice].node_set[node]);
      request = spare_request(slice, set_index);
      behind = segment_request(dropping);
      send(port, request);
      send(port, behind);
      wait_quiet();
      expect_true(request.dropped.size() == 1 && request.dropped[0] == dropping, "miss dropping B1's tail");
      expect_kind(behind, KIND_FULL_MISS, "dropped segment right behind its drop");
    end
    check_slice_registers(slice);
  endtask

  // Misses into a full set whose only ghost way is B1's tail, each after a set eviction of a T2 way has
  // brought |T1| + |B1| to 513. The set ghost goes to FREE and the LRU drop takes the entry in front of it,
  // whose way comes from a word the slice must read first. The two ghost sets and one spacer entry are warmed
  // first, so that their way 0 entries become the oldest B1 ghosts, and the two eviction sets hold only T2.
  // The second set eviction and its miss follow each other with no gap.
  task automatic directed_tail_ghost_drop(int slice, int port);
    int ghost_sets [2];
    int evict_sets [2];
    int spacer_set;
    int set_index;
    int guard;
    int set_ghost;
    int lru_ghost;
    int drops_before;
    bit [18:0] dropped [$];
    bit [18:0] segments [$];
    pre_request eviction;
    pre_request request;
    ghost_sets = '{20, 21};
    evict_sets = '{23, 24};
    spacer_set = 22;

    // ghost sets, spacer and eviction sets take the oldest entries, the rest spreads over the other sets
    for (int way_index = 0; way_index < WAYS; way_index++) begin
      send(port, spare_request(slice, ghost_sets[0]));
    end
    send(port, spare_request(slice, spacer_set));
    for (int way_index = 0; way_index < WAYS; way_index++) begin
      send(port, spare_request(slice, ghost_sets[1]));
    end
    foreach (evict_sets[index]) begin
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        send(port, spare_request(slice, evict_sets[index]));
      end
    end
    // sets 20 to 24 are left out, so that the two full ones take no set eviction
    set_index = evict_sets[1];
    for (int index = 0; index < RESIDENT_NODES - (4 * WAYS + 1); index++) begin
      set_index = (set_index + 1) % SETS;
      while (set_index >= ghost_sets[0] && set_index <= evict_sets[1]) begin
        set_index = (set_index + 1) % SETS;
      end
      send(port, spare_request(slice, set_index));
    end
    wait_quiet();
    expect_true(models[slice].count[T1] == RESIDENT_NODES, $sformatf("slice %0d full with T1 only", slice));

    // ways 1 to 7 of the ghost sets and every way of the eviction sets to T2
    foreach (ghost_sets[index]) begin
      for (int way_index = 1; way_index < WAYS; way_index++) begin
        segments.push_back(models[slice].node_segment(models[slice].directory[ghost_sets[index]][way_index].node));
      end
    end
    foreach (evict_sets[index]) begin
      for (int way_index = 0; way_index < WAYS; way_index++) begin
        segments.push_back(models[slice].node_segment(models[slice].directory[evict_sets[index]][way_index].node));
      end
    end
    foreach (segments[index]) begin
      send_segment(port, segments[index]);
    end
    wait_quiet();

    // evicting misses into sets with a free way until |T1| + |B1| = 512
    guard = 0;
    while (models[slice].count[T1] + models[slice].count[B1] < RESIDENT_NODES && guard < 4) begin
      for (int index = models[slice].count[T1] + models[slice].count[B1]; index < RESIDENT_NODES; index++) begin
        set_index = set_with_room(slice, set_index);
        send(port, spare_request(slice, set_index));
      end
      wait_quiet();
      guard++;
    end
    expect_true(models[slice].count[T1] + models[slice].count[B1] == RESIDENT_NODES &&
                models[slice].count[B1] == segments.size(), "a ghost in B1 for each T2 entry, |T1| + |B1| at 512");
    show_lists(slice);

    foreach (ghost_sets[round]) begin
      set_ghost = models[slice].tail[B1];
      lru_ghost = models[slice].newer[set_ghost];
      expect_true(set_ghost != NONE && models[slice].node_set[set_ghost] == ghost_sets[round] &&
                  models[slice].node_way[set_ghost] == 0 && lru_ghost != NONE,
                  $sformatf("B1 tail at way 0 of set %0d with an entry in front of it", ghost_sets[round]));
      if (set_ghost == NONE || lru_ghost == NONE) begin
        return;
      end
      dropped.push_back(models[slice].node_segment(set_ghost));
      dropped.push_back(models[slice].node_segment(lru_ghost));
      drops_before = models[slice].tail_ghost_drops;

      // set eviction of a T2 way, then the miss into the ghost set
      eviction = spare_request(slice, evict_sets[round]);
      if (!skip_set_eviction) begin
        send(port, eviction);
        if (round == 0) begin
          wait_quiet();
          expect_kind(eviction, KIND_SET_EVICTION, "set eviction of a T2 way");
          expect_true(models[slice].count[T1] + models[slice].count[B1] == RESIDENT_NODES + 1,
                      "|T1| + |B1| at 513 after a set eviction");
        end
      end
      request = spare_request(slice, ghost_sets[round]);
      send(port, request);
      wait_quiet();
      if (!skip_set_eviction && round > 0) begin
        expect_kind(eviction, KIND_SET_EVICTION, "set eviction of a T2 way right before the miss");
      end
      expect_kind(request, KIND_FULL_MISS, "miss into a set whose only ghost is B1's tail");
      expect_true(request.dropped.size() == 1 && request.dropped[0] == dropped[2 * round + 1] &&
                  models[slice].tail_ghost_drops == drops_before + 1,
                  $sformatf("miss into set %0d frees B1's tail and drops the entry in front of it", ghost_sets[round]));
      expect_true(models[slice].free_stack.size() > 0 && models[slice].free_stack[$] == set_ghost,
                  "set ghost on top of FREE");
      tail_ghost_drop_cases += models[slice].tail_ghost_drops - drops_before;
      $display("cycle %0d: slice %0d miss into set %0d with B1's tail (node %0d) as its ghost and node %0d in front, %0d misses so far freed the tail and dropped the entry in front",
               cycle, slice, ghost_sets[round], set_ghost, lru_ghost, tail_ghost_drop_cases);
    end
    check_slice_registers(slice);

    // both ghosts of each case are gone from the directory
    foreach (dropped[index]) begin
      request = segment_request(dropped[index]);
      send(port, request);
      wait_quiet();
      expect_true(request.kind == KIND_FULL_MISS || request.kind == KIND_SET_EVICTION,
                  $sformatf("segment %05h of a freed or dropped ghost misses", dropped[index]));
    end

    // misses drop every other entry of B1 in turn
    for (int index = 0; index < models[slice].count[B1] + 2; index++) begin
      set_index = set_with_room(slice, set_index);
      send(port, (set_index >= 0) ? spare_request(slice, set_index) : fresh_request(slice));
      set_index = max_int(set_index, 0);
    end
    wait_quiet();
    show_lists(slice);
    check_slice_registers(slice);
  endtask

  // free ghost stack: a B2 ghost dropped by its set while |T1| + |B1| = 512 goes on FREE, and the next
  // miss that needs a ghost node takes it back
  task automatic directed_free_stack(int slice, int port);
    pre_request request;
    bit [18:0] segments [$];
    int set_index;
    int batch;
    int guard;
    int free_before;
    int entries [$];
    pre_request requests [$];
    bit evicted;
    fill_slice(slice, port);

    // T1 cut to its oldest entries, four fewer than the pending table holds
    for (int index = 0; index < RESIDENT_NODES - (models[slice].pend_limit() - 4); index++) begin
      segments.push_back(models[slice].node_segment(models[slice].list_node(T1, index)));
    end
    foreach (segments[index]) begin
      send_segment(port, segments[index]);
    end
    wait_quiet();

    // misses into sets with a free way until |T1| + |B1| = 512
    set_index = 0;
    guard = 0;
    while (models[slice].count[T1] + models[slice].count[B1] < RESIDENT_NODES && guard < 40) begin
      batch = min_int(32, RESIDENT_NODES - models[slice].count[T1] - models[slice].count[B1]);
      for (int index = 0; index < batch && set_index >= 0; index++) begin
        set_index = set_with_room(slice, set_index);
        if (set_index >= 0) begin
          send(port, spare_request(slice, set_index));
        end
      end
      set_index = max_int(set_index, 0);
      wait_quiet();
      guard++;
    end
    expect_true(models[slice].count[T1] + models[slice].count[B1] == RESIDENT_NODES, "|T1| + |B1| at 512");
    show_lists(slice);

    // fills held, so T1 becomes all pending and a miss evicts from T2 into B2
    fill_auto = 1'b0;
    guard = 0;
    while (models[slice].count[B2] == 0 && guard < models[slice].pend_limit()) begin
      set_index = set_with_room(slice, max_int(set_index, 0));
      send(port, (set_index >= 0) ? spare_request(slice, set_index) : fresh_request(slice));
      wait_answered();
      guard++;
    end
    return_pending(slice);
    fill_auto = 1'b1;
    wait_quiet();
    expect_true(models[slice].count[B2] >= 1, "ghost in B2");

    // misses to the B2 ghost's set until its drop pushes the ghost node on FREE
    set_index = models[slice].node_set[models[slice].head[B2]];
    guard = 0;
    while (models[slice].free_stack.size() == 0 && guard < 2 * WAYS) begin
      send(port, spare_request(slice, set_index));
      wait_quiet();
      guard++;
    end
    expect_true(models[slice].free_stack.size() == 1, "ghost node pushed on FREE");
    show_lists(slice);

    // one hit leaves |T1| + |B1| at 511, and the next miss to a set with room pops FREE
    send_segment(port, models[slice].node_segment(models[slice].list_node(T1, 0)));
    wait_quiet();
    free_before = models[slice].free_stack.size();
    set_index = set_with_room(slice, set_index);
    expect_true(set_index >= 0, "set with a free way");
    send(port, spare_request(slice, max_int(set_index, 0)));
    wait_quiet();
    expect_true(models[slice].free_stack.size() == free_before - 1, "ghost node popped from FREE");
    show_lists(slice);

    // a round of misses evicts every entry of T1 once
    entries.delete();
    for (int index = 0; index < models[slice].count[T1]; index++) begin
      entries.push_back(models[slice].list_node(T1, index));
    end
    for (int index = 0; index < entries.size() + 2; index++) begin
      set_index = set_with_room(slice, set_index);
      request = (set_index >= 0) ? spare_request(slice, set_index) : fresh_request(slice);
      requests.push_back(request);
      send(port, request);
    end
    wait_quiet();
    foreach (entries[index]) begin
      evicted = 1'b0;
      foreach (requests[other]) begin
        if (requests[other].victim != null && int'(requests[other].frame) == entries[index]) begin
          evicted = 1'b1;
        end
      end
      expect_true(evicted, $sformatf("T1 entry %0d evicted after the pop", entries[index]));
    end
  endtask

  // B1 hit with lg|B2| - lg|B1| = 7, so p steps by 128
  task automatic directed_step_up(int slice, int port);
    pre_request request;
    int pairs;
    int expected;
    expect_true(models[slice].count[B1] >= 1 && models[slice].count[B1] <= 3 &&
                models[slice].count[T1] <= models[slice].target, "ghost in B1 and misses evicting from T2");

    // miss and hit pairs add one B2 ghost each
    pairs = (1 << (lg(models[slice].count[B1]) + 7)) - models[slice].count[B2];
    for (int index = 0; index < pairs; index++) begin
      request = fresh_request(slice);
      send(port, request);
      send(port, segment_request(request.address[39:21]));
    end
    wait_quiet();
    expect_true(lg(models[slice].count[B2]) - lg(models[slice].count[B1]) == 7, "B2 2^7 times the size of B1");

    expected = min_int(RESIDENT_NODES, models[slice].target + 128);
    request = segment_request(models[slice].node_segment(models[slice].head[B1]));
    send(port, request);
    wait_quiet();
    expect_kind(request, KIND_GHOST_B1, "B1 hit with a step of 128");
    expect_true(models[slice].target == expected, "p stepped by 128");
    reg_expect(slice_register(slice, 2), 16'(expected), 16'hffff, "TARGET after a step of 128");
  endtask

  // both ports stream hits to one segment, and the slice's round robin answers neither port more than twice
  // in a row while the other waits (two allows for the ports' own register stages)
  task automatic directed_shared_hits(int slice);
    localparam int STREAM = 12;
    pre_request request;
    bit [18:0] segment;
    int run;
    int longest;
    int left [2];
    wait_quiet();
    request = resident_request(slice);
    if (request == null) begin
      fail($sformatf("scenario shared hits not reached: slice %0d holds no resident segment", slice));
      return;
    end
    segment = request.address[39:21];
    share_slice = slice;
    share_ports.delete();
    allow_shared = 1'b1;
    for (int index = 0; index < STREAM; index++) begin
      send_segment(0, segment);
      send_segment(1, segment);
    end
    wait_answered();
    allow_shared = 1'b0;
    share_slice = -1;

    // longest run of one port while the other still had requests
    left[0] = STREAM;
    left[1] = STREAM;
    run = 0;
    longest = 0;
    foreach (share_ports[index]) begin
      if (index > 0 && share_ports[index] == share_ports[index - 1]) begin
        run++;
      end else begin
        run = 1;
      end
      left[share_ports[index]]--;
      if (left[1 - share_ports[index]] > 0 && run > longest) begin
        longest = run;
      end
    end
    expect_true(share_ports.size() == 2 * STREAM, "shared hits answered");
    $display("cycle %0d: slice %0d shared hits, longest run of one port %0d", cycle, slice, longest);
    if (longest > 2) begin
      fail($sformatf("slice %0d answered %0d requests of one port in a row while the other port waited", slice,
                     longest));
    end
    wait_quiet();
  endtask

  // partner ways, requests right behind a miss, and walks after hit loops in every node bank, on a fresh slice
  task automatic directed_hazards(int slice);
    directed_partner_way(slice);
    $display("cycle %0d: partner way on slice %0d done", cycle, slice);
    directed_behind_miss(slice);
    directed_adjacent(slice);
    $display("cycle %0d: hazards behind a miss on slice %0d done", cycle, slice);
    directed_walk(slice, 0, 1'b1);
    $display("cycle %0d: walk on slice %0d done", cycle, slice);
  endtask

  // Victim walks past pending list tails, on every slice filled afresh at p = 0. Two entries whose fills are
  // held are hit into T2 first, and two more stay at T1's tail once every older entry is promoted. Misses then
  // walk T2 past its two pending entries while T1 is wholly pending, T1 past its own two once the entries in
  // front of them are filled, and T2 again as the named list once T1 is emptied. Each step waits at most
  // WALK_LIMIT cycles, so a walk that never finishes fails here rather than at the watchdog.
  task automatic pending_walk_case();
    localparam int WALK_LIMIT = 2000;
    pre_request held [SLICES][$];
    pre_request front [SLICES][$];
    pre_request last [SLICES];
    bit [18:0] segments [$];
    int expected [SLICES];
    int promoted [2];
    int node;
    warm_all();
    fill_auto = 1'b0;

    // hold two entries and hit them into T2
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < 2; index++) begin
        held[slice].push_back(fresh_request(slice));
        send(slice / 4, held[slice][index]);
      end
    end
    wait_answered(WALK_LIMIT);
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (held[slice][index]) begin
        send_segment(slice / 4, address_segment(held[slice][index].address));
      end
    end
    wait_answered(WALK_LIMIT);

    // hold two more in T1 and promote every filled entry ahead of them
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 2; index < 4; index++) begin
        held[slice].push_back(fresh_request(slice));
        send(slice / 4, held[slice][index]);
      end
    end
    wait_answered(WALK_LIMIT);
    for (int slice = 0; slice < SLICES; slice++) begin
      segments.delete();
      promoted = '{T2, T1};
      foreach (promoted[list]) begin
        node = models[slice].tail[promoted[list]];
        while (node != NONE) begin
          if (!models[slice].pending[node]) begin
            segments.push_back(models[slice].node_segment(node));
          end
          node = models[slice].newer[node];
        end
      end
      foreach (segments[index]) begin
        send_segment(slice / 4, segments[index]);
      end
    end
    wait_answered();
    for (int slice = 0; slice < SLICES; slice++) begin
      node = models[slice].tail[T2];
      expect_true(models[slice].target == 0 && models[slice].count[T1] == 2 &&
                  models[slice].tail[T1] == int'(held[slice][2].frame) &&
                  node == int'(held[slice][0].frame) && models[slice].newer[node] == int'(held[slice][1].frame),
                  $sformatf("two pending entries at the tails of T1 and T2 of slice %0d", slice));
    end

    // walk T2 past its two pending entries while T1 is wholly pending
    for (int slice = 0; slice < SLICES; slice++) begin
      for (int index = 0; index < 2; index++) begin
        front[slice].push_back(fresh_request(slice));
        send(slice / 4, front[slice][index]);
      end
    end
    wait_answered(WALK_LIMIT);
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (front[slice][index]) begin
        expect_true(front[slice][index].kind == KIND_FULL_MISS &&
                    front[slice][index].depends_on(int'(held[slice][0].frame)) &&
                    front[slice][index].depends_on(int'(held[slice][1].frame)),
                    $sformatf("miss on slice %0d walks T2 past two pending entries with T1 wholly pending", slice));
      end
    end
    $display("cycle %0d: misses walked T2 past two pending entries with T1 wholly pending on every slice", cycle);

    // return the fills in front of T1's tail while no request is open
    for (int slice = 0; slice < SLICES; slice++) begin
      foreach (front[slice][index]) begin
        fill_direct.push_back('{frame: front[slice][index].global_frame(), due: 0});
      end
    end
    while (fill_direct.size() > 0 || fill_present_valid[0] || fill_present_valid[1]) begin
      @(core_tick);
    end
    wait_cycles(8);

    // walk T1 as the named list past its two pending entries
    for (int slice = 0; slice < SLICES; slice++) begin
      expected[slice] = int'(front[slice][0].frame);
      last[slice] = fresh_request(slice);
      send(slice / 4, last[slice]);
    end
    wait_answered(WALK_LIMIT);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_true(last[slice].kind == KIND_FULL_MISS && int'(last[slice].frame) == expected[slice] &&
                  last[slice].depends.size() == 2,
                  $sformatf("miss on slice %0d names T1 and walks past its two pending entries", slice));
    end
    $display("cycle %0d: misses walked T1 past its two pending entries on every slice", cycle);

    // empty T1, then walk T2 as the named list
    for (int slice = 0; slice < SLICES; slice++) begin
      segments.delete();
      node = models[slice].tail[T1];
      while (node != NONE) begin
        segments.push_back(models[slice].node_segment(node));
        node = models[slice].newer[node];
      end
      foreach (segments[index]) begin
        send_segment(slice / 4, segments[index]);
      end
    end
    wait_answered();
    for (int slice = 0; slice < SLICES; slice++) begin
      expected[slice] = models[slice].newer[models[slice].newer[models[slice].tail[T2]]];
      expect_true(models[slice].count[T1] == 0, $sformatf("T1 of slice %0d emptied", slice));
      last[slice] = fresh_request(slice);
      send(slice / 4, last[slice]);
    end
    wait_answered(WALK_LIMIT);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_true(last[slice].kind == KIND_FULL_MISS && int'(last[slice].frame) == expected[slice] &&
                  last[slice].depends.size() == 2,
                  $sformatf("miss on slice %0d names T2 and walks past its two pending entries", slice));
    end
    $display("cycle %0d: misses walked T2 as the named list past two pending entries on every slice", cycle);

    // miss with T1 wholly pending
    for (int slice = 0; slice < SLICES; slice++) begin
      expected[slice] = models[slice].newer[models[slice].newer[models[slice].tail[T2]]];
      expect_true(models[slice].count[T1] == 1 && models[slice].pending[models[slice].tail[T1]],
                  $sformatf("T1 of slice %0d holds one pending entry", slice));
      last[slice] = fresh_request(slice);
      send(slice / 4, last[slice]);
    end
    wait_answered(WALK_LIMIT);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_true(last[slice].kind == KIND_FULL_MISS && int'(last[slice].frame) == expected[slice] &&
                  last[slice].depends.size() == 3,
                  $sformatf("miss on slice %0d finds T1 wholly pending and walks T2", slice));
      expected[slice] = int'(last[slice].frame);
    end

    // return that miss's fill alone
    for (int slice = 0; slice < SLICES; slice++) begin
      fill_direct.push_back('{frame: last[slice].global_frame(), due: 0});
    end
    while (fill_direct.size() > 0 || fill_present_valid[0] || fill_present_valid[1]) begin
      @(core_tick);
    end
    wait_cycles(8);

    // walk T1 past its pending tail
    // The hits that emptied T1 moved three pending entries to T2, and their fills are still held. A slice that
    // kept counting them in T1 would find T1 spent here and walk T2 instead.
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_true(models[slice].count[T1] == 2 && models[slice].pending[models[slice].tail[T1]] &&
                  models[slice].pending[held[slice][3].frame] && !models[slice].pending[expected[slice]],
                  $sformatf("T1 of slice %0d holds a filled entry in front of a pending tail", slice));
      last[slice] = fresh_request(slice);
      send(slice / 4, last[slice]);
    end
    wait_answered(WALK_LIMIT);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_true(last[slice].kind == KIND_FULL_MISS && int'(last[slice].frame) == expected[slice] &&
                  last[slice].depends.size() == 1,
                  $sformatf("miss on slice %0d walks T1 to its one filled entry past entries promoted while pending",
                            slice));
    end
    $display("cycle %0d: misses walked T1 to its one filled entry with promoted entries still pending on every slice",
             cycle);

    // release the held fills
    for (int slice = 0; slice < SLICES; slice++) begin
      return_pending(slice);
    end
    fill_auto = 1'b1;
    wait_quiet();
  endtask

  // A full slice at p = 0 whose only T1 entry waits for its fill, under a stream of B2 ghost hits with every
  // other fill back 1 to 2 cycles after its record. Each ghost hit names T1, which is wholly pending, and must
  // take T2's tail as fast as any eviction, one every 4 cycles. The held fill keeps T1 in that state, since
  // a fill that the bench could not order against the decisions reading it would leave their outcome open.
  task automatic pending_t1_ghost_hits(int slice, int port, int count, output real interval);
    pre_request request;
    int ghost_hits;

    // move every T1 entry to T2, then misses with fills held send T2's tail to B2, and T1 is emptied again
    promote_all(slice, port);
    fill_auto = 1'b0;
    for (int index = 0; index < models[slice].pend_limit(); index++) begin
      send(port, fresh_request(slice));
    end
    wait_answered();
    return_pending(slice);
    fill_auto = 1'b1;
    wait_quiet();
    promote_all(slice, port);
    expect_true(models[slice].target == 0 && models[slice].count[T1] == 0 && models[slice].count[B2] >= 8,
                "p at 0, T1 empty and ghosts in B2");

    // one miss leaves a single pending entry in T1, whose fill is held
    request = fresh_request(slice);
    send(port, request);
    wait_accepted(request);
    fill_held[request.global_frame()] = 1'b1;
    wait_answered();
    show_lists(slice);
    expect_true(models[slice].count[T1] == 1 && models[slice].pending[models[slice].tail[T1]],
                "T1 of one pending entry");

    // measured stream
    set_policy(100, 100, 1, 2);
    ghost_hits = models[slice].ghost_hits;
    clear_edges();
    record_edges = 1'b1;
    start_generator(port, GEN_B2_TAIL, 8'(1 << slice), count);
    wait_answered();
    record_edges = 1'b0;
    interval = mean_interval(slice, 20);
    show_lists(slice);
    $display("cycle %0d: slice %0d took %0d B2 ghost hits with T1 wholly pending at p = 0, %0.3f cycles apart", cycle,
             slice, response_edges[slice].size(), interval);
    expect_true(models[slice].ghost_hits == 16'(ghost_hits + count) && models[slice].count[T1] == 1 &&
                models[slice].target == 0, "every request an evicting B2 ghost hit past a pending T1");
    if (interval > 4.0) begin
      fail($sformatf("slice %0d took B2 ghost hits with T1 wholly pending %0.3f cycles apart, slower than one every 4 cycles",
                     slice, interval));
    end

    // release the held fill
    fill_held.delete();
    set_policy(100, 100, 4, 30);
    wait_quiet();
  endtask

  task automatic test_directed();
    real interval;
    start_up();
    set_policy(100, 100, 4, 30);
    directed_first_miss();
    $display("cycle %0d: first miss done", cycle);
    directed_no_wait(0);
    $display("cycle %0d: isolated misses on slice 0 done", cycle);
    directed_adjacent(2);
    fill_slice(2, 0);
    directed_tail_rewrites(2, 0);
    directed_paired_rewrites(2);
    directed_oldest_victim(2);
    $display("cycle %0d: oldest victim done", cycle);
    directed_stray(1);
    $display("cycle %0d: stray fills done", cycle);
    for (int variant = 0; variant < 3; variant++) begin
      directed_pair(0, variant);
    end
    $display("cycle %0d: pairs done", cycle);
    directed_set_eviction(3);
    $display("cycle %0d: set eviction done", cycle);
    fill_slice(3, 0);
    directed_late_slot_read(3, 0, 0, 32, 28);
    directed_walk(3, 0, 1'b0);
    $display("cycle %0d: walk on slice 3 done", cycle);
    directed_walk(1, 1, 1'b0);
    $display("cycle %0d: walk on slice 1 done", cycle);
    directed_hazards(6);
    directed_slow_fill(4);
    directed_b2_equal(4);
    $display("cycle %0d: slow fill and B2 equality done", cycle);
    directed_step_up(4, 0);
    $display("cycle %0d: step of 128 done", cycle);
    directed_target(7);
    $display("cycle %0d: target cases done", cycle);
    directed_free_stack(5, 1);
    $display("cycle %0d: free stack done", cycle);
    directed_t2_loop(5);
    for (int variant = 0; variant < 3; variant++) begin
      directed_pair(5, variant);
    end
    for (int slice = 0; slice < SLICES; slice++) begin
      directed_shared_hits(slice);
    end
    $display("cycle %0d: shared hits done", cycle);
    check_some_registers(2);

    // The slice's own sign-off judges the bench at slice 0, so the cases that need a fresh slice run there
    // again, each after a core reset.
    core_reset_pulse(64.0);
    wait_host_ready();
    directed_hazards(0);
    core_reset_pulse(64.0);
    wait_host_ready();
    drop_behind_case(0, 0);
    $display("cycle %0d: requests behind ghost drops done", cycle);
    core_reset_pulse(64.0);
    wait_host_ready();
    pending_tail_case(0, 1);
    $display("cycle %0d: T1 all pending after fills done", cycle);
    core_reset_pulse(64.0);
    wait_host_ready();
    directed_tail_ghost_drop(0, 0);
    expect_true(tail_ghost_drop_cases == 2, "two misses that free B1's tail and drop the entry in front of it");
    $display("cycle %0d: B1 tail as set ghost with |T1| + |B1| at 513 done", cycle);

    // Repeat the hit loop over node bank 2 on a fresh slice 3, where the parked node becomes T2's tail and every
    // hit re-reads it in that bank. A hit is then sometimes decided while three bundles are queued and the third
    // one's word still waits for the bank.
    core_reset_pulse(64.0);
    wait_host_ready();
    fill_slice(3, 0);
    directed_late_slot_read(3, 0, 2, 32, 40, 28);

    // misses behind hits on T2's tail on a fresh slice 0
    core_reset_pulse(64.0);
    wait_host_ready();
    fill_slice(0, 0);
    directed_queued_t2_tail(0, 0, 16);

    // B2 ghost hits past a wholly pending T1 on the same full slice
    pending_t1_ghost_hits(0, 0, 400, interval);
    $display("FIGURE pinned_decision_interval_cycles %0.3f", interval);

    // check walks past pending list tails after a core reset
    core_reset_pulse(64.0);
    wait_host_ready();
    pending_walk_case();
    $display("cycle %0d: walks past pending list tails done", cycle);
  endtask

  // pending table full
  task automatic table_full_case(int slice, int limit, int extra);
    pre_request requests [$];
    pre_request request;
    int decided;
    fill_auto = 1'b0;
    write_config(slice, 16'(limit));
    for (int index = 0; index < models[slice].pend_limit() + extra; index++) begin
      request = fresh_request(slice);
      requests.push_back(request);
      send(0, request);
    end

    // a hit on a pending frame waits behind the blocked miss
    request = segment_request(requests[requests.size() - 1].address[39:21]);
    requests.push_back(request);
    send(0, request);
    wait_accepted(request);
    wait_cycles(120);
    decided = 0;
    foreach (requests[index]) begin
      if (requests[index].decided) begin
        decided++;
      end
    end
    expect_true(decided == models[slice].pend_limit(), "requests wait on a full pending table");
    reg_expect(slice_register(slice, 7), 16'(models[slice].pend_limit()), 16'hffff, "PENDING while full");

    // other slices keep working
    send(1, fresh_request((slice + 1) % SLICES));
    wait_cycles(40);

    // one fill at a time lets one waiting miss go
    for (int index = 0; index < extra; index++) begin
      while (slice_has_decided_unanswered(slice)) begin
        @(core_tick);
      end
      wait_cycles(40);
      fill_direct.push_back('{frame: requests[index].global_frame(), due: 0});
      wait_cycles(30);
    end
    wait_answered();
    expect_kind(request, KIND_PENDING_HIT, "hit behind the waiting miss");
    return_pending(slice);
    return_pending((slice + 1) % SLICES);
    fill_auto = 1'b1;
    wait_quiet();
    check_slice_registers(slice);
  endtask

  task automatic test_table_full();
    pre_request request;
    start_up();
    set_policy(100, 100, 4, 30);
    check_waits_low = 1'b1;
    table_full_case(1, 3, 2);
    table_full_case(1, 0, 2);
    table_full_case(2, 40, 2);
    table_full_case(3, PENDING_FILLS, 3);

    // a ghost hit waits too
    fill_slice(6, 0);
    for (int index = 0; index < 64; index++) begin
      send_segment(0, models[6].node_segment(models[6].list_node(T1, index)));
    end
    wait_quiet();
    start_generator(0, GEN_FRESH, 8'h40, 64);
    wait_quiet();
    fill_auto = 1'b0;
    write_config(6, 16'd2);
    send(0, fresh_request(6));
    send(0, fresh_request(6));
    request = segment_request(models[6].node_segment(models[6].head[B1]));
    send(0, request);
    wait_accepted(request);
    wait_cycles(100);
    expect_true(!request.decided, "ghost hit waits on a full table");
    while (slice_has_decided_unanswered(6)) begin
      @(core_tick);
    end
    for (int frame_index = 0; frame_index < RESIDENT_NODES; frame_index++) begin
      if (models[6].pending[frame_index] && fill_direct.size() == 0) begin
        fill_direct.push_back('{frame: frame_of(6, frame_index), due: 0});
      end
    end
    wait_answered();
    expect_true(request.decided && (request.kind == KIND_GHOST_B1 || request.kind == KIND_GHOST_B2),
                "ghost hit after a fill");
    return_pending(6);
    fill_auto = 1'b1;
    write_config(6, 16'(PENDING_FILLS));
    wait_quiet();
    check_some_registers(3);
  endtask

  // resets
  // one write racing a reset at a chosen ring cycle of its handshake
  task automatic write_under_reset(int kind, int offset, bit [7:0] address, bit [15:0] value,
                                   output realtime launched);
    bit [15:0] result;
    realtime done_launch;
    fork
      begin
        ring_access(1'b1, address, value, result, done_launch);
      end
      begin
        while (!own_outstanding) begin
          @(ring_tick);
        end
        wait_ring(offset);
        #(real'(rand_range(0, 7999)) / 1000.0);
        case (kind)
          0: core_reset_pulse(64.0);
          1: ring_reset_pulse(64.0);
          default: both_reset_pulse(64.0, real'(rand_range(0, 3000)) / 1000.0);
        endcase
      end
    join
    launched = done_launch;
  endtask

  task automatic short_traffic(int count);
    start_generator(0, GEN_RANDOM, 8'hff, count);
    start_generator(1, GEN_RANDOM, 8'hff, count);
  endtask

  task automatic reset_sweep(int kind, int steps);
    realtime launched;
    bit [15:0] value;
    int slice;
    for (int offset = 0; offset < steps; offset++) begin
      value = 16'(16'h2000 + offset * 37);
      slice = offset % SLICES;
      short_traffic(rand_range(30, 120));
      wait_cycles(rand_range(20, 120));

      // SCRATCH on even steps, a slice CONFIG on odd ones
      if (offset % 2 == 0) begin
        write_under_reset(kind, offset, 8'h03, value, launched);
        if (kind != 1 && launched < core_reset_assert_time) begin
          scratch_expected = 16'h0000;
        end else begin
          scratch_expected = value;
        end
      end else begin
        // limits above PENDING_FILLS act as PENDING_FILLS, so traffic does not depend on when the write lands
        write_under_reset(kind, offset, slice_register(slice, 0), 16'(PENDING_FILLS + offset % 9), launched);
        if (kind == 1 || launched > core_reset_assert_time) begin
          models[slice].limit_field = PENDING_FILLS + offset % 9;
        end
        if (kind != 1) begin
          scratch_expected = 16'h0000;
        end
      end
      wait_host_ready();
      wait_quiet();
      reg_expect(8'h03, scratch_expected, 16'hffff, $sformatf("SCRATCH after reset step %0d", offset));
      check_config(slice, $sformatf("CONFIG after reset step %0d", offset));
      reg_expect(slice_register(slice, 10), models[slice].misses, 16'hffff, $sformatf("MISSES after reset step %0d", offset));
    end
  endtask

  task automatic test_reset_core();
    bit [15:0] value;
    realtime launched;
    bit [15:0] result;
    int status;
    start_up();
    foreign_enable = 1'b1;
    set_policy(90, 90, 10, 120);
    fill_random_order = 1'b1;

    // mid-traffic, with fills outstanding and a table full
    write_config(3, 16'd4);
    warm_all();
    short_traffic(2000);
    wait_cycles(1200);
    expect_true(pending_total() > 0, "fills outstanding at core reset");
    reg_write(8'h03, 16'h5a5a);
    core_reset_pulse(64.0);
    $display("cycle %0d: core reset in traffic", cycle);

    // ring access in the first ring cycle after the reset
    @(negedge clk_ring);
    ring_access(1'b0, 8'h00, 16'h0000, value, launched);
    if (value != ENGINE_ID) begin
      fail($sformatf("ID read %04h right after core reset", value));
    end
    wait_quiet();
    reg_expect(8'h03, 16'h0000, 16'hffff, "SCRATCH after core reset");
    check_some_registers(4);
    $display("cycle %0d: traffic after core reset checked", cycle);

    // core reset in every ring cycle of a register write
    scratch_expected = 16'h0000;
    reset_sweep(0, 11);
    $display("cycle %0d: core reset sweep done", cycle);

    // minimum length from a random start state, then an access at once
    short_traffic(600);
    wait_cycles(rand_range(100, 700));
    core_reset_pulse(64.0);
    short_traffic(300);
    wait_quiet();
    check_some_registers(5);
  endtask

  task automatic test_reset_ring();
    bit [15:0] value;
    realtime launched;
    bit [15:0] result;
    int status;
    int slice;
    start_up();
    foreign_enable = 1'b1;
    set_policy(90, 90, 10, 80);

    // ring reset in traffic: the core keeps going
    warm_all();
    short_traffic(1500);
    wait_cycles(800);
    ring_reset_pulse(64.0);
    wait_cycles(400);
    ring_access(1'b0, 8'h00, 16'h0000, value, launched);
    if (value != ENGINE_ID) begin
      fail($sformatf("ID read %04h after ring reset", value));
    end
    wait_quiet();
    check_some_registers(6);
    $display("cycle %0d: traffic through a ring reset checked", cycle);

    // no write repeated: the last access before the reset is a CLEAR
    for (int step = 0; step < 4; step++) begin
      slice = step * 2 + 1;

      // one or two accesses, so the request toggle ends both ways with the CLEAR last
      if (step % 2 == 1) begin
        reg_read(8'h00, value);
      end
      write_config(slice, 16'h8000 | 16'(models[slice].limit_field));
      start_generator(0, GEN_RANDOM, 8'(1 << slice), 100);
      wait_quiet();
      wait_ring(rand_range(0, 6));
      ring_reset_pulse(64.0);

      // access in the first ring cycle after the reset
      @(negedge clk_ring);
      ring_access(1'b0, 8'h03, 16'h0000, value, launched);
      check_slice_registers(slice);
    end

    // packet inside a ring reset has no effect
    reg_write(8'h03, 16'h1111);
    inject_header = {RING_NODE_ID, 1'b1, RING_STATUS_NEW, 1'b0, 8'h03};
    inject_data = 16'hdead;
    inject_in_reset = 1'b1;
    ring_reset_pulse(64.0);
    wait_ring(30);
    reg_expect(8'h03, 16'h1111, 16'hffff, "SCRATCH after a packet inside ring reset");

    // ring reset in every ring cycle of a register write
    scratch_expected = 16'h1111;
    reset_sweep(1, 11);
    $display("cycle %0d: ring reset sweep done", cycle);
    wait_quiet();
    check_some_registers(7);
  endtask

  task automatic test_reset_both();
    bit [15:0] value;
    realtime launched;
    start_up();
    foreign_enable = 1'b1;
    set_policy(85, 85, 10, 150);
    fill_random_order = 1'b1;

    // both at minimum length from random start states
    for (int step = 0; step < 3; step++) begin
      reg_write(8'h03, 16'(16'h2000 + step));
      write_config(step, 16'(5 + step));
      short_traffic(rand_range(200, 1000));
      wait_cycles(rand_range(100, 1000));
      both_reset_pulse(64.0, real'(rand_range(0, 8000)) / 1000.0);
      short_traffic(200);
      wait_quiet();
      reg_expect(8'h03, 16'h0000, 16'hffff, "SCRATCH after both resets");
      check_slice_registers(step);
    end
    $display("cycle %0d: random start states done", cycle);

    // both resets in every ring cycle of a register write
    scratch_expected = 16'h0000;
    reset_sweep(2, 11);
    $display("cycle %0d: both-reset sweep done", cycle);

    // each alone once more, at minimum length, back to back
    short_traffic(500);
    wait_cycles(300);
    core_reset_pulse(64.0);
    wait_cycles(50);
    ring_reset_pulse(64.0);
    short_traffic(300);
    wait_quiet();
    check_some_registers(2);
  endtask

  initial begin
    errors = 0;
    finished = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    checks_armed = 1'b0;
    core_low_cycles = 0;
    quiet_until = 0;
    expect_busy = 1'b0;
    expect_no_accept = 1'b0;
    check_waits_low = 1'b0;
    bist_done_expected = 1'b0;
    allow_shared = 1'b0;
    record_edges = 1'b0;
    offer_window = 1'b0;
    reach_check = 1'b0;
    fill_lag_max = 0;
    fill_in_reach = 1'b0;
    reach_fills = 0;
    probe_active = 1'b0;
    pair_armed = 1'b0;
    pair_active = 1'b0;
    pair_count = 0;
    fills_accepted = 0;
    alt_episodes = 0;
    alt_stale_taken = 0;
    for (int slice = 0; slice < SLICES; slice++) begin
      alt_active[slice] = 1'b0;
    end
    fill_auto = 1'b1;
    fill_hold = 1'b0;
    fill_quiet_only = 1'b0;
    fill_random_order = 1'b0;
    fill_links = 2'b11;
    stray_stream = 1'b0;
    stray_every_cycle = 1'b0;
    foreach (spare_tag[slice, set_index]) begin
      spare_tag[slice][set_index] = 511;
    end
    stray_slice = 0;
    share_slice = -1;
    foreign_enable = 1'b0;
    foreign_percent = 20;
    ring_state = 0;
    ring_gap_left = 0;
    own_pending = 1'b0;
    own_outstanding = 1'b0;
    own_returned = 1'b0;
    ring_low_cycles = 0;
    ring_release_cycle = 0;
    out_have_header = 1'b0;
    inject_in_reset = 1'b0;
    foreign_latency_max = 0;
    foreign_packets = 0;
    not_done_count = 0;
    lost_count = 0;
    lone_flits = 0;
    ring_round_trip_max = 0;
    gen_set_span = SETS;
    gen_percent_hit = 40;
    gen_percent_ghost = 15;
    gen_percent_recent = 10;
    gen_percent_fresh = 25;
    for (int port = 0; port < 2; port++) begin
      host_present[port] = null;
      gen_kind[port] = GEN_NONE;
      gen_remaining[port] = 0;
      gen_slices[port] = 8'h00;
      gen_slice_next[port] = 0;
      next_tag[port] = 12'(port * 1000);
      fill_present_valid[port] = 1'b0;
      fill_present_stray[port] = 1'b0;
      fill_present_frame[port] = '0;
      previous_rsp_stall[port] = 1'b0;
      previous_victim_stall[port] = 1'b0;
      host_req_valid[port] = 1'b0;
      host_req_addr[port] = '0;
      host_req_tag[port] = '0;
      host_rsp_ready[port] = 1'b1;
      victim_ready[port] = 1'b1;
      fill_valid[port] = 1'b0;
      fill_frame[port] = '0;
    end
    set_policy(100, 100, 4, 40);
    for (int slice = 0; slice < SLICES; slice++) begin
      models[slice] = new(slice);
      unanswered[slice] = 0;
      gen_fresh_counter[slice] = 0;
    end
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    bist_en = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace_slice = -1;
    void'($value$plusargs("trace=%d", trace_slice));
    late_fill = 0;
    void'($value$plusargs("late_fill=%d", late_fill));
    skip_set_eviction = $test$plusargs("skip_set_eviction");
    miss_limit = 4.0;
    miss_limit_given = $value$plusargs("miss_limit_cycles=%f", miss_limit);
    if (miss_limit_given) begin
      $display("miss checks at %0.3f cycles a miss, not the goal of 4.0", miss_limit);
    end
    tail_ghost_drop_cases = 0;
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    foreach (test_name[index]) begin
      random_state = random_state ^ (64'(test_name[index]) << ((index % 8) * 8));
    end
    void'(rand32());
    ring_phase_ns = real'(rand_range(0, 7999)) / 1000.0;
    $display("run %s seed %0d core period %0.3f ns ring phase %0.3f ns", test_name, seed, period_ns, ring_phase_ns);

    case (test_name)
      "workload": test_workload();
      "virus": test_virus();
      "bist": test_bist();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "ring": test_ring();
      "random": test_random();
      "directed": test_directed();
      "table_full": test_table_full();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

  // watchdog on simulated time
  initial begin
    #(4.0e6);
    fail("watchdog: run exceeded 4 ms of simulated time");
    finish_run();
  end

endmodule
