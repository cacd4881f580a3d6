// Lookup pipeline

module pre_slice_lookup
  import pre_pkg::*;
  import pre_slice_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // request port
  input  logic                          accept_enable,
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [6:0]                    req_set,
  input  logic [8:0]                    req_tag,
  input  logic                          req_port,
  input  logic [11:0]                   req_host_tag,

  // directory read
  output logic                          lookup_issue,
  output logic [6:0]                    lookup_set,
  input  logic [7:0]                    patch_word_hit,
  input  logic [7:0]                    patch_tag_hit,
  input  way_t [7:0]                    patch_word,
  input  logic [3:0][63:0]              sram_rdata,

  // way updates of the last decision
  input  dir_update_t [2:0]             update,

  // pending-fill table
  input  logic [PENDING_FILLS-1:0]      entry_valid,
  input  logic [PENDING_FILLS-1:0][8:0] entry_frame,

  // decision stage
  input  logic                          retire,
  output logic                          l3_valid,
  output logic [6:0]                    l3_set,
  output logic [8:0]                    l3_tag,
  output logic                          l3_port,
  output logic [11:0]                   l3_host_tag,
  output way_t [7:0]                    l3_word,
  output logic                          l3_hit_any,
  output logic [2:0]                    l3_hit_way,
  output logic                          l3_hit_pending,
  output logic                          l3_invalid_any,
  output logic [2:0]                    l3_invalid_way,
  output logic                          l3_ghost_any,
  output logic [2:0]                    l3_ghost_way,
  output way_t                          l3_hit_word,
  output way_t                          l3_ghost_word,
  output logic [7:0]                    l3_free_t1,
  output logic [7:0]                    l3_free_t2,

  output logic                          empty
);

  // request fields carried down the pipeline
  typedef struct packed {
    logic [6:0]  set;
    logic [8:0]  tag;
    logic        port;
    logic [11:0] host_tag;
  } request_t;

  logic        l1_valid;
  request_t    l1;
  logic        sample_valid;
  request_t    sample;
  logic [7:0]  sample_word_hit;
  logic [7:0]  sample_tag_hit;
  way_t [7:0]  sample_word;
  logic        l2_valid;
  request_t    l2;
  way_t [7:0]  l2_word;
  request_t    l3;
  logic        advance;
  request_t    l3_source;
  way_t [7:0]  l3_source_word;
  way_t [7:0]  l3_next_word;
  way_t [7:0]  read_word;
  way_t [7:0]  l2_next_word;
  logic [7:0]  hit_vector;
  logic [7:0]  pending_vector;
  logic [2:0]  update_tag_equal;
  logic        source_hit;
  logic        source_pending;
  way_t        hit_select;
  way_t        ghost_select;

  // take a request when the first stage is free or issuing
  assign lookup_issue = l1_valid & ~sample_valid & (~l2_valid | ~l3_valid);
  assign req_ready = accept_enable & (~l1_valid | lookup_issue);
  assign lookup_set = l1.set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l1 <= '0;
    end else begin
      if (req_valid && req_ready) begin
        l1_valid <= 1'b1;
        l1 <= '{set: req_set, tag: req_tag, port: req_port, host_tag: req_host_tag};
      end else if (lookup_issue) begin
        l1_valid <= 1'b0;
      end
    end
  end

  // hold the in-flight words beside the SRAM read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample <= '0;
      sample_word_hit <= '0;
      sample_tag_hit <= '0;
      sample_word <= '0;
    end else begin
      sample_valid <= lookup_issue;
      if (lookup_issue) begin
        sample <= l1;
        sample_word_hit <= patch_word_hit;
        sample_tag_hit <= patch_tag_hit;
        sample_word <= patch_word;
      end
    end
  end

  // merge the read with in-flight words and the last decision
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      read_word[w] = w[2] ? way_t'(sram_rdata[dir_sram(sample.set, 3'(w))][53:32])
                          : way_t'(sram_rdata[dir_sram(sample.set, 3'(w))][21:0]);
      if (sample_word_hit[w]) begin
        read_word[w].valid = sample_word[w].valid;
        read_word[w].list = sample_word[w].list;
        read_word[w].node = sample_word[w].node;
      end
      if (sample_tag_hit[w]) begin
        read_word[w].tag = sample_word[w].tag;
      end
      read_word[w] = patch_way(read_word[w], sample.set, 3'(w), update);
    end
  end

  // keep words waiting in L2 current
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      l2_next_word[w] = patch_way(l2_word[w], l2.set, 3'(w), update);
    end
  end

  // L2 moves only into an empty L3, so the decision does not steer the L3 inputs; the request behind a
  // decision loses nothing, as it could not decide in the cycle after one anyway
  assign advance = l2_valid & ~l3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_valid <= 1'b0;
      l2 <= '0;
      l2_word <= '0;
    end else begin
      if (sample_valid) begin
        l2_valid <= 1'b1;
        l2 <= sample;
        l2_word <= read_word;
      end else begin
        if (advance) begin
          l2_valid <= 1'b0;
        end
        l2_word <= l2_next_word;
      end
    end
  end

  // words of the hit way and of the lowest ghost way, picked one-hot
  always_comb begin
    hit_select = '0;
    ghost_select = '0;
    for (int w = 0; w < WAYS; w++) begin
      logic lower_ghost;
      lower_ghost = 1'b0;
      for (int v = 0; v < w; v++) begin
        lower_ghost = lower_ghost | (l3_next_word[v].valid & l3_next_word[v].list[1]);
      end
      hit_select = hit_select | (hit_vector[w] ? l3_next_word[w] : '0);
      ghost_select = ghost_select | ((l3_next_word[w].valid & l3_next_word[w].list[1] & ~lower_ghost)
                                     ? l3_next_word[w] : '0);
    end
  end

  // re-evaluate L3 every cycle, so updates and retired fills are always seen; the tag compare and the
  // pending match run on the held words and on the three updates side by side, then one is selected
  always_comb begin
    l3_source = advance ? l2 : l3;
    l3_source_word = advance ? l2_word : l3_word;
    for (int d = 0; d < 3; d++) begin
      update_tag_equal[d] = update[d].word.tag == l3_source.tag;
    end
    for (int w = 0; w < WAYS; w++) begin
      l3_next_word[w] = patch_way(l3_source_word[w], l3_source.set, 3'(w), update);
      source_hit = l3_source_word[w].valid && l3_source_word[w].tag == l3_source.tag;
      source_pending = is_pending(l3_source_word[w].node, entry_valid, entry_frame);
      hit_vector[w] = source_hit;
      pending_vector[w] = source_pending;
      for (int d = 0; d < 3; d++) begin
        if (update[d].valid && update[d].set == l3_source.set && update[d].way == 3'(w)) begin
          hit_vector[w] = update[d].word.valid
                        & (update[d].keep_tag ? (l3_source_word[w].tag == l3_source.tag) : update_tag_equal[d]);
          // a way keeping its node keeps its state; a new resident node was just allocated, and a
          // ghost or invalid way has no pending state
          pending_vector[w] = (update[d].word.node == l3_source_word[w].node) ? source_pending : 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l3_valid <= 1'b0;
      l3 <= '0;
      l3_word <= '0;
      l3_hit_any <= 1'b0;
      l3_hit_way <= '0;
      l3_hit_word <= '0;
      l3_ghost_word <= '0;
      l3_hit_pending <= 1'b0;
      l3_invalid_any <= 1'b0;
      l3_invalid_way <= '0;
      l3_ghost_any <= 1'b0;
      l3_ghost_way <= '0;
      l3_free_t1 <= '0;
      l3_free_t2 <= '0;
    end else begin
      l3_valid <= advance | (l3_valid & ~retire);
      l3 <= l3_source;
      l3_word <= l3_next_word;
      l3_hit_any <= |hit_vector;
      l3_hit_pending <= |(hit_vector & pending_vector);
      l3_invalid_any <= 1'b0;
      l3_ghost_any <= 1'b0;
      l3_hit_way <= '0;
      l3_invalid_way <= '0;
      l3_ghost_way <= '0;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (hit_vector[w]) begin
          l3_hit_way <= 3'(w);
        end
        if (!l3_next_word[w].valid) begin
          l3_invalid_any <= 1'b1;
          l3_invalid_way <= 3'(w);
        end
        if (l3_next_word[w].valid && l3_next_word[w].list[1]) begin
          l3_ghost_any <= 1'b1;
          l3_ghost_way <= 3'(w);
        end
      end
      l3_hit_word <= hit_select;
      l3_ghost_word <= ghost_select;
      for (int w = 0; w < WAYS; w++) begin
        l3_free_t1[w] <= l3_next_word[w].valid && l3_next_word[w].list == LIST_T1 && !pending_vector[w];
        l3_free_t2[w] <= l3_next_word[w].valid && l3_next_word[w].list == LIST_T2 && !pending_vector[w];
      end
    end
  end

  assign l3_set = l3.set;
  assign l3_tag = l3.tag;
  assign l3_port = l3.port;
  assign l3_host_tag = l3.host_tag;
  assign empty = ~l1_valid & ~sample_valid & ~l2_valid & ~l3_valid;

endmodule
