// Slice memory BIST

module pre_slice_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic             drained,
  output logic             hold_requests,
  output logic             hold_fills,
  output logic             bist_select,
  output logic [3:0]       dir_enable,
  output logic [3:0]       dir_write,
  output logic [6:0]       dir_addr,
  output logic [63:0]      dir_wdata,
  input  logic [3:0][63:0] dir_rdata,
  output logic [3:0]       node_enable,
  output logic [3:0]       node_write,
  output logic [7:0]       node_addr,
  output logic [31:0]      node_wdata,
  input  logic [3:0][31:0] node_rdata,
  output logic             reinit,
  output logic             running,
  output logic             done,
  output logic             fail
);

  typedef enum logic [2:0] {
    PHASE_IDLE    = 3'd0,
    PHASE_SETTLE  = 3'd1,
    PHASE_DRAIN   = 3'd2,
    PHASE_FENCE   = 3'd3,
    PHASE_MARCH   = 3'd4,
    PHASE_COMPARE = 3'd5,
    PHASE_COLLECT = 3'd6,
    PHASE_REINIT  = 3'd7
  } phase_t;

  // March C- elements, with a checker read between the first two
  localparam logic [2:0] ELEMENT_W0    = 3'd0;
  localparam logic [2:0] ELEMENT_CHECK = 3'd1;
  localparam logic [2:0] ELEMENT_LAST  = 3'd6;
  localparam logic [2:0] ELEMENT_DOWN  = 3'd4;

  phase_t      phase;
  logic        march;
  logic        march_end;

  logic [2:0]  element;
  logic [7:0]  address;
  logic        access_write;
  logic        access_data;

  logic        element_down;
  logic        element_pair;
  logic        element_last_address;
  logic [2:0]  element_next;

  logic        check_dir;
  logic        check_node;
  logic        check_data;
  logic        check_inverted;

  logic [3:0][63:0] dir_difference;
  logic [3:0][31:0] node_difference;
  logic [3:0]  dir_error;
  logic [3:0]  node_error;
  logic [7:0]  error;
  logic        mismatch_seen;

  // phase sequence
  // Drained is first trusted in the second cycle after start, so a request taken at the start edge has reached the
  // pipeline. The fence cycle lets the core's last SRAM access finish before the test takes the SRAM ports.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_SETTLE;
          end
        end
        PHASE_SETTLE: begin
          phase <= PHASE_DRAIN;
        end
        PHASE_DRAIN: begin
          if (drained) begin
            phase <= PHASE_FENCE;
          end
        end
        PHASE_FENCE: begin
          phase <= PHASE_MARCH;
        end
        PHASE_MARCH: begin
          if (march_end) begin
            phase <= PHASE_COMPARE;
          end
        end
        PHASE_COMPARE: begin
          phase <= PHASE_COLLECT;
        end
        PHASE_COLLECT: begin
          phase <= PHASE_REINIT;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  assign running = phase != PHASE_IDLE;
  assign hold_requests = running;
  assign hold_fills = phase >= PHASE_FENCE;
  assign march = phase == PHASE_MARCH;
  assign bist_select = march | (phase == PHASE_COMPARE) | (phase == PHASE_COLLECT);
  assign reinit = phase == PHASE_REINIT;

  // element decode
  assign element_down = element >= ELEMENT_DOWN;
  assign element_pair = (element != ELEMENT_W0) & (element != ELEMENT_CHECK) & (element != ELEMENT_LAST);
  assign element_last_address = (element == ELEMENT_CHECK) | (element_down ? (address == 8'd0) : (address == 8'd255));
  assign element_next = element + 3'd1;
  assign march_end = (element == ELEMENT_LAST) & element_last_address;

  // step through addresses and elements
  // The data bit is the write value for a write and the expected value for a read. Reads expect element[0], and
  // the writes of (r, w) pairs store its inverse.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      element <= ELEMENT_W0;
      address <= 8'd0;
      access_write <= 1'b1;
      access_data <= 1'b0;
    end else if (!march || march_end) begin
      element <= ELEMENT_W0;
      address <= 8'd0;
      access_write <= 1'b1;
      access_data <= 1'b0;
    end else if (element_pair && !access_write) begin
      access_write <= 1'b1;
      access_data <= ~element[0];
    end else if (!element_last_address) begin
      address <= element_down ? address - 8'd1 : address + 8'd1;
      access_write <= element == ELEMENT_W0;
      access_data <= element[0];
    end else begin
      element <= element_next;
      address <= (element_next >= ELEMENT_DOWN) ? 8'd255 : 8'd0;
      access_write <= 1'b0;
      access_data <= element_next[0];
    end
  end

  // drive the wrappers' test ports
  // The directory SRAMs have 128 words, so they sit idle while address[7] is set.
  assign node_enable = {4{march}};
  assign node_write = {4{march & access_write}};
  assign node_addr = address;
  assign node_wdata = {32{access_data}};
  assign dir_enable = {4{march & ~address[7]}};
  assign dir_write = {4{march & ~address[7] & access_write}};
  assign dir_addr = address[6:0];
  assign dir_wdata = {64{access_data}};

  // expected value for the read data of the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_node <= 1'b0;
      check_dir <= 1'b0;
      check_data <= 1'b0;
      check_inverted <= 1'b0;
    end else begin
      check_node <= march & ~access_write;
      check_dir <= march & ~access_write & ~address[7];
      check_data <= access_data;
      check_inverted <= element == ELEMENT_CHECK;
    end
  end

  // compare every bit
  // The checker read expects the inverse of the stored zeros, so every bit of each difference must be set.
  // This shows a difference bit that is stuck at zero, which a good memory would never reveal.
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      dir_difference[k] = dir_rdata[k] ^ {64{check_data}};
      node_difference[k] = node_rdata[k] ^ {32{check_data}};
      dir_error[k] = check_dir & (check_inverted ? ~(&dir_difference[k]) : |dir_difference[k]);
      node_error[k] = check_node & (check_inverted ? ~(&node_difference[k]) : |node_difference[k]);
    end
  end

  // collect mismatches
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 8'd0;
      mismatch_seen <= 1'b0;
    end else begin
      error <= {node_error, dir_error};
      mismatch_seen <= running & (mismatch_seen | (|error));
    end
  end

  // result, held until the next start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (phase == PHASE_IDLE && start) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else if (phase == PHASE_COLLECT) begin
      done <= 1'b1;
      fail <= mismatch_seen | (|error);
    end
  end

endmodule
