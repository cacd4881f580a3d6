// Slice types

package pre_slice_pkg;

  import pre_pkg::PENDING_FILLS;
  import pre_pkg::NODE_BITS;
  import pre_pkg::WAY_BITS;

  // directory way, held in the low 22 bits of a 32-bit way slot
  typedef struct packed {
    logic       valid;
    logic [1:0] list;
    logic [8:0] tag;
    logic [NODE_BITS-1:0] node;
  } way_t;

  // list pointer; a separate empty flag is needed because node 1023 is a real ghost node
  typedef struct packed {
    logic                 none;
    logic [NODE_BITS-1:0] id;
  } ptr_t;

  // node word as stored in a node bank
  typedef struct packed {
    ptr_t                prev;
    ptr_t                next;
    logic [6:0]          set;
    logic [WAY_BITS-1:0] way;
  } node_t;

  // directory way update
  typedef struct packed {
    logic       valid;
    logic [6:0] set;
    logic [2:0] way;
    logic       keep_tag;
    way_t       word;
    logic       report;
    logic [1:0] slot;
  } dir_update_t;

  // node field update
  typedef struct packed {
    logic       valid;
    logic [9:0] node;
    logic       write_prev;
    logic       write_next;
    logic       write_location;
    ptr_t       prev;
    ptr_t       next;
    logic [9:0] location;
  } node_update_t;

  // list changes of one decision: an unlink from each side, the ghost list's LRU drop, a push onto each
  // side and the free stack; list fields select T1 or T2 on the resident side and B1 or B2 on the ghost side
  typedef struct packed {
    logic       valid;
    logic       resident_remove;
    logic       resident_list;
    logic [9:0] resident_node;
    logic       resident_fetched;
    node_t      resident_word;
    logic       ghost_remove;
    logic       ghost_list;
    logic [9:0] ghost_node;
    logic       drop;
    logic       drop_list;
    logic       resident_push;
    logic       resident_push_list;
    logic [9:0] resident_push_node;
    logic [9:0] resident_location;
    logic       ghost_push;
    logic       ghost_push_list;
    logic [9:0] ghost_push_node;
    logic [9:0] ghost_location;
    logic       free_push;
    logic [9:0] free_node;
    logic       free_pop;
  } bundle_t;

  localparam ptr_t PTR_NONE = '{none: 1'b1, id: 10'd0};

  // apply one field update to a node word when it names that node
  function automatic node_t apply_update(input node_t word, input logic [9:0] node,
                                         input node_update_t update);
    node_t result;
    result = word;
    if (update.valid && update.node == node) begin
      if (update.write_prev) begin
        result.prev = update.prev;
      end
      if (update.write_next) begin
        result.next = update.next;
      end
      if (update.write_location) begin
        {result.set, result.way} = update.location;
      end
    end
    return result;
  endfunction

  // apply an update already chosen for the word's node; an empty update leaves the word as it is
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic node_t apply_fields(input node_t word, input node_update_t update);
    node_t result;
    result = word;
    if (update.write_prev) begin
      result.prev = update.prev;
    end
    if (update.write_next) begin
      result.next = update.next;
    end
    if (update.write_location) begin
      {result.set, result.way} = update.location;
    end
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // a queued node update with a younger one for the same node folded in; the younger one's valid flag
  // and node are those of the older one
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic node_update_t merge_update(input node_update_t older, input node_update_t younger);
    node_update_t result;
    result = older;
    if (younger.write_prev) begin
      result.write_prev = 1'b1;
      result.prev = younger.prev;
    end
    if (younger.write_next) begin
      result.write_next = 1'b1;
      result.next = younger.next;
    end
    if (younger.write_location) begin
      result.write_location = 1'b1;
      result.location = younger.location;
    end
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // apply the updates of one decision, which name distinct ways, with a one-hot select; the report
  // fields do not touch the way
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic way_t patch_way(input way_t word, input logic [6:0] set, input logic [2:0] way,
                                     input dir_update_t [2:0] update);
    way_t result;
    logic [2:0] match;
    result = word;
    for (int d = 0; d < 3; d++) begin
      match[d] = update[d].valid && update[d].set == set && update[d].way == way;
    end
    if (match != 3'd0) begin
      result = '0;
      for (int d = 0; d < 3; d++) begin
        if (match[d]) begin
          result.valid = result.valid | update[d].word.valid;
          result.list = result.list | update[d].word.list;
          result.node = result.node | update[d].word.node;
          result.tag = result.tag | (update[d].keep_tag ? word.tag : update[d].word.tag);
        end
      end
    end
    return result;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Ways w and w + 4 share a word, and the word's SRAM turns with the set, so that the new way and the
  // victim of a miss, often of the same way number in two sets, are written in two SRAMs.
  function automatic logic [1:0] dir_sram(input logic [6:0] set, input logic [2:0] way);
    return way[1:0] + set[1:0];
  endfunction

  // position of the leading one, 0 for 0
  function automatic logic [3:0] leading_one(input logic [9:0] value);
    logic [3:0] position;
    position = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (value[i]) begin
        position = 4'(i);
      end
    end
    return position;
  endfunction

  // resident node held in the pending table
  function automatic logic is_pending(input logic [9:0] node, input logic [PENDING_FILLS-1:0] entry_valid,
                                      input logic [PENDING_FILLS-1:0][8:0] entry_frame);
    logic found;
    found = 1'b0;
    for (int i = 0; i < PENDING_FILLS; i++) begin
      if (entry_valid[i] && entry_frame[i] == node[8:0]) begin
        found = 1'b1;
      end
    end
    return found & ~node[9];
  endfunction

endpackage
