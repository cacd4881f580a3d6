// Piautos-PRE package

package pre_pkg;

  // sizing
  localparam int PENDING_FILLS = 8;
  localparam int SLICES = 8;

  // address and transaction fields
  localparam int ADDR_BITS = 40;
  localparam int HOST_TAG_BITS = 12;
  localparam int SEGMENT_BITS = 19;
  localparam int FRAME_BITS = 12;

  // slice-local fields
  localparam int SLICE_BITS = 3;
  localparam int SET_BITS = 7;
  localparam int DTAG_BITS = 9;
  localparam int LOCAL_FRAME_BITS = 9;
  localparam int NODE_BITS = 10;
  localparam int WAYS = 8;
  localparam int WAY_BITS = 3;
  localparam int RESIDENT_NODES = 512;
  localparam int GHOST_NODES = 512;

  // directory way word: {valid, list, tag, node}, 22 of 32 bits used
  localparam int DIR_WAY_BITS = 32;
  localparam logic [1:0] LIST_T1 = 2'd0;
  localparam logic [1:0] LIST_T2 = 2'd1;
  localparam logic [1:0] LIST_B1 = 2'd2;
  localparam logic [1:0] LIST_B2 = 2'd3;

  // node word: {2'b0, prev, next, set, way}
  localparam int NODE_WORD_BITS = 32;

  // victim record
  localparam int VICTIM_BITS = 48;

  // register ring and register bus
  localparam int RING_BITS = 16;
  localparam logic [3:0] RING_NODE_ID = 4'd1;
  localparam logic [1:0] RING_STATUS_NEW = 2'd0;
  localparam logic [1:0] RING_STATUS_DONE = 2'd1;
  localparam logic [1:0] RING_STATUS_NOT_DONE = 2'd2;
  localparam int REG_ADDR_BITS = 8;
  localparam int SLICE_REG_BITS = 4;
  localparam int REG_DATA_BITS = 16;
  localparam logic [15:0] ENGINE_ID = 16'h5052;

  // scan chains
  localparam int SLICE_CHAINS = 14;
  localparam int TOP_CHAINS = 8;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // segment to {set, slice} mix
  function automatic logic [9:0] tag_mix(input logic [DTAG_BITS-1:0] tag);
    tag_mix = {tag, tag[8]} ^ {tag[3:0], tag[8:3]};
  endfunction

endpackage
