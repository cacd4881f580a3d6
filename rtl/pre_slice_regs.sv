// Slice register node

module pre_slice_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  // CONFIG has no bits 14 to 6
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ack,
  output logic        reg_ok,
  output logic [15:0] reg_rdata,
  input  logic        initialising,
  input  logic        bist_running,
  input  logic        bist_done,
  input  logic        bist_fail,
  input  logic [9:0]  target,
  input  logic [9:0]  t1_count,
  input  logic [9:0]  t2_count,
  input  logic [9:0]  b1_count,
  input  logic [9:0]  b2_count,
  input  logic [5:0]  pending_count,
  input  logic        ev_hit,
  input  logic        ev_pending_hit,
  input  logic        ev_miss,
  input  logic        ev_ghost_hit,
  input  logic        ev_eviction,
  input  logic [1:0]  ev_fill,
  input  logic [1:0]  ev_stray,
  input  logic        ev_wait,
  input  logic        test_mode,
  output logic [5:0]  pend_limit
);

  localparam logic [5:0] LIMIT_MAX = 6'(pre_pkg::PENDING_FILLS);

  localparam logic [3:0] ADDR_CONFIG = 4'h0;
  localparam logic [3:0] ADDR_STATUS = 4'h1;
  localparam logic [3:0] ADDR_TARGET = 4'h2;
  localparam logic [3:0] ADDR_T1_COUNT = 4'h3;
  localparam logic [3:0] ADDR_T2_COUNT = 4'h4;
  localparam logic [3:0] ADDR_B1_COUNT = 4'h5;
  localparam logic [3:0] ADDR_B2_COUNT = 4'h6;
  localparam logic [3:0] ADDR_PENDING = 4'h7;
  localparam logic [3:0] ADDR_HITS = 4'h8;
  localparam logic [3:0] ADDR_PENDING_HITS = 4'h9;
  localparam logic [3:0] ADDR_MISSES = 4'hA;
  localparam logic [3:0] ADDR_GHOST_HITS = 4'hB;
  localparam logic [3:0] ADDR_EVICTIONS = 4'hC;
  localparam logic [3:0] ADDR_FILLS = 4'hD;
  localparam logic [3:0] ADDR_STRAY_FILLS = 4'hE;

  logic        access_valid;
  logic        access_write;
  logic [3:0]  access_addr;
  logic        access_clear;
  logic [5:0]  access_limit;
  logic        access_ok;

  logic        config_write;
  logic [5:0]  config_limit;
  logic [5:0]  written_limit;
  logic        clear;
  logic [15:0] read_data;

  logic        event_hit;
  logic        event_pending_hit;
  logic        event_miss;
  logic        event_ghost_hit;
  logic        event_eviction;
  logic [1:0]  event_fill;
  logic [1:0]  event_stray;
  logic        event_wait;
  logic [1:0]  fill_step;
  logic [1:0]  stray_step;

  logic        counter_enable;
  logic        counter_clk;
  logic [15:0] count_hits;
  logic [15:0] count_pending_hits;
  logic [15:0] count_misses;
  logic [15:0] count_ghost_hits;
  logic [15:0] count_evictions;
  logic [15:0] count_fills;
  logic [15:0] count_stray_fills;
  logic [15:0] count_waits;

  // Timing: reg_valid is sampled at edge t, the answer is registered at edge t+1, so reg_ack is high in the cycle after t+1.

  // take the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_addr <= 4'd0;
      access_clear <= 1'b0;
      access_limit <= 6'd0;
      access_ok <= 1'b0;
    end else begin
      access_valid <= reg_valid;
      access_write <= reg_write;
      access_addr <= reg_addr;
      access_clear <= reg_wdata[15];
      access_limit <= reg_wdata[5:0];
      access_ok <= ~initialising & ~bist_running;
    end
  end

  // write CONFIG
  // A limit of 0 is stored as 1 and reads back as 1. A limit above the table size reads back as written.
  assign config_write = access_valid & access_write & access_ok & (access_addr == ADDR_CONFIG);
  assign clear = config_write & access_clear;
  assign written_limit = (access_limit == 6'd0) ? 6'd1 : access_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_limit <= LIMIT_MAX;
      pend_limit <= LIMIT_MAX;
    end else if (config_write) begin
      config_limit <= written_limit;
      pend_limit <= (written_limit > LIMIT_MAX) ? LIMIT_MAX : written_limit;
    end
  end

  // select the read data
  always_comb begin
    case (access_addr)
      ADDR_CONFIG: read_data = {10'd0, config_limit};
      ADDR_STATUS: read_data = {12'd0, bist_fail, bist_done, bist_running, initialising};
      ADDR_TARGET: read_data = {6'd0, target};
      ADDR_T1_COUNT: read_data = {6'd0, t1_count};
      ADDR_T2_COUNT: read_data = {6'd0, t2_count};
      ADDR_B1_COUNT: read_data = {6'd0, b1_count};
      ADDR_B2_COUNT: read_data = {6'd0, b2_count};
      ADDR_PENDING: read_data = {10'd0, pending_count};
      ADDR_HITS: read_data = count_hits;
      ADDR_PENDING_HITS: read_data = count_pending_hits;
      ADDR_MISSES: read_data = count_misses;
      ADDR_GHOST_HITS: read_data = count_ghost_hits;
      ADDR_EVICTIONS: read_data = count_evictions;
      ADDR_FILLS: read_data = count_fills;
      ADDR_STRAY_FILLS: read_data = count_stray_fills;
      default: read_data = count_waits;
    endcase
  end

  // answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_ok <= 1'b0;
      reg_rdata <= 16'd0;
    end else begin
      reg_ack <= access_valid;
      reg_ok <= access_ok;
      reg_rdata <= read_data;
    end
  end

  // register the events
  // The core's event pulses come from its decision logic, so they are registered here before they reach the
  // counter adders and the clock gate enable.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_hit <= 1'b0;
      event_pending_hit <= 1'b0;
      event_miss <= 1'b0;
      event_ghost_hit <= 1'b0;
      event_eviction <= 1'b0;
      event_fill <= 2'd0;
      event_stray <= 2'd0;
      event_wait <= 1'b0;
    end else begin
      event_hit <= ev_hit;
      event_pending_hit <= ev_pending_hit;
      event_miss <= ev_miss;
      event_ghost_hit <= ev_ghost_hit;
      event_eviction <= ev_eviction;
      event_fill <= ev_fill;
      event_stray <= ev_stray;
      event_wait <= ev_wait;
    end
  end

  assign fill_step = {1'b0, event_fill[0]} + {1'b0, event_fill[1]};
  assign stray_step = {1'b0, event_stray[0]} + {1'b0, event_stray[1]};

  // gate the counter clock
  assign counter_enable = ~rst_n | clear | event_hit | event_pending_hit | event_miss | event_ghost_hit
                        | event_eviction | (|event_fill) | (|event_stray) | event_wait;

  pre_clock_gate u_counter_gate (
    .clk        (clk),
    .enable     (counter_enable),
    .test_enable(test_mode),
    .gated_clk  (counter_clk)
  );

  // count
  always_ff @(posedge counter_clk) begin
    if (!rst_n) begin
      count_hits <= 16'd0;
      count_pending_hits <= 16'd0;
      count_misses <= 16'd0;
      count_ghost_hits <= 16'd0;
      count_evictions <= 16'd0;
      count_fills <= 16'd0;
      count_stray_fills <= 16'd0;
      count_waits <= 16'd0;
    end else if (clear) begin
      count_hits <= 16'd0;
      count_pending_hits <= 16'd0;
      count_misses <= 16'd0;
      count_ghost_hits <= 16'd0;
      count_evictions <= 16'd0;
      count_fills <= 16'd0;
      count_stray_fills <= 16'd0;
      count_waits <= 16'd0;
    end else begin
      count_hits <= count_hits + {15'd0, event_hit};
      count_pending_hits <= count_pending_hits + {15'd0, event_pending_hit};
      count_misses <= count_misses + {15'd0, event_miss};
      count_ghost_hits <= count_ghost_hits + {15'd0, event_ghost_hit};
      count_evictions <= count_evictions + {15'd0, event_eviction};
      count_fills <= count_fills + {14'd0, fill_step};
      count_stray_fills <= count_stray_fills + {14'd0, stray_step};
      count_waits <= count_waits + {15'd0, event_wait};
    end
  end

endmodule
