// Fill link

module pre_top_fill
  import pre_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // fill link at the east edge
  input  logic                        fill_valid,
  output logic                        fill_ready,
  input  logic [FRAME_BITS-1:0]       fill_frame,

  // spine register towards the slices
  output logic [SLICES-1:0]           slice_valid,
  input  logic [SLICES-1:0]           slice_ready,
  output logic [LOCAL_FRAME_BITS-1:0] slice_frame
);

  logic [FRAME_BITS-1:0]       edge_q;
  logic [FRAME_BITS-1:0]       skid_q;
  logic                        edge_valid_q;
  logic                        skid_valid_q;
  logic                        all_ready_q;
  logic                        accept;
  logic                        edge_free;
  logic                        spine_valid_q;
  logic [SLICES-1:0]           spine_owner_q;
  logic [LOCAL_FRAME_BITS-1:0] spine_frame_q;
  logic                        spine_taken;
  logic                        spine_free;
  logic                        edge_pop;
  logic [SLICES-1:0]           edge_owner;

  // register every slice's fill ready, so fill_ready never depends on the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      all_ready_q <= 1'b0;
    end else begin
      all_ready_q <= &slice_ready;
    end
  end

  assign fill_ready = !skid_valid_q && all_ready_q;
  assign accept = fill_valid && fill_ready;

  // hold the spine register until the owning slice takes it
  assign slice_valid = spine_owner_q & {SLICES{spine_valid_q}};
  assign slice_frame = spine_frame_q;
  assign spine_taken = |(slice_valid & slice_ready);
  assign spine_free = !spine_valid_q || spine_taken;
  assign edge_pop = edge_valid_q && spine_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spine_valid_q <= 1'b0;
    end else if (spine_free) begin
      spine_valid_q <= edge_valid_q;
    end
  end

  // decode the owning slice
  always_comb begin
    edge_owner = '0;
    edge_owner[edge_q[FRAME_BITS-1:LOCAL_FRAME_BITS]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (spine_free) begin
      spine_owner_q <= edge_owner;
      spine_frame_q <= edge_q[LOCAL_FRAME_BITS-1:0];
    end
  end

  // register the fill at the east edge, with a skid entry
  assign edge_free = !edge_valid_q || edge_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (edge_free) begin
      edge_valid_q <= skid_valid_q || accept;
      skid_valid_q <= 1'b0;
    end else if (accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_free) begin
      edge_q <= skid_valid_q ? skid_q : fill_frame;
    end
    if (!edge_free && accept) begin
      skid_q <= fill_frame;
    end
  end

endmodule
