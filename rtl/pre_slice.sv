// Page-replacement slice

module pre_slice
  import pre_pkg::*;
  import pre_slice_pkg::*;
#(
  parameter int DIR_QUEUE_DEPTH = 6,
  parameter int NODE_QUEUE_DEPTH = 8,
  parameter int BUNDLE_QUEUE_DEPTH = 4,
  parameter int HIT_QUEUE_DEPTH = 8
) (
  input  logic                    clk_core,
  input  logic                    rst_core_n,

  // requests
  input  logic                    req_valid,
  output logic                    req_ready,
  input  logic [6:0]              req_set,
  input  logic [8:0]              req_tag,
  input  logic                    req_port,
  input  logic [11:0]             req_host_tag,

  // responses
  output logic                    rsp_valid,
  input  logic                    rsp_ready,
  output logic                    rsp_port,
  output logic [11:0]             rsp_host_tag,
  output logic [8:0]              rsp_frame,
  output logic                    rsp_hit,

  // victim records
  output logic                    vic_valid,
  input  logic                    vic_ready,
  output logic [8:0]              vic_frame,
  output logic [6:0]              vic_set,
  output logic [8:0]              vic_tag,
  output logic                    vic_displaced,
  output logic [6:0]              vic_old_set,
  output logic [8:0]              vic_old_tag,

  // fills
  input  logic                    fill0_valid,
  output logic                    fill0_ready,
  input  logic [8:0]              fill0_frame,
  input  logic                    fill1_valid,
  output logic                    fill1_ready,
  input  logic [8:0]              fill1_frame,

  // register bus
  input  logic                    reg_valid,
  input  logic                    reg_write,
  input  logic [3:0]              reg_addr,
  input  logic [15:0]             reg_wdata,
  output logic                    reg_ack,
  output logic                    reg_ok,
  output logic [15:0]             reg_rdata,

  // memory BIST and status
  input  logic                    bist_start,
  output logic                    busy,
  output logic                    bist_done,
  output logic                    bist_fail,

  // test
  input  logic                    test_mode,
  input  logic                    scan_en,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out
);

  // reset, registered at the pin
  logic                          core_rst_n;

  // reset of the policy state, also after a BIST run
  logic                          state_rst_n;
  logic                          gate_test_enable;
  logic                          initialising;
  logic [6:0]                    init_addr;
  logic                          drained;

  // BIST
  logic                          hold_requests;
  logic                          hold_fills;
  logic                          bist_select;
  logic [3:0]                    bist_dir_enable;
  logic [3:0]                    bist_dir_write;
  logic [6:0]                    bist_dir_addr;
  logic [63:0]                   bist_dir_wdata;
  logic [3:0]                    bist_node_enable;
  logic [3:0]                    bist_node_write;
  logic [7:0]                    bist_node_addr;
  logic [31:0]                   bist_node_wdata;
  logic                          bist_reinit;
  logic                          bist_running;

  // SRAM ports
  logic [3:0]                    dir_enable;
  logic [3:0]                    dir_write;
  logic [3:0][6:0]               dir_addr;
  logic [3:0][63:0]              dir_wdata;
  logic [3:0][63:0]              dir_rdata;
  logic [3:0]                    node_enable;
  logic [3:0]                    node_write;
  logic [3:0][7:0]               node_addr;
  logic [3:0][31:0]              node_wdata;
  logic [3:0][31:0]              node_rdata;

  // lookup and directory updates
  logic                          lookup_issue;
  logic [6:0]                    lookup_set;
  logic [7:0]                    patch_word_hit;
  logic [7:0]                    patch_tag_hit;
  way_t [7:0]                    patch_word;
  dir_update_t [2:0]             update;
  logic [3:0]                    report_valid;
  logic [3:0][1:0]               report_slot;
  logic [3:0][8:0]               report_tag;
  logic                          dir_room_one;
  logic                          dir_room_three;
  logic                          dir_idle;
  logic                          lookup_empty;

  // request at L3
  logic                          retire;
  logic                          l3_valid;
  logic [6:0]                    l3_set;
  logic [8:0]                    l3_tag;
  logic                          l3_port;
  logic [11:0]                   l3_host_tag;
  way_t [7:0]                    l3_word;
  logic                          l3_hit_any;
  logic [2:0]                    l3_hit_way;
  logic                          l3_hit_pending;
  logic                          l3_invalid_any;
  logic [2:0]                    l3_invalid_way;
  logic                          l3_ghost_any;
  logic [2:0]                    l3_ghost_way;
  way_t                          l3_hit_word;
  way_t                          l3_ghost_word;
  logic [7:0]                    l3_free_t1;
  logic [7:0]                    l3_free_t2;

  // policy
  logic [9:0]                    p;
  logic [9:0]                    p_up;
  logic [9:0]                    p_down;
  logic                          named_miss;
  logic                          named_b1;
  logic                          named_b2;
  logic                          p_load;
  logic [9:0]                    p_value;
  logic [9:0]                    t1_count;
  logic [9:0]                    t2_count;
  logic [9:0]                    b1_count;
  logic [9:0]                    b2_count;
  logic                          decide_idle;

  // sequencer
  bundle_t                       bundle;
  logic                          prefetch_valid;
  logic [9:0]                    prefetch_node;
  logic                          drop_word_ready;
  logic                          bundle_write;
  node_t                         prefetch_word;
  logic                          seq_room;
  logic                          seq_hit_room;
  logic                          seq_empty;
  ptr_t [3:0]                    tail;
  node_t [3:0]                   tail_word;
  logic [3:0]                    tail_valid;
  logic [9:0]                    free_top;
  logic                          free_valid;
  logic                          seq_drained;

  // victim walk
  logic                          tail_pending_t1;
  logic                          tail_pending_t2;
  logic                          walk_start;
  logic [1:0]                    walk_first;
  logic                          walk_second;
  logic                          walk_clear;
  logic                          walk_busy;
  logic                          walk_done;
  logic [1:0]                    walk_list;
  logic [9:0]                    walk_node;
  node_t                         walk_word;
  logic                          walk_read;
  logic [9:0]                    walk_read_node;
  logic                          walk_data_valid;
  node_t                         walk_data;

  // pending fills
  logic [PENDING_FILLS-1:0]      entry_valid;
  logic [PENDING_FILLS-1:0][8:0] entry_frame;
  logic [5:0]                    pend_count;
  logic [5:0]                    pend_count_t1;
  logic [5:0]                    pend_count_t2;
  logic                          pend_retiring_t1;
  logic                          pend_retiring_t2;
  logic [5:0]                    pend_limit;
  logic                          alloc_valid;
  logic [8:0]                    alloc_frame;
  logic                          alloc_t2;
  logic                          promote_valid;
  logic [8:0]                    promote_frame;
  logic                          fills_idle;

  // events
  logic                          ev_hit;
  logic                          ev_pending_hit;
  logic                          ev_miss;
  logic                          ev_ghost_hit;
  logic                          ev_eviction;
  logic                          ev_wait;
  logic [1:0]                    ev_fill;
  logic [1:0]                    ev_stray;

  // Register the reset at the pin, because it fans out to every register of the slice and would
  // otherwise take most of the cycle from the top's reset register.
  always_ff @(posedge clk_core) begin
    core_rst_n <= rst_core_n;
  end

  assign state_rst_n = core_rst_n & ~bist_reinit;
  assign gate_test_enable = test_mode & scan_en;

  // clear the directory after reset and after BIST
  always_ff @(posedge clk_core) begin
    if (!state_rst_n) begin
      initialising <= 1'b1;
      init_addr <= '0;
    end else if (initialising) begin
      init_addr <= init_addr + 7'd1;
      if (init_addr == 7'd127) begin
        initialising <= 1'b0;
      end
    end
  end

  assign busy = initialising | bist_running;
  assign fill0_ready = ~initialising & ~hold_fills;
  assign fill1_ready = ~initialising & ~hold_fills;

  assign drained = lookup_empty & decide_idle & (pend_count == 6'd0) & fills_idle & dir_idle & seq_drained
                 & ~walk_busy;

  pre_slice_lookup u_lookup (
    .clk           (clk_core),
    .rst_n         (state_rst_n),
    .accept_enable (~initialising & ~hold_requests),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_set       (req_set),
    .req_tag       (req_tag),
    .req_port      (req_port),
    .req_host_tag  (req_host_tag),
    .lookup_issue  (lookup_issue),
    .lookup_set    (lookup_set),
    .patch_word_hit(patch_word_hit),
    .patch_tag_hit (patch_tag_hit),
    .patch_word    (patch_word),
    .sram_rdata    (dir_rdata),
    .update        (update),
    .entry_valid   (entry_valid),
    .entry_frame   (entry_frame),
    .retire        (retire),
    .l3_valid      (l3_valid),
    .l3_set        (l3_set),
    .l3_tag        (l3_tag),
    .l3_port       (l3_port),
    .l3_host_tag   (l3_host_tag),
    .l3_word       (l3_word),
    .l3_hit_any    (l3_hit_any),
    .l3_hit_way    (l3_hit_way),
    .l3_hit_pending(l3_hit_pending),
    .l3_invalid_any(l3_invalid_any),
    .l3_invalid_way(l3_invalid_way),
    .l3_ghost_any  (l3_ghost_any),
    .l3_ghost_way  (l3_ghost_way),
    .l3_hit_word   (l3_hit_word),
    .l3_ghost_word (l3_ghost_word),
    .l3_free_t1    (l3_free_t1),
    .l3_free_t2    (l3_free_t2),
    .empty         (lookup_empty)
  );

  pre_slice_dir_update #(
    .DEPTH(DIR_QUEUE_DEPTH)
  ) u_dir_update (
    .clk           (clk_core),
    .rst_n         (state_rst_n),
    .update        (update),
    .lookup_issue  (lookup_issue),
    .lookup_set    (lookup_set),
    .init_write    (initialising),
    .init_addr     (init_addr),
    .patch_word_hit(patch_word_hit),
    .patch_tag_hit (patch_tag_hit),
    .patch_word    (patch_word),
    .sram_enable   (dir_enable),
    .sram_write    (dir_write),
    .sram_addr     (dir_addr),
    .sram_wdata    (dir_wdata),
    .sram_rdata    (dir_rdata),
    .report_valid  (report_valid),
    .report_slot   (report_slot),
    .report_tag    (report_tag),
    .room_one      (dir_room_one),
    .room_three    (dir_room_three),
    .idle          (dir_idle)
  );

  pre_slice_decide u_decide (
    .clk            (clk_core),
    .rst_n          (state_rst_n),
    .l3_valid       (l3_valid),
    .l3_set         (l3_set),
    .l3_tag         (l3_tag),
    .l3_port        (l3_port),
    .l3_host_tag    (l3_host_tag),
    .l3_word        (l3_word),
    .l3_hit_any     (l3_hit_any),
    .l3_hit_way     (l3_hit_way),
    .l3_hit_pending (l3_hit_pending),
    .l3_invalid_any (l3_invalid_any),
    .l3_invalid_way (l3_invalid_way),
    .l3_ghost_any   (l3_ghost_any),
    .l3_ghost_way   (l3_ghost_way),
    .l3_hit_word    (l3_hit_word),
    .l3_ghost_word  (l3_ghost_word),
    .l3_free_t1     (l3_free_t1),
    .l3_free_t2     (l3_free_t2),
    .retire         (retire),
    .p_up           (p_up),
    .p_down         (p_down),
    .named_miss     (named_miss),
    .named_b1       (named_b1),
    .named_b2       (named_b2),
    .p_load         (p_load),
    .p_value        (p_value),
    .t1_count       (t1_count),
    .t2_count       (t2_count),
    .b1_count       (b1_count),
    .b2_count       (b2_count),
    .seq_room       (seq_room),
    .seq_hit_room   (seq_hit_room),
    .seq_empty      (seq_empty),
    .tail           (tail),
    .tail_word      (tail_word),
    .tail_valid     (tail_valid),
    .free_top       (free_top),
    .free_valid     (free_valid),
    .drop_word_ready(drop_word_ready),
    .prefetch_word  (prefetch_word),
    .prefetch_valid (prefetch_valid),
    .prefetch_node  (prefetch_node),
    .bundle_write   (bundle_write),
    .bundle         (bundle),
    .tail_pending_t1(tail_pending_t1),
    .tail_pending_t2(tail_pending_t2),
    .walk_busy      (walk_busy),
    .walk_done      (walk_done),
    .walk_list      (walk_list),
    .walk_node      (walk_node),
    .walk_word      (walk_word),
    .walk_start     (walk_start),
    .walk_first     (walk_first),
    .walk_second    (walk_second),
    .walk_clear     (walk_clear),
    .pend_count     (pend_count),
    .pend_count_t1  (pend_count_t1),
    .pend_count_t2  (pend_count_t2),
    .pend_retiring_t1(pend_retiring_t1),
    .pend_retiring_t2(pend_retiring_t2),
    .pend_limit     (pend_limit),
    .alloc_valid    (alloc_valid),
    .alloc_frame    (alloc_frame),
    .alloc_t2       (alloc_t2),
    .promote_valid  (promote_valid),
    .promote_frame  (promote_frame),
    .dir_room_one   (dir_room_one),
    .dir_room_three (dir_room_three),
    .update         (update),
    .report_valid   (report_valid),
    .report_slot    (report_slot),
    .report_tag     (report_tag),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_port       (rsp_port),
    .rsp_host_tag   (rsp_host_tag),
    .rsp_frame      (rsp_frame),
    .rsp_hit        (rsp_hit),
    .vic_valid      (vic_valid),
    .vic_ready      (vic_ready),
    .vic_frame      (vic_frame),
    .vic_set        (vic_set),
    .vic_tag        (vic_tag),
    .vic_displaced  (vic_displaced),
    .vic_old_set    (vic_old_set),
    .vic_old_tag    (vic_old_tag),
    .ev_hit         (ev_hit),
    .ev_pending_hit (ev_pending_hit),
    .ev_miss        (ev_miss),
    .ev_ghost_hit   (ev_ghost_hit),
    .ev_eviction    (ev_eviction),
    .ev_wait        (ev_wait),
    .idle           (decide_idle)
  );

  pre_slice_target u_target (
    .clk       (clk_core),
    .rst_n     (state_rst_n),
    .t1_count  (t1_count),
    .b1_count  (b1_count),
    .b2_count  (b2_count),
    .p_load    (p_load),
    .p_value   (p_value),
    .p         (p),
    .p_up      (p_up),
    .p_down    (p_down),
    .named_miss(named_miss),
    .named_b1  (named_b1),
    .named_b2  (named_b2)
  );

  pre_slice_sequencer #(
    .BUNDLES   (BUNDLE_QUEUE_DEPTH),
    .HIT_DEPTH (HIT_QUEUE_DEPTH),
    .BANK_DEPTH(NODE_QUEUE_DEPTH)
  ) u_sequencer (
    .clk            (clk_core),
    .rst_n          (state_rst_n),
    .prefetch_valid (prefetch_valid),
    .prefetch_node  (prefetch_node),
    .drop_word_ready(drop_word_ready),
    .prefetch_word  (prefetch_word),
    .bundle_write   (bundle_write),
    .bundle         (bundle),
    .room           (seq_room),
    .hit_room       (seq_hit_room),
    .empty          (seq_empty),
    .tail           (tail),
    .tail_word      (tail_word),
    .tail_valid     (tail_valid),
    .free_top_id    (free_top),
    .free_valid     (free_valid),
    .walk_read      (walk_read),
    .walk_node      (walk_read_node),
    .walk_data_valid(walk_data_valid),
    .walk_data      (walk_data),
    .bank_enable    (node_enable),
    .bank_write     (node_write),
    .bank_addr      (node_addr),
    .bank_wdata     (node_wdata),
    .bank_rdata     (node_rdata),
    .drained        (seq_drained)
  );

  pre_slice_victim u_victim (
    .clk            (clk_core),
    .rst_n          (state_rst_n),
    .tail           (tail),
    .tail_word      (tail_word),
    .entry_valid    (entry_valid),
    .entry_frame    (entry_frame),
    .tail_pending_t1(tail_pending_t1),
    .tail_pending_t2(tail_pending_t2),
    .walk_start     (walk_start),
    .walk_first     (walk_first),
    .walk_second    (walk_second),
    .walk_clear     (walk_clear),
    .walk_busy      (walk_busy),
    .walk_done      (walk_done),
    .walk_list      (walk_list),
    .walk_node      (walk_node),
    .walk_word      (walk_word),
    .walk_read      (walk_read),
    .walk_read_node (walk_read_node),
    .walk_data_valid(walk_data_valid),
    .walk_data      (walk_data)
  );

  pre_slice_pending u_pending (
    .clk          (clk_core),
    .rst_n        (state_rst_n),
    .test_enable  (gate_test_enable),
    .alloc_valid  (alloc_valid),
    .alloc_frame  (alloc_frame),
    .alloc_t2     (alloc_t2),
    .promote_valid(promote_valid),
    .promote_frame(promote_frame),
    .fill0_take   (fill0_valid & fill0_ready),
    .fill0_frame  (fill0_frame),
    .fill1_take   (fill1_valid & fill1_ready),
    .fill1_frame  (fill1_frame),
    .entry_valid  (entry_valid),
    .entry_frame  (entry_frame),
    .count        (pend_count),
    .count_t1     (pend_count_t1),
    .count_t2     (pend_count_t2),
    .retiring_t1  (pend_retiring_t1),
    .retiring_t2  (pend_retiring_t2),
    .ev_fill      (ev_fill),
    .ev_stray     (ev_stray),
    .fills_idle   (fills_idle)
  );

  pre_slice_bist u_bist (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .start        (bist_start),
    .drained      (drained),
    .hold_requests(hold_requests),
    .hold_fills   (hold_fills),
    .bist_select  (bist_select),
    .dir_enable   (bist_dir_enable),
    .dir_write    (bist_dir_write),
    .dir_addr     (bist_dir_addr),
    .dir_wdata    (bist_dir_wdata),
    .dir_rdata    (dir_rdata),
    .node_enable  (bist_node_enable),
    .node_write   (bist_node_write),
    .node_addr    (bist_node_addr),
    .node_wdata   (bist_node_wdata),
    .node_rdata   (node_rdata),
    .reinit       (bist_reinit),
    .running      (bist_running),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  pre_slice_regs u_regs (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_ok        (reg_ok),
    .reg_rdata     (reg_rdata),
    .initialising  (initialising),
    .bist_running  (bist_running),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail),
    .target        (p),
    .t1_count      (t1_count),
    .t2_count      (t2_count),
    .b1_count      (b1_count),
    .b2_count      (b2_count),
    .pending_count (pend_count),
    .ev_hit        (ev_hit),
    .ev_pending_hit(ev_pending_hit),
    .ev_miss       (ev_miss),
    .ev_ghost_hit  (ev_ghost_hit),
    .ev_eviction   (ev_eviction),
    .ev_fill       (ev_fill),
    .ev_stray      (ev_stray),
    .ev_wait       (ev_wait),
    .test_mode     (gate_test_enable),
    .pend_limit    (pend_limit)
  );

  // directory SRAMs: SRAM k holds ways 2k and 2k+1
  for (genvar k = 0; k < 4; k++) begin : g_dir
    pre_sram_dir u_dir (
      .clk        (clk_core),
      .enable     (dir_enable[k]),
      .write      (dir_write[k]),
      .addr       (dir_addr[k]),
      .wdata      (dir_wdata[k]),
      .rdata      (dir_rdata[k]),
      .bist_select(bist_select),
      .bist_enable(bist_dir_enable[k]),
      .bist_write (bist_dir_write[k]),
      .bist_addr  (bist_dir_addr),
      .bist_wdata (bist_dir_wdata)
    );
  end

  // node banks: bank k holds nodes with node[1:0] = k
  for (genvar k = 0; k < 4; k++) begin : g_node
    pre_sram_node u_node (
      .clk        (clk_core),
      .enable     (node_enable[k]),
      .write      (node_write[k]),
      .addr       (node_addr[k]),
      .wdata      (node_wdata[k]),
      .rdata      (node_rdata[k]),
      .bist_select(bist_select),
      .bist_enable(bist_node_enable[k]),
      .bist_write (bist_node_write[k]),
      .bist_addr  (bist_node_addr),
      .bist_wdata (bist_node_wdata)
    );
  end

  // chains are stitched after synthesis, so the RTL leaves scan_in open and drives scan_out low
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLICE_CHAINS-1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */
  assign scan_unused = scan_in;
  assign scan_out = '0;

endmodule
