// Directory update queues

module pre_slice_dir_update
  import pre_pkg::*;
  import pre_slice_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // way updates of the last decision
  input  dir_update_t [2:0]     update,

  // lookup read of all four SRAMs
  input  logic                  lookup_issue,
  input  logic [6:0]            lookup_set,

  // initialisation writes
  input  logic                  init_write,
  input  logic [6:0]            init_addr,

  // in-flight way words for the lookup set
  output logic [7:0]            patch_word_hit,
  output logic [7:0]            patch_tag_hit,
  output way_t [7:0]            patch_word,

  // SRAM functional ports
  output logic [3:0]            sram_enable,
  output logic [3:0]            sram_write,
  output logic [3:0][6:0]       sram_addr,
  output logic [3:0][63:0]      sram_wdata,
  input  logic [3:0][63:0]      sram_rdata,

  // old tag of a displaced way, per SRAM
  output logic [3:0]            report_valid,
  output logic [3:0][1:0]       report_slot,
  output logic [3:0][8:0]       report_tag,

  output logic                  room_one,
  output logic                  room_three,
  output logic                  idle
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  dir_update_t [3:0][DEPTH-1:0] queue;
  logic [3:0][COUNT_BITS-1:0]   count;
  logic [3:0]                   reading;
  logic [3:0]                   captured;
  logic [3:0][63:0]             capture;
  logic [3:0][63:0]             old_word;
  logic [3:0]                   pop;
  dir_update_t [3:0][DEPTH-1:0] queue_next;
  logic [3:0][1:0]              push_number;
  dir_update_t                  head;
  logic [8:0]                   old_tag;
  way_t                         new_way;
  logic [DIR_WAY_BITS-1:0]      new_slot;
  logic [3:0][1:0]              half_word_hit;
  logic [3:0][1:0]              half_tag_hit;
  way_t [3:0][1:0]              half_word;

  // merge queued updates for the lookup set in each SRAM word half; the youngest matching entry wins, found
  // with a one-hot select rather than a chain
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int h = 0; h < 2; h++) begin
        logic [DEPTH-1:0] word_match;
        logic [DEPTH-1:0] tag_match;
        logic [DEPTH-1:0] word_pick;
        logic [DEPTH-1:0] tag_pick;
        way_t             queued;
        logic [8:0]       queued_tag;

        for (int i = 0; i < DEPTH; i++) begin
          word_match[i] = queue[k][i].valid && queue[k][i].set == lookup_set && queue[k][i].way[2] == 1'(h);
          tag_match[i] = word_match[i] && !queue[k][i].keep_tag;
        end
        for (int i = 0; i < DEPTH; i++) begin
          word_pick[i] = word_match[i];
          tag_pick[i] = tag_match[i];
          for (int j = i + 1; j < DEPTH; j++) begin
            word_pick[i] = word_pick[i] & ~word_match[j];
            tag_pick[i] = tag_pick[i] & ~tag_match[j];
          end
        end
        queued = '0;
        queued_tag = '0;
        for (int i = 0; i < DEPTH; i++) begin
          if (word_pick[i]) begin
            queued = queued | queue[k][i].word;
          end
          if (tag_pick[i]) begin
            queued_tag = queued_tag | queue[k][i].word.tag;
          end
        end
        queued.tag = queued_tag;

        half_word_hit[k][h] = |word_match;
        half_tag_hit[k][h] = |tag_match;
        half_word[k][h] = queued;
      end
    end
  end

  // turn word halves into ways, then add the updates just decided
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      patch_word_hit[w] = half_word_hit[dir_sram(lookup_set, 3'(w))][w / 4];
      patch_tag_hit[w] = half_tag_hit[dir_sram(lookup_set, 3'(w))][w / 4];
      patch_word[w] = half_word[dir_sram(lookup_set, 3'(w))][w / 4];
      for (int d = 0; d < 3; d++) begin
        if (update[d].valid && update[d].set == lookup_set && update[d].way == 3'(w)) begin
          patch_word_hit[w] = 1'b1;
          patch_word[w].valid = update[d].word.valid;
          patch_word[w].list = update[d].word.list;
          patch_word[w].node = update[d].word.node;
          if (!update[d].keep_tag) begin
            patch_tag_hit[w] = 1'b1;
            patch_word[w].tag = update[d].word.tag;
          end
        end
      end
    end
  end

  // The write of a read-modify-write takes the read word straight from the SRAM in the cycle after the read,
  // so an update holds the SRAM for two cycles. A lookup in that cycle leaves the word in the capture register.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      old_word[k] = captured[k] ? capture[k] : sram_rdata[k];
    end
  end

  // choose each SRAM's access: initialisation, lookup, queued write, queued read
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head = queue[k][0];
      old_tag = head.way[2] ? old_word[k][50:42] : old_word[k][18:10];
      new_way = head.word;
      if (head.keep_tag) begin
        new_way.tag = old_tag;
      end
      new_slot = DIR_WAY_BITS'(new_way);

      sram_enable[k] = 1'b0;
      sram_write[k] = 1'b0;
      sram_addr[k] = head.set;
      sram_wdata[k] = head.way[2] ? {new_slot, old_word[k][31:0]} : {old_word[k][63:32], new_slot};
      pop[k] = 1'b0;
      report_valid[k] = 1'b0;
      report_slot[k] = head.slot;
      report_tag[k] = old_tag;

      if (init_write) begin
        sram_enable[k] = 1'b1;
        sram_write[k] = 1'b1;
        sram_addr[k] = init_addr;
        sram_wdata[k] = '0;
      end else if (lookup_issue) begin
        sram_enable[k] = 1'b1;
        sram_addr[k] = lookup_set;
      end else if (captured[k] || reading[k]) begin
        sram_enable[k] = 1'b1;
        sram_write[k] = 1'b1;
        pop[k] = 1'b1;
        report_valid[k] = head.report;
      end else if (head.valid && !reading[k]) begin
        sram_enable[k] = 1'b1;
      end
    end
  end

  // queue, read and capture state per SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue <= '0;
      count <= '0;
      reading <= '0;
      captured <= '0;
      capture <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        // hold the read word when a lookup or initialisation takes the SRAM in the write cycle
        reading[k] <= sram_enable[k] & ~sram_write[k] & ~lookup_issue & ~init_write;
        if (reading[k] && !pop[k]) begin
          captured[k] <= 1'b1;
          capture[k] <= sram_rdata[k];
        end else if (pop[k]) begin
          captured[k] <= 1'b0;
        end

        // shift out the written entry, then append this SRAM's new updates in order
        for (int i = 0; i < DEPTH; i++) begin
          queue[k][i] <= queue_next[k][i];
        end
        count[k] <= count[k] - COUNT_BITS'(pop[k]) + COUNT_BITS'(push_number[k]);
      end
    end
  end

  // new queue contents, decoded per entry
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic [COUNT_BITS-1:0] base;
      logic [2:0]            mine;
      for (int d = 0; d < 3; d++) begin
        mine[d] = update[d].valid && dir_sram(update[d].set, update[d].way) == 2'(k);
      end
      push_number[k] = 2'(mine[0]) + 2'(mine[1]) + 2'(mine[2]);
      base = count[k] - COUNT_BITS'(pop[k]);
      for (int i = 0; i < DEPTH; i++) begin
        logic [2:0] rank;
        queue_next[k][i] = queue[k][i];
        if (pop[k]) begin
          queue_next[k][i] = '0;
          if (i < DEPTH - 1) begin
            queue_next[k][i] = queue[k][i+1];
          end
        end
        // the r-th new update of this SRAM lands at base + r
        rank = 3'd0;
        for (int d = 0; d < 3; d++) begin
          if (mine[d]) begin
            if (int'(base) + int'(rank) == i) begin
              queue_next[k][i] = update[d];
            end
            rank = rank + 3'd1;
          end
        end
      end
    end
  end

  // room for the next decision and quiescence
  always_comb begin
    room_one = 1'b1;
    room_three = 1'b1;
    idle = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (int'(count[k]) > DEPTH - 1) begin
        room_one = 1'b0;
      end
      if (int'(count[k]) > DEPTH - 3) begin
        room_three = 1'b0;
      end
      if (count[k] != '0 || reading[k] || captured[k]) begin
        idle = 1'b0;
      end
    end
  end

endmodule
