// Piautos-PRE top level

module pre_top
  import pre_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     clk_ring,
  input  logic                     rst_core_n,
  input  logic                     rst_ring_n,

  // host port 0
  input  logic                     host0_req_valid,
  output logic                     host0_req_ready,
  input  logic [ADDR_BITS-1:0]     host0_req_addr,
  input  logic [HOST_TAG_BITS-1:0] host0_req_tag,
  output logic                     host0_rsp_valid,
  input  logic                     host0_rsp_ready,
  output logic [HOST_TAG_BITS-1:0] host0_rsp_tag,
  output logic [FRAME_BITS-1:0]    host0_rsp_frame,
  output logic                     host0_rsp_hit,

  // host port 1
  input  logic                     host1_req_valid,
  output logic                     host1_req_ready,
  input  logic [ADDR_BITS-1:0]     host1_req_addr,
  input  logic [HOST_TAG_BITS-1:0] host1_req_tag,
  output logic                     host1_rsp_valid,
  input  logic                     host1_rsp_ready,
  output logic [HOST_TAG_BITS-1:0] host1_rsp_tag,
  output logic [FRAME_BITS-1:0]    host1_rsp_frame,
  output logic                     host1_rsp_hit,

  // victim links
  output logic                     victim0_valid,
  input  logic                     victim0_ready,
  output logic [VICTIM_BITS-1:0]   victim0_record,
  output logic                     victim1_valid,
  input  logic                     victim1_ready,
  output logic [VICTIM_BITS-1:0]   victim1_record,

  // fill links
  input  logic                     fill0_valid,
  output logic                     fill0_ready,
  input  logic [FRAME_BITS-1:0]    fill0_frame,
  input  logic                     fill1_valid,
  output logic                     fill1_ready,
  input  logic [FRAME_BITS-1:0]    fill1_frame,

  // register ring
  input  logic                     ring_in_valid,
  input  logic [RING_BITS-1:0]     ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_BITS-1:0]     ring_out_data,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  // the top's own chains are stitched in the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]   scan_out,
  input  logic                     bist_en,
  output logic                     bist_done,
  output logic                     bist_fail
);

  // resets
  logic                                 core_rst_n;
  logic                                 ring_rst_n;
  logic [SLICES-1:0]                    slice_rst_n;
  logic                                 core_sees_ring_reset;
  logic                                 ring_sees_core_reset;

  // host ports
  logic                                 block_requests;
  logic                                 hold_slice_registers;
  logic [1:0]                           head_valid;
  logic [1:0][SLICES-1:0]               head_slice;
  logic [1:0][SET_BITS-1:0]             head_set;
  logic [1:0][DTAG_BITS-1:0]            head_tag;
  logic [1:0][HOST_TAG_BITS-1:0]        head_host_tag;
  logic [1:0]                           host_empty;
  logic [SLICES-1:0][1:0]               distribute_credit;
  logic [1:0][SLICES-1:0]               slice_credit;
  logic [SLICES-1:0]                    distribute_empty;
  logic                                 request_path_empty;

  // slice request and response links
  logic [SLICES-1:0]                    req_valid;
  logic [SLICES-1:0]                    req_ready;
  logic [SLICES-1:0][SET_BITS-1:0]      req_set;
  logic [SLICES-1:0][DTAG_BITS-1:0]     req_tag;
  logic [SLICES-1:0]                    req_port;
  logic [SLICES-1:0][HOST_TAG_BITS-1:0] req_host_tag;
  logic [SLICES-1:0]                    rsp_valid;
  logic [SLICES-1:0]                    rsp_ready;
  logic [SLICES-1:0]                    rsp_port;
  logic [SLICES-1:0][HOST_TAG_BITS-1:0] rsp_host_tag;
  logic [SLICES-1:0][LOCAL_FRAME_BITS-1:0] rsp_frame;
  logic [SLICES-1:0]                    rsp_hit;

  // response buffer heads
  logic [SLICES-1:0]                    rsp_head_valid;
  logic [SLICES-1:0]                    rsp_head_port;
  logic [SLICES-1:0][HOST_TAG_BITS-1:0] rsp_head_host_tag;
  logic [SLICES-1:0][LOCAL_FRAME_BITS-1:0] rsp_head_frame;
  logic [SLICES-1:0]                    rsp_head_hit;
  logic [SLICES-1:0]                    rsp_head_taken;
  logic [1:0][SLICES-1:0]               merge_taken;

  // slice victim links
  logic [SLICES-1:0]                    vic_valid;
  logic [SLICES-1:0]                    vic_ready;
  logic [SLICES-1:0][LOCAL_FRAME_BITS-1:0] vic_frame;
  logic [SLICES-1:0][SET_BITS-1:0]      vic_set;
  logic [SLICES-1:0][DTAG_BITS-1:0]     vic_tag;
  logic [SLICES-1:0]                    vic_displaced;
  logic [SLICES-1:0][SET_BITS-1:0]      vic_old_set;
  logic [SLICES-1:0][DTAG_BITS-1:0]     vic_old_tag;

  // victim buffer heads
  logic [SLICES-1:0]                    vic_head_valid;
  logic [SLICES-1:0][LOCAL_FRAME_BITS-1:0] vic_head_frame;
  logic [SLICES-1:0][SET_BITS-1:0]      vic_head_set;
  logic [SLICES-1:0][DTAG_BITS-1:0]     vic_head_tag;
  logic [SLICES-1:0]                    vic_head_displaced;
  logic [SLICES-1:0][SET_BITS-1:0]      vic_head_old_set;
  logic [SLICES-1:0][DTAG_BITS-1:0]     vic_head_old_tag;
  logic [SLICES-1:0]                    vic_head_taken;

  // fill column buffers
  logic [1:0][SLICES-1:0]               fill_slice_valid;
  logic [1:0][SLICES-1:0]               fill_slice_ready;
  logic [1:0][SLICES-1:0][LOCAL_FRAME_BITS-1:0] fill_slice_frame;

  // register bus, BIST and ring crossing
  logic [SLICES-1:0]                    reg_valid;
  logic                                 reg_write;
  logic [SLICE_REG_BITS-1:0]            reg_addr;
  logic [REG_DATA_BITS-1:0]             reg_wdata;
  logic [SLICES-1:0]                    reg_ack;
  logic [SLICES-1:0]                    reg_ok;
  logic [SLICES-1:0][REG_DATA_BITS-1:0] reg_rdata;
  logic                                 bist_start;
  logic                                 bist_write;
  logic [SLICES-1:0]                    slice_busy;
  logic [SLICES-1:0]                    slice_done;
  logic [SLICES-1:0]                    slice_fail;
  logic [3:0]                           status;
  logic                                 request_toggle;
  logic                                 hold_write;
  logic [REG_ADDR_BITS-1:0]             hold_addr;
  logic [REG_DATA_BITS-1:0]             hold_wdata;
  logic                                 acknowledge_toggle;
  logic                                 acknowledge_ok;
  logic [REG_DATA_BITS-1:0]             acknowledge_rdata;

  // resets, BIST and status
  pre_top_test u_test (
    .clk_core            (clk_core),
    .clk_ring            (clk_ring),
    .rst_core_pin_n      (rst_core_n),
    .rst_ring_pin_n      (rst_ring_n),
    .test_mode           (test_mode),
    .bist_en             (bist_en),
    .core_rst_n          (core_rst_n),
    .ring_rst_n          (ring_rst_n),
    .slice_rst_n         (slice_rst_n),
    .core_sees_ring_reset(core_sees_ring_reset),
    .ring_sees_core_reset(ring_sees_core_reset),
    .bist_write          (bist_write),
    .request_path_empty  (request_path_empty),
    .slice_busy          (slice_busy),
    .slice_done          (slice_done),
    .slice_fail          (slice_fail),
    .slice_bist_start    (bist_start),
    .block_requests      (block_requests),
    .hold_slice_registers(hold_slice_registers),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .status              (status)
  );

  // host ports at the west edge
  pre_top_host_port u_host0 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .block        (block_requests),
    .req_valid    (host0_req_valid),
    .req_ready    (host0_req_ready),
    .req_addr     (host0_req_addr),
    .req_tag      (host0_req_tag),
    .head_valid   (head_valid[0]),
    .head_slice   (head_slice[0]),
    .head_set     (head_set[0]),
    .head_tag     (head_tag[0]),
    .head_host_tag(head_host_tag[0]),
    .slice_credit (slice_credit[0]),
    .empty        (host_empty[0])
  );

  pre_top_host_port u_host1 (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .block        (block_requests),
    .req_valid    (host1_req_valid),
    .req_ready    (host1_req_ready),
    .req_addr     (host1_req_addr),
    .req_tag      (host1_req_tag),
    .head_valid   (head_valid[1]),
    .head_slice   (head_slice[1]),
    .head_set     (head_set[1]),
    .head_tag     (head_tag[1]),
    .head_host_tag(head_host_tag[1]),
    .slice_credit (slice_credit[1]),
    .empty        (host_empty[1])
  );

  // request distribution, an entry for each port and the slice's register at each slice column
  for (genvar n = 0; n < SLICES; n++) begin : g_distribute
    pre_top_distribute u_distribute (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .port_valid   (head_valid),
      .port_select  ({head_slice[1][n], head_slice[0][n]}),
      .port_set     (head_set),
      .port_tag     (head_tag),
      .port_host_tag(head_host_tag),
      .port_credit  (distribute_credit[n]),
      .req_valid    (req_valid[n]),
      .req_ready    (req_ready[n]),
      .req_set      (req_set[n]),
      .req_tag      (req_tag[n]),
      .req_port     (req_port[n]),
      .req_host_tag (req_host_tag[n]),
      .empty        (distribute_empty[n])
    );
  end

  // return the freed column entries to their host ports
  for (genvar n = 0; n < SLICES; n++) begin : g_credit
    assign slice_credit[0][n] = distribute_credit[n][0];
    assign slice_credit[1][n] = distribute_credit[n][1];
  end

  assign request_path_empty = (&host_empty) && (&distribute_empty);

  // response and victim buffers at each slice column
  for (genvar n = 0; n < SLICES; n++) begin : g_link
    pre_top_link_buffer #(
      .WIDTH(2 + HOST_TAG_BITS + LOCAL_FRAME_BITS)
    ) u_response (
      .clk      (clk_core),
      .rst_n    (core_rst_n),
      .in_valid (rsp_valid[n]),
      .in_ready (rsp_ready[n]),
      .in_data  ({rsp_port[n], rsp_host_tag[n], rsp_frame[n], rsp_hit[n]}),
      .out_valid(rsp_head_valid[n]),
      .out_data ({rsp_head_port[n], rsp_head_host_tag[n], rsp_head_frame[n], rsp_head_hit[n]}),
      .pop      (rsp_head_taken[n])
    );

    pre_top_link_buffer #(
      .WIDTH(1 + LOCAL_FRAME_BITS + 2 * (SET_BITS + DTAG_BITS))
    ) u_victim (
      .clk      (clk_core),
      .rst_n    (core_rst_n),
      .in_valid (vic_valid[n]),
      .in_ready (vic_ready[n]),
      .in_data  ({vic_frame[n], vic_set[n], vic_tag[n], vic_displaced[n], vic_old_set[n], vic_old_tag[n]}),
      .out_valid(vic_head_valid[n]),
      .out_data ({vic_head_frame[n], vic_head_set[n], vic_head_tag[n], vic_head_displaced[n], vic_head_old_set[n],
                  vic_head_old_tag[n]}),
      .pop      (vic_head_taken[n])
    );
  end

  // response merge towards the west edge
  pre_top_merge #(
    .PORT(1'b0)
  ) u_merge0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .slice_valid   (rsp_head_valid),
    .slice_port    (rsp_head_port),
    .slice_host_tag(rsp_head_host_tag),
    .slice_frame   (rsp_head_frame),
    .slice_hit     (rsp_head_hit),
    .slice_taken   (merge_taken[0]),
    .rsp_valid     (host0_rsp_valid),
    .rsp_ready     (host0_rsp_ready),
    .rsp_tag       (host0_rsp_tag),
    .rsp_frame     (host0_rsp_frame),
    .rsp_hit       (host0_rsp_hit)
  );

  pre_top_merge #(
    .PORT(1'b1)
  ) u_merge1 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .slice_valid   (rsp_head_valid),
    .slice_port    (rsp_head_port),
    .slice_host_tag(rsp_head_host_tag),
    .slice_frame   (rsp_head_frame),
    .slice_hit     (rsp_head_hit),
    .slice_taken   (merge_taken[1]),
    .rsp_valid     (host1_rsp_valid),
    .rsp_ready     (host1_rsp_ready),
    .rsp_tag       (host1_rsp_tag),
    .rsp_frame     (host1_rsp_frame),
    .rsp_hit       (host1_rsp_hit)
  );

  assign rsp_head_taken = merge_taken[0] | merge_taken[1];

  // victim arbiters at the east edge, one per slice row
  pre_top_victim_arbiter #(
    .FIRST_SLICE(3'd0)
  ) u_victim0 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .slice_valid    (vic_head_valid[3:0]),
    .slice_frame    (vic_head_frame[3:0]),
    .slice_set      (vic_head_set[3:0]),
    .slice_tag      (vic_head_tag[3:0]),
    .slice_displaced(vic_head_displaced[3:0]),
    .slice_old_set  (vic_head_old_set[3:0]),
    .slice_old_tag  (vic_head_old_tag[3:0]),
    .slice_taken    (vic_head_taken[3:0]),
    .victim_valid   (victim0_valid),
    .victim_ready   (victim0_ready),
    .victim_record  (victim0_record)
  );

  pre_top_victim_arbiter #(
    .FIRST_SLICE(3'd4)
  ) u_victim1 (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .slice_valid    (vic_head_valid[7:4]),
    .slice_frame    (vic_head_frame[7:4]),
    .slice_set      (vic_head_set[7:4]),
    .slice_tag      (vic_head_tag[7:4]),
    .slice_displaced(vic_head_displaced[7:4]),
    .slice_old_set  (vic_head_old_set[7:4]),
    .slice_old_tag  (vic_head_old_tag[7:4]),
    .slice_taken    (vic_head_taken[7:4]),
    .victim_valid   (victim1_valid),
    .victim_ready   (victim1_ready),
    .victim_record  (victim1_record)
  );

  // fill links from the east edge to buffers at each slice column
  pre_top_fill u_fill0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .fill_valid (fill0_valid),
    .fill_ready (fill0_ready),
    .fill_frame (fill0_frame),
    .slice_valid(fill_slice_valid[0]),
    .slice_ready(fill_slice_ready[0]),
    .slice_frame(fill_slice_frame[0])
  );

  pre_top_fill u_fill1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .fill_valid (fill1_valid),
    .fill_ready (fill1_ready),
    .fill_frame (fill1_frame),
    .slice_valid(fill_slice_valid[1]),
    .slice_ready(fill_slice_ready[1]),
    .slice_frame(fill_slice_frame[1])
  );

  // register ring node on the ring clock
  pre_top_ring_node u_ring_node (
    .clk_ring          (clk_ring),
    .rst_n             (ring_rst_n),
    .core_in_reset     (ring_sees_core_reset),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .request_toggle    (request_toggle),
    .hold_write        (hold_write),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_ok    (acknowledge_ok),
    .acknowledge_rdata (acknowledge_rdata)
  );

  // register access and top registers on the core clock
  pre_top_ring_core u_ring_core (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .ring_in_reset     (core_sees_ring_reset),
    .request_toggle    (request_toggle),
    .hold_write        (hold_write),
    .hold_addr         (hold_addr),
    .hold_wdata        (hold_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .acknowledge_ok    (acknowledge_ok),
    .acknowledge_rdata (acknowledge_rdata),
    .reg_valid         (reg_valid),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_ok            (reg_ok),
    .reg_rdata         (reg_rdata),
    .status            (status),
    .hold_slices       (hold_slice_registers),
    .bist_write        (bist_write)
  );

  // tie the top's own chains low until the flow stitches them
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // slices: north row 0 to 3, south row 4 to 7, each from the west
  pre_slice u_slice0 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_rst_n[0]),
    .req_valid    (req_valid[0]),
    .req_ready    (req_ready[0]),
    .req_set      (req_set[0]),
    .req_tag      (req_tag[0]),
    .req_port     (req_port[0]),
    .req_host_tag (req_host_tag[0]),
    .rsp_valid    (rsp_valid[0]),
    .rsp_ready    (rsp_ready[0]),
    .rsp_port     (rsp_port[0]),
    .rsp_host_tag (rsp_host_tag[0]),
    .rsp_frame    (rsp_frame[0]),
    .rsp_hit      (rsp_hit[0]),
    .vic_valid    (vic_valid[0]),
    .vic_ready    (vic_ready[0]),
    .vic_frame    (vic_frame[0]),
    .vic_set      (vic_set[0]),
    .vic_tag      (vic_tag[0]),
    .vic_displaced(vic_displaced[0]),
    .vic_old_set  (vic_old_set[0]),
    .vic_old_tag  (vic_old_tag[0]),
    .fill0_valid  (fill_slice_valid[0][0]),
    .fill0_ready  (fill_slice_ready[0][0]),
    .fill0_frame  (fill_slice_frame[0][0]),
    .fill1_valid  (fill_slice_valid[1][0]),
    .fill1_ready  (fill_slice_ready[1][0]),
    .fill1_frame  (fill_slice_frame[1][0]),
    .reg_valid    (reg_valid[0]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[0]),
    .reg_ok       (reg_ok[0]),
    .reg_rdata    (reg_rdata[0]),
    .bist_start   (bist_start),
    .busy         (slice_busy[0]),
    .bist_done    (slice_done[0]),
    .bist_fail    (slice_fail[0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pre_slice u_slice1 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_rst_n[1]),
    .req_valid    (req_valid[1]),
    .req_ready    (req_ready[1]),
    .req_set      (req_set[1]),
    .req_tag      (req_tag[1]),
    .req_port     (req_port[1]),
    .req_host_tag (req_host_tag[1]),
    .rsp_valid    (rsp_valid[1]),
    .rsp_ready    (rsp_ready[1]),
    .rsp_port     (rsp_port[1]),
    .rsp_host_tag (rsp_host_tag[1]),
    .rsp_frame    (rsp_frame[1]),
    .rsp_hit      (rsp_hit[1]),
    .vic_valid    (vic_valid[1]),
    .vic_ready    (vic_ready[1]),
    .vic_frame    (vic_frame[1]),
    .vic_set      (vic_set[1]),
    .vic_tag      (vic_tag[1]),
    .vic_displaced(vic_displaced[1]),
    .vic_old_set  (vic_old_set[1]),
    .vic_old_tag  (vic_old_tag[1]),
    .fill0_valid  (fill_slice_valid[0][1]),
    .fill0_ready  (fill_slice_ready[0][1]),
    .fill0_frame  (fill_slice_frame[0][1]),
    .fill1_valid  (fill_slice_valid[1][1]),
    .fill1_ready  (fill_slice_ready[1][1]),
    .fill1_frame  (fill_slice_frame[1][1]),
    .reg_valid    (reg_valid[1]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[1]),
    .reg_ok       (reg_ok[1]),
    .reg_rdata    (reg_rdata[1]),
    .bist_start   (bist_start),
    .busy         (slice_busy[1]),
    .bist_done    (slice_done[1]),
    .bist_fail    (slice_fail[1]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pre_slice u_slice2 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_rst_n[2]),
    .req_valid    (req_valid[2]),
    .req_ready    (req_ready[2]),
    .req_set      (req_set[2]),
    .req_tag      (req_tag[2]),
    .req_port     (req_port[2]),
    .req_host_tag (req_host_tag[2]),
    .rsp_valid    (rsp_valid[2]),
    .rsp_ready    (rsp_ready[2]),
    .rsp_port     (rsp_port[2]),
    .rsp_host_tag (rsp_host_tag[2]),
    .rsp_frame    (rsp_frame[2]),
    .rsp_hit      (rsp_hit[2]),
    .vic_valid    (vic_valid[2]),
    .vic_ready    (vic_ready[2]),
    .vic_frame    (vic_frame[2]),
    .vic_set      (vic_set[2]),
    .vic_tag      (vic_tag[2]),
    .vic_displaced(vic_displaced[2]),
    .vic_old_set  (vic_old_set[2]),
    .vic_old_tag  (vic_old_tag[2]),
    .fill0_valid  (fill_slice_valid[0][2]),
    .fill0_ready  (fill_slice_ready[0][2]),
    .fill0_frame  (fill_slice_frame[0][2]),
    .fill1_valid  (fill_slice_valid[1][2]),
    .fill1_ready  (fill_slice_ready[1][2]),
    .fill1_frame  (fill_slice_frame[1][2]),
    .reg_valid    (reg_valid[2]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[2]),
    .reg_ok       (reg_ok[2]),
    .reg_rdata    (reg_rdata[2]),
    .bist_start   (bist_start),
    .busy         (slice_busy[2]),
    .bist_done    (slice_done[2]),
    .bist_fail    (slice_fail[2]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pre_slice u_slice3 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_rst_n[3]),
    .req_valid    (req_valid[3]),
    .req_ready    (req_ready[3]),
    .req_set      (req_set[3]),
    .req_tag      (req_tag[3]),
    .req_port     (req_port[3]),
    .req_host_tag (req_host_tag[3]),
    .rsp_valid    (rsp_valid[3]),
    .rsp_ready    (rsp_ready[3]),
    .rsp_port     (rsp_port[3]),
    .rsp_host_tag (rsp_host_tag[3]),
    .rsp_frame    (rsp_frame[3]),
    .rsp_hit      (rsp_hit[3]),
    .vic_valid    (vic_valid[3]),
    .vic_ready    (vic_ready[3]),
    .vic_frame    (vic_frame[3]),
    .vic_set      (vic_set[3]),
    .vic_tag      (vic_tag[3]),
    .vic_displaced(vic_displaced[3]),
    .vic_old_set  (vic_old_set[3]),
    .vic_old_tag  (vic_old_tag[3]),
    .fill0_valid  (fill_slice_valid[0][3]),
    .fill0_ready  (fill_slice_ready[0][3]),
    .fill0_frame  (fill_slice_frame[0][3]),
    .fill1_valid  (fill_slice_valid[1][3]),
    .fill1_ready  (fill_slice_ready[1][3]),
    .fill1_frame  (fill_slice_frame[1][3]),
    .reg_valid    (reg_valid[3]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[3]),
    .reg_ok       (reg_ok[3]),
    .reg_rdata    (reg_rdata[3]),
    .bist_start   (bist_start),
    .busy         (slice_busy[3]),
    .bist_done    (slice_done[3]),
    .bist_fail    (slice_fail[3]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pre_slice u_slice4 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_rst_n[4]),
    .req_valid    (req_valid[4]),
    .req_ready    (req_ready[4]),
    .req_set      (req_set[4]),
    .req_tag      (req_tag[4]),
    .req_port     (req_port[4]),
    .req_host_tag (req_host_tag[4]),
    .rsp_valid    (rsp_valid[4]),
    .rsp_ready    (rsp_ready[4]),
    .rsp_port     (rsp_port[4]),
    .rsp_host_tag (rsp_host_tag[4]),
    .rsp_frame    (rsp_frame[4]),
    .rsp_hit      (rsp_hit[4]),
    .vic_valid    (vic_valid[4]),
    .vic_ready    (vic_ready[4]),
    .vic_frame    (vic_frame[4]),
    .vic_set      (vic_set[4]),
    .vic_tag      (vic_tag[4]),
    .vic_displaced(vic_displaced[4]),
    .vic_old_set  (vic_old_set[4]),
    .vic_old_tag  (vic_old_tag[4]),
    .fill0_valid  (fill_slice_valid[0][4]),
    .fill0_ready  (fill_slice_ready[0][4]),
    .fill0_frame  (fill_slice_frame[0][4]),
    .fill1_valid  (fill_slice_valid[1][4]),
    .fill1_ready  (fill_slice_ready[1][4]),
    .fill1_frame  (fill_slice_frame[1][4]),
    .reg_valid    (reg_valid[4]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[4]),
    .reg_ok       (reg_ok[4]),
    .reg_rdata    (reg_rdata[4]),
    .bist_start   (bist_start),
    .busy         (slice_busy[4]),
    .bist_done    (slice_done[4]),
    .bist_fail    (slice_fail[4]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[4*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pre_slice u_slice5 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_rst_n[5]),
    .req_valid    (req_valid[5]),
    .req_ready    (req_ready[5]),
    .req_set      (req_set[5]),
    .req_tag      (req_tag[5]),
    .req_port     (req_port[5]),
    .req_host_tag (req_host_tag[5]),
    .rsp_valid    (rsp_valid[5]),
    .rsp_ready    (rsp_ready[5]),
    .rsp_port     (rsp_port[5]),
    .rsp_host_tag (rsp_host_tag[5]),
    .rsp_frame    (rsp_frame[5]),
    .rsp_hit      (rsp_hit[5]),
    .vic_valid    (vic_valid[5]),
    .vic_ready    (vic_ready[5]),
    .vic_frame    (vic_frame[5]),
    .vic_set      (vic_set[5]),
    .vic_tag      (vic_tag[5]),
    .vic_displaced(vic_displaced[5]),
    .vic_old_set  (vic_old_set[5]),
    .vic_old_tag  (vic_old_tag[5]),
    .fill0_valid  (fill_slice_valid[0][5]),
    .fill0_ready  (fill_slice_ready[0][5]),
    .fill0_frame  (fill_slice_frame[0][5]),
    .fill1_valid  (fill_slice_valid[1][5]),
    .fill1_ready  (fill_slice_ready[1][5]),
    .fill1_frame  (fill_slice_frame[1][5]),
    .reg_valid    (reg_valid[5]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[5]),
    .reg_ok       (reg_ok[5]),
    .reg_rdata    (reg_rdata[5]),
    .bist_start   (bist_start),
    .busy         (slice_busy[5]),
    .bist_done    (slice_done[5]),
    .bist_fail    (slice_fail[5]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[5*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pre_slice u_slice6 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_rst_n[6]),
    .req_valid    (req_valid[6]),
    .req_ready    (req_ready[6]),
    .req_set      (req_set[6]),
    .req_tag      (req_tag[6]),
    .req_port     (req_port[6]),
    .req_host_tag (req_host_tag[6]),
    .rsp_valid    (rsp_valid[6]),
    .rsp_ready    (rsp_ready[6]),
    .rsp_port     (rsp_port[6]),
    .rsp_host_tag (rsp_host_tag[6]),
    .rsp_frame    (rsp_frame[6]),
    .rsp_hit      (rsp_hit[6]),
    .vic_valid    (vic_valid[6]),
    .vic_ready    (vic_ready[6]),
    .vic_frame    (vic_frame[6]),
    .vic_set      (vic_set[6]),
    .vic_tag      (vic_tag[6]),
    .vic_displaced(vic_displaced[6]),
    .vic_old_set  (vic_old_set[6]),
    .vic_old_tag  (vic_old_tag[6]),
    .fill0_valid  (fill_slice_valid[0][6]),
    .fill0_ready  (fill_slice_ready[0][6]),
    .fill0_frame  (fill_slice_frame[0][6]),
    .fill1_valid  (fill_slice_valid[1][6]),
    .fill1_ready  (fill_slice_ready[1][6]),
    .fill1_frame  (fill_slice_frame[1][6]),
    .reg_valid    (reg_valid[6]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[6]),
    .reg_ok       (reg_ok[6]),
    .reg_rdata    (reg_rdata[6]),
    .bist_start   (bist_start),
    .busy         (slice_busy[6]),
    .bist_done    (slice_done[6]),
    .bist_fail    (slice_fail[6]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[6*SLICE_CHAINS +: SLICE_CHAINS])
  );

  pre_slice u_slice7 (
    .clk_core     (clk_core),
    .rst_core_n   (slice_rst_n[7]),
    .req_valid    (req_valid[7]),
    .req_ready    (req_ready[7]),
    .req_set      (req_set[7]),
    .req_tag      (req_tag[7]),
    .req_port     (req_port[7]),
    .req_host_tag (req_host_tag[7]),
    .rsp_valid    (rsp_valid[7]),
    .rsp_ready    (rsp_ready[7]),
    .rsp_port     (rsp_port[7]),
    .rsp_host_tag (rsp_host_tag[7]),
    .rsp_frame    (rsp_frame[7]),
    .rsp_hit      (rsp_hit[7]),
    .vic_valid    (vic_valid[7]),
    .vic_ready    (vic_ready[7]),
    .vic_frame    (vic_frame[7]),
    .vic_set      (vic_set[7]),
    .vic_tag      (vic_tag[7]),
    .vic_displaced(vic_displaced[7]),
    .vic_old_set  (vic_old_set[7]),
    .vic_old_tag  (vic_old_tag[7]),
    .fill0_valid  (fill_slice_valid[0][7]),
    .fill0_ready  (fill_slice_ready[0][7]),
    .fill0_frame  (fill_slice_frame[0][7]),
    .fill1_valid  (fill_slice_valid[1][7]),
    .fill1_ready  (fill_slice_ready[1][7]),
    .fill1_frame  (fill_slice_frame[1][7]),
    .reg_valid    (reg_valid[7]),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack[7]),
    .reg_ok       (reg_ok[7]),
    .reg_rdata    (reg_rdata[7]),
    .bist_start   (bist_start),
    .busy         (slice_busy[7]),
    .bist_done    (slice_done[7]),
    .bist_fail    (slice_fail[7]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out     (scan_out[7*SLICE_CHAINS +: SLICE_CHAINS])
  );

endmodule
