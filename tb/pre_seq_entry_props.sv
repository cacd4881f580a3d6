// Sequencer entry-count properties

// queued bundles against the count
module pre_seq_entry_props #(
  parameter int BUNDLES = 4,
  parameter int COUNT_BITS = 3
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    bundle_write,
  input logic                    room,
  input logic [COUNT_BITS-1:0]   count,
  input logic [BUNDLES-1:0][1:0] entry_state
);

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end

    // The decision writes a bundle only with room, since every fire term of the decision unit includes it.
`ifndef NO_ROOM_ASSUMPTION
    assume (!bundle_write || room);
`endif

    // an entry that waits for its word lies below the count
    if (started && rst_n) begin
      assert (int'(count) <= BUNDLES);
      for (int j = 0; j < BUNDLES; j++) begin
        if (entry_state[j] != 2'd0) begin
          assert (j < int'(count));
        end
      end
    end
  end

endmodule

// the decision writes a bundle only with room in the sequencer
module pre_decide_room_props (
  input logic bundle_write,
  input logic seq_room
);

  always_comb begin
    assert (!bundle_write || seq_room);
  end

endmodule

bind pre_slice_sequencer pre_seq_entry_props #(.BUNDLES(BUNDLES), .COUNT_BITS(COUNT_BITS)) u_entry_props (
  .clk(clk), .rst_n(rst_n), .bundle_write(bundle_write), .room(room), .count(count), .entry_state(entry_state));

bind pre_slice_decide pre_decide_room_props u_room_props (.bundle_write(bundle_write), .seq_room(seq_room));
