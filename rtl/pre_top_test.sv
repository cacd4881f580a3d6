// Reset, BIST and status control

module pre_top_test
  import pre_pkg::*;
(
  input  logic              clk_core,
  input  logic              clk_ring,
  input  logic              rst_core_pin_n,
  input  logic              rst_ring_pin_n,
  input  logic              test_mode,
  input  logic              bist_en,

  // synchronised resets
  output logic              core_rst_n,
  output logic              ring_rst_n,
  output logic [SLICES-1:0] slice_rst_n,
  output logic              core_sees_ring_reset,
  output logic              ring_sees_core_reset,

  // BIST control
  input  logic              bist_write,
  input  logic              request_path_empty,
  input  logic [SLICES-1:0] slice_busy,
  input  logic [SLICES-1:0] slice_done,
  input  logic [SLICES-1:0] slice_fail,
  output logic              slice_bist_start,
  output logic              block_requests,
  output logic              hold_slice_registers,
  output logic              bist_done,
  output logic              bist_fail,
  output logic [3:0]        status
);

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_BLOCK,
    BIST_DRAIN,
    BIST_STARTED
  } bist_state_t;

  logic              core_sync_n;
  logic              ring_sync_n;
  logic              core_in_ring_n;
  logic              ring_in_core_n;
  logic [SLICES-1:0] slice_reset_q;
  logic              bist_level;
  logic              bist_level_q;
  logic              bist_request;
  bist_state_t       bist_state_q;
  logic              start_q;
  logic              path_empty_q;
  logic              busy_any_q;
  logic [SLICES-1:0] busy_q;
  logic [SLICES-1:0] done_q;
  logic [SLICES-1:0] in_bist_q;
  logic              initialising_q;
  logic              done_all_q;
  logic              fail_any_q;
  logic              bist_starting;

  // synchronise each pin reset in its own domain
  pre_sync u_core_reset_sync (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (rst_core_pin_n),
    .q    (core_sync_n)
  );

  pre_sync u_ring_reset_sync (
    .clk  (clk_ring),
    .rst_n(1'b1),
    .d    (rst_ring_pin_n),
    .q    (ring_sync_n)
  );

  // carry each synchronised reset into the other domain
  pre_sync u_core_reset_to_ring (
    .clk  (clk_ring),
    .rst_n(1'b1),
    .d    (core_sync_n),
    .q    (core_in_ring_n)
  );

  pre_sync u_ring_reset_to_core (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (ring_sync_n),
    .q    (ring_in_core_n)
  );

  // hold every reset inactive in test mode
  assign core_rst_n = core_sync_n || test_mode;
  assign ring_rst_n = ring_sync_n || test_mode;
  assign core_sees_ring_reset = !(ring_in_core_n || test_mode);
  assign ring_sees_core_reset = !(core_in_ring_n || test_mode);

  // retime the slice resets at the slice columns
  // Each copy is kept, since synthesis would otherwise merge the eight equal registers into one that drives
  // every slice across the die.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice_reset
    (* keep *)
    always_ff @(posedge clk_core) begin
      slice_reset_q[slice] <= core_rst_n;
    end
  end

  assign slice_rst_n = slice_reset_q | {SLICES{test_mode}};

  // detect a rising edge of bist_en
  pre_sync u_bist_sync (
    .clk  (clk_core),
    .rst_n(1'b1),
    .d    (bist_en),
    .q    (bist_level)
  );

  always_ff @(posedge clk_core) begin
    bist_level_q <= bist_level;
  end

  assign bist_request = (bist_level && !bist_level_q) || bist_write;

  // register the slice state at the spine
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      busy_any_q <= 1'b1;
      busy_q <= '1;
      done_q <= '0;
      done_all_q <= 1'b0;
      fail_any_q <= 1'b0;
      path_empty_q <= 1'b0;
    end else begin
      busy_any_q <= |slice_busy;
      busy_q <= slice_busy;
      done_q <= slice_done;
      done_all_q <= &slice_done;
      fail_any_q <= |slice_fail;
      path_empty_q <= request_path_empty;
    end
  end

  // Drain the top's request path before the slices get bist_start, because a
  // request still in the top would reach its slice only after the test. Host
  // requests stay blocked until the slices report busy.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      bist_state_q <= BIST_IDLE;
      start_q <= 1'b0;
    end else begin
      start_q <= 1'b0;
      case (bist_state_q)
        BIST_IDLE: begin
          if (bist_request && !(|in_bist_q)) begin
            bist_state_q <= BIST_BLOCK;
          end
        end
        // A host port may accept a request at the edge that leaves IDLE, after path_empty_q was sampled, so
        // wait one cycle for a sample that sees it.
        BIST_BLOCK: begin
          bist_state_q <= BIST_DRAIN;
        end
        BIST_DRAIN: begin
          if (path_empty_q && !busy_any_q) begin
            start_q <= 1'b1;
            bist_state_q <= BIST_STARTED;
          end
        end
        BIST_STARTED: begin
          if (busy_any_q) begin
            bist_state_q <= BIST_IDLE;
          end
        end
        default: begin
          bist_state_q <= BIST_IDLE;
        end
      endcase
    end
  end

  assign slice_bist_start = start_q;
  assign bist_starting = bist_state_q != BIST_IDLE;
  assign block_requests = busy_any_q || bist_starting;
  assign hold_slice_registers = bist_starting;

  // mark a slice initialising while it is busy outside its BIST run
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      in_bist_q <= '0;
      initialising_q <= 1'b1;
    end else begin
      in_bist_q <= start_q ? '1 : (in_bist_q & ~(slice_done & ~done_q));
      initialising_q <= |(busy_q & ~in_bist_q);
    end
  end

  // hide the last run's result from the start until the slices report busy
  assign bist_done = done_all_q && !bist_starting;
  assign bist_fail = fail_any_q && !bist_starting;
  assign status = {initialising_q, bist_fail, bist_done, busy_any_q || bist_starting};

endmodule
