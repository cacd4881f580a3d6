// Fill link

module pre_top_fill
  import pre_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  // fill link at the east edge
  input  logic                                    fill_valid,
  output logic                                    fill_ready,
  input  logic [FRAME_BITS-1:0]                   fill_frame,

  // column buffers towards the slices
  output logic [SLICES-1:0]                       slice_valid,
  input  logic [SLICES-1:0]                       slice_ready,
  output logic [SLICES-1:0][LOCAL_FRAME_BITS-1:0] slice_frame
);

  logic [FRAME_BITS-1:0] edge_q;
  logic [FRAME_BITS-1:0] skid_q;
  logic                  edge_valid_q;
  logic                  skid_valid_q;
  logic [SLICES-1:0]     slice_ready_q;
  logic                  accept;
  logic                  edge_free;
  logic                  edge_pop;
  logic [SLICES-1:0]     edge_owner;
  logic [SLICES-1:0]     column_valid;
  logic [SLICES-1:0]     column_ready;

  // register each slice's fill ready at its column, so fill_ready never depends on the frame
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ready_q <= '0;
    end else begin
      slice_ready_q <= slice_ready;
    end
  end

  assign fill_ready = !skid_valid_q && (&slice_ready_q);
  assign accept = fill_valid && fill_ready;

  // decode the owning slice
  always_comb begin
    edge_owner = '0;
    edge_owner[edge_q[FRAME_BITS-1:LOCAL_FRAME_BITS]] = 1'b1;
  end

  // hand the fill to the owning slice's column buffer, whose ready is a register
  assign column_valid = edge_owner & {SLICES{edge_valid_q}};
  assign edge_pop = edge_valid_q && |(edge_owner & column_ready);

  for (genvar n = 0; n < SLICES; n++) begin : g_column
    pre_top_link_buffer #(
      .WIDTH(LOCAL_FRAME_BITS)
    ) u_column (
      .clk      (clk),
      .rst_n    (rst_n),
      .in_valid (column_valid[n]),
      .in_ready (column_ready[n]),
      .in_data  (edge_q[LOCAL_FRAME_BITS-1:0]),
      .out_valid(slice_valid[n]),
      .out_data (slice_frame[n]),
      .pop      (slice_valid[n] && slice_ready[n])
    );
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
