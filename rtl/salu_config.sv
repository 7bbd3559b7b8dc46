// ===========================================================================
// salu_config.sv : core side of ring accesses and top registers
// ===========================================================================

module salu_config
  import salu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              stage_rst_n,
  input  logic              scan_en,

  input  logic              ring_request,
  input  logic [15:0]       ring_hold_addr,
  input  logic [63:0]       ring_hold_wdata,
  input  logic              ring_hold_write,
  output logic              core_acknowledge,
  output logic [63:0]       core_hold_rdata,
  output logic              core_hold_failed,
  output logic              core_reset_flag,

  input  logic              request_rejected,
  output logic [255:0]      key_mask,
  output logic [31:0]       index_sel,

  output logic [7:0]        cfg_valid,
  output logic              cfg_write,
  output logic [11:0]       cfg_addr,
  output logic [63:0]       cfg_wdata,
  input  logic [7:0]        cfg_rvalid,
  input  logic [7:0]        cfg_rerror,
  input  logic [7:0][63:0]  cfg_rdata
);

  localparam logic [31:0] INDEX_SEL_RESET = 32'h32103210;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_ISSUE,
    ACCESS_WAIT,
    ACCESS_ANSWER
  } access_state_t;

  access_state_t access_state;
  logic          request_sync;
  logic          request_seen_low;
  logic          access_take;
  logic          access_dropped;
  logic          capture_clk;
  logic [3:0]    access_target;
  logic [11:0]   access_addr;
  logic          access_write;
  logic [63:0]   access_wdata;
  logic [5:0]    reset_history;
  logic [4:0]    reset_started;

  logic          target_row;
  logic          target_all;
  logic          target_top;
  logic          row_access;
  logic          top_hit;
  logic [7:0]    row_onehot;
  logic [7:0]    row_select;
  logic [7:0]    row_read_select;
  logic          row_rvalid;
  logic          row_rerror;
  logic [63:0]   row_rdata;
  logic          row_answered;

  logic          top_write;
  logic [3:0]    key_mask_write;
  logic [63:0]   key_mask0;
  logic [63:0]   key_mask1;
  logic [63:0]   key_mask2;
  logic [63:0]   key_mask3;
  logic          index_sel_write;
  logic          status_clear;
  logic          status_rejected;
  logic [63:0]   top_rdata;
  logic [3:0]    key_mask_clk;
  logic          index_sel_clk;

  logic          answer_load;
  logic          answer_ready;
  logic          answer_clk;

  // ------------------------------------------------------------------------
  // Core-in-reset flag
  // ------------------------------------------------------------------------
  // The flag stays high for at least six cycles after a reset starts, so the
  // ring clock cannot miss a short core reset. After a long reset it falls at
  // once.
  always_ff @(posedge clk) begin
    reset_history <= {reset_history[4:0], ~rst_n};
  end

  assign reset_started = reset_history[4:0] & ~reset_history[5:1];

  always_ff @(posedge clk) begin
    core_reset_flag <= ~rst_n | (|reset_started);
  end

  // ------------------------------------------------------------------------
  // Request from the ring
  // ------------------------------------------------------------------------
  // The synchronizer resets high, so a request raised before a core reset is
  // taken only after it has been seen low.
  salu_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (ring_request),
    .data_out (request_sync)
  );

  always_ff @(posedge clk) begin
    if (!stage_rst_n)
      request_seen_low <= 1'b0;
    else if (!request_sync)
      request_seen_low <= 1'b1;
  end

  assign access_take = (access_state == ACCESS_IDLE) & request_sync & request_seen_low;

  // ------------------------------------------------------------------------
  // Held access from the ring
  // ------------------------------------------------------------------------
  salu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (access_take),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_target <= ring_hold_addr[15:12];
    access_addr   <= ring_hold_addr[11:0];
    access_write  <= ring_hold_write;
    access_wdata  <= ring_hold_wdata;
  end

  // ------------------------------------------------------------------------
  // Target decode
  // ------------------------------------------------------------------------
  assign target_row = ~access_target[3];
  assign target_all = access_target == TARGET_ALL_ROWS;
  assign target_top = access_target == TARGET_TOP;
  assign row_access = target_row | (target_all & access_write);
  assign top_hit    = target_top & (access_addr <= TOP_STATUS);
  assign row_onehot = target_all ? 8'hFF : 8'd1 << access_target[2:0];

  // ------------------------------------------------------------------------
  // Access sequence
  // ------------------------------------------------------------------------
  // An access whose request falls before it is answered was dropped by a ring
  // reset, so it is finished without an acknowledge.
  assign answer_ready = request_sync & ~access_dropped;

  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      access_state     <= ACCESS_IDLE;
      access_dropped   <= 1'b0;
      core_acknowledge <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          access_dropped <= 1'b0;
          if (access_take)
            access_state <= ACCESS_ISSUE;
        end
        ACCESS_ISSUE: begin
          if (row_access) begin
            access_state <= ACCESS_WAIT;
            if (!request_sync)
              access_dropped <= 1'b1;
          end else if (answer_ready) begin
            access_state     <= ACCESS_ANSWER;
            core_acknowledge <= 1'b1;
          end else begin
            access_state <= ACCESS_IDLE;
          end
        end
        ACCESS_WAIT: begin
          if (!request_sync)
            access_dropped <= 1'b1;
          if (row_answered) begin
            if (answer_ready) begin
              access_state     <= ACCESS_ANSWER;
              core_acknowledge <= 1'b1;
            end else begin
              access_state <= ACCESS_IDLE;
            end
          end
        end
        default: begin
          if (!request_sync) begin
            access_state     <= ACCESS_IDLE;
            core_acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Row bus
  // ------------------------------------------------------------------------
  // The addressed row answers, row 0 for a broadcast write.
  always_ff @(posedge clk) begin
    if (!stage_rst_n) begin
      cfg_valid    <= '0;
      row_answered <= 1'b0;
    end else begin
      cfg_valid    <= (access_state == ACCESS_ISSUE && row_access) ? row_onehot : '0;
      row_answered <= (access_state == ACCESS_WAIT) & row_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_state == ACCESS_ISSUE) begin
      row_select      <= target_all ? 8'd1 : row_onehot;
      row_read_select <= access_write ? 8'd0 : row_onehot;
    end
  end

  assign cfg_write = access_write;
  assign cfg_addr  = access_addr;
  assign cfg_wdata = access_wdata;

  assign row_rvalid = |(cfg_rvalid & row_select);
  assign row_rerror = |(cfg_rerror & row_select);

  always_comb begin
    row_rdata = '0;
    for (int r = 0; r < 8; r++)
      row_rdata = row_rdata | ({64{row_read_select[r]}} & cfg_rdata[r]);
  end

  // ------------------------------------------------------------------------
  // Top registers
  // ------------------------------------------------------------------------
  assign top_write       = (access_state == ACCESS_ISSUE) & top_hit & access_write;
  assign index_sel_write = top_write & (access_addr == TOP_INDEX_SEL);
  assign status_clear    = top_write & (access_addr == TOP_STATUS) & access_wdata[0];

  for (genvar i = 0; i < 4; i++) begin : g_key_mask_write
    assign key_mask_write[i] = top_write & (access_addr == TOP_KEY_MASK0 + 12'(i));
  end

  salu_clock_gate u_key_mask0_gate (
    .clk         (clk),
    .enable      (key_mask_write[0] | ~stage_rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_mask_clk[0])
  );

  always_ff @(posedge key_mask_clk[0]) begin
    if (!stage_rst_n)
      key_mask0 <= '1;
    else
      key_mask0 <= access_wdata;
  end

  salu_clock_gate u_key_mask1_gate (
    .clk         (clk),
    .enable      (key_mask_write[1] | ~stage_rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_mask_clk[1])
  );

  always_ff @(posedge key_mask_clk[1]) begin
    if (!stage_rst_n)
      key_mask1 <= '1;
    else
      key_mask1 <= access_wdata;
  end

  salu_clock_gate u_key_mask2_gate (
    .clk         (clk),
    .enable      (key_mask_write[2] | ~stage_rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_mask_clk[2])
  );

  always_ff @(posedge key_mask_clk[2]) begin
    if (!stage_rst_n)
      key_mask2 <= '1;
    else
      key_mask2 <= access_wdata;
  end

  salu_clock_gate u_key_mask3_gate (
    .clk         (clk),
    .enable      (key_mask_write[3] | ~stage_rst_n),
    .test_enable (scan_en),
    .gated_clk   (key_mask_clk[3])
  );

  always_ff @(posedge key_mask_clk[3]) begin
    if (!stage_rst_n)
      key_mask3 <= '1;
    else
      key_mask3 <= access_wdata;
  end

  assign key_mask = {key_mask3, key_mask2, key_mask1, key_mask0};

  salu_clock_gate u_index_sel_gate (
    .clk         (clk),
    .enable      (index_sel_write | ~stage_rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_sel_clk)
  );

  always_ff @(posedge index_sel_clk) begin
    if (!stage_rst_n)
      index_sel <= INDEX_SEL_RESET;
    else
      index_sel <= access_wdata[31:0];
  end

  // A rejection in the cycle of a clear is kept.
  always_ff @(posedge clk) begin
    if (!stage_rst_n)
      status_rejected <= 1'b0;
    else if (request_rejected)
      status_rejected <= 1'b1;
    else if (status_clear)
      status_rejected <= 1'b0;
  end

  always_comb begin
    case (access_addr[2:0])
      3'd0:    top_rdata = key_mask0;
      3'd1:    top_rdata = key_mask1;
      3'd2:    top_rdata = key_mask2;
      3'd3:    top_rdata = key_mask3;
      3'd4:    top_rdata = {32'd0, index_sel};
      default: top_rdata = {63'd0, status_rejected};
    endcase
  end

  // ------------------------------------------------------------------------
  // Held answer to the ring
  // ------------------------------------------------------------------------
  // In the wait state the answer follows the addressed row until the cycle of
  // its cfg_rvalid, and then holds while the acknowledge is high.
  assign answer_load = ((access_state == ACCESS_ISSUE) & ~row_access)
                     | ((access_state == ACCESS_WAIT) & ~row_answered);

  salu_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (access_state == ACCESS_ISSUE) begin
      core_hold_failed <= ~top_hit;
      core_hold_rdata  <= (top_hit & ~access_write) ? top_rdata : '0;
    end else begin
      core_hold_failed <= row_rerror;
      core_hold_rdata  <= row_rdata;
    end
  end

endmodule
