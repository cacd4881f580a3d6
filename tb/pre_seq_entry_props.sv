// Sequencer entry-count properties

// the bundle of a hit, the only kind that may wait in the hit queue
package pre_seq_entry_props_pkg;

  import pre_slice_pkg::*;

  function automatic logic is_hit(input bundle_t b);
    bundle_t expected;
    expected = '0;
    expected.valid = 1'b1;
    expected.resident_remove = 1'b1;
    expected.resident_list = b.resident_list;
    expected.resident_node = b.resident_node;
    expected.resident_fetched = 1'b1;
    expected.resident_push = 1'b1;
    expected.resident_push_list = 1'b1;
    expected.resident_push_node = b.resident_node;
    expected.resident_location = b.resident_location;
    return b == expected;
  endfunction

endpackage

// queued bundles and waiting hits against their counts
module pre_seq_entry_props
  import pre_slice_pkg::*;
  import pre_seq_entry_props_pkg::*;
#(
  parameter int BUNDLES = 4,
  parameter int COUNT_BITS = 3,
  parameter int HIT_DEPTH = 8,
  parameter int HIT_COUNT_BITS = 4
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic                      bundle_write,
  input bundle_t                   bundle,
  input logic                      room,
  input logic                      hit_room,
  input logic [COUNT_BITS-1:0]     count,
  input logic [BUNDLES-1:0][1:0]   entry_state,
  input logic                      divert,
  input logic [HIT_COUNT_BITS-1:0] hit_count,
  input logic                      hits_waiting
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end

    // The decision writes a bundle only with room, or a hit with room in the hit queue, as its fire terms do.
`ifndef NO_ROOM_ASSUMPTION
    assume (!bundle_write || room || (hit_room && is_hit(bundle)));
`endif

    // an entry that waits for its word lies below the count, and only hits wait in the hit queue
    if (started && rst_n) begin
      assert (int'(count) <= BUNDLES);
      for (int j = 0; j < BUNDLES; j++) begin
        if (entry_state[j] != 2'd0) begin
          assert (j < int'(count));
        end
      end
      assert (int'(hit_count) <= HIT_DEPTH);
      assert (hits_waiting == (hit_count != '0));
      assert (!divert || is_hit(bundle));
    end
  end

endmodule

// the decision writes a bundle only with room in the sequencer, or a hit with room in the hit queue
module pre_decide_room_props
  import pre_slice_pkg::*;
  import pre_seq_entry_props_pkg::*;
(
  input logic    bundle_write,
  input bundle_t bundle,
  input logic    seq_room,
  input logic    seq_hit_room
);

  always_comb begin
    assert (!bundle_write || seq_room || (seq_hit_room && is_hit(bundle)));
  end

endmodule

bind pre_slice_sequencer pre_seq_entry_props #(
  .BUNDLES(BUNDLES), .COUNT_BITS(COUNT_BITS), .HIT_DEPTH(HIT_DEPTH), .HIT_COUNT_BITS(HIT_COUNT_BITS)
) u_entry_props (
  .clk(clk), .rst_n(rst_n), .bundle_write(bundle_write), .bundle(bundle), .room(room), .hit_room(hit_room),
  .count(count), .entry_state(entry_state), .divert(divert), .hit_count(hit_count), .hits_waiting(hits_waiting));

bind pre_slice_decide pre_decide_room_props u_room_props (
  .bundle_write(bundle_write), .bundle(bundle), .seq_room(seq_room), .seq_hit_room(seq_hit_room));
