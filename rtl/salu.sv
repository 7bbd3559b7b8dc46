// ===========================================================================
// salu.sv : stateful ALU stage top
// ===========================================================================

module salu (
  // Match unit
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_thread,
  input  logic [255:0] in_key,
  input  logic [127:0] in_operand,
  input  logic [31:0]  in_timestamp,
  input  logic [15:0]  in_length,
  input  logic [63:0]  in_instr,
  output logic         out_valid,
  output logic         out_thread,
  output logic [255:0] out_result,
  output logic [15:0]  out_flag,

  // Pass-through bus
  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data,

  // Register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_in_sof,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic         ring_out_sof,
  output logic [15:0]  ring_out_data,

  // Scan
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  logic [2:1]       core_stage_rst_n;
  logic             row_rst_n;
  logic [1:1]       ring_stage_rst_n;

  logic             sample_valid;
  logic             sample_thread;
  logic             sample_accepted;
  logic [255:0]     sample_key;
  logic             request_rejected;

  logic             req_valid;
  logic             req_thread;
  logic [127:0]     req_operand;
  logic [31:0]      req_timestamp;
  logic [15:0]      req_length;
  logic [63:0]      req_instr;
  logic [7:0][9:0]  row_index;

  logic [7:0][31:0] rsp_result;
  logic [7:0][1:0]  rsp_flag;
  logic [7:0][31:0] cm_cand;
  logic [31:0]      cm_min_a;
  logic [31:0]      cm_min_b;

  logic [255:0]     key_mask;
  logic [31:0]      index_sel;
  logic [7:0]       cfg_valid;
  logic             cfg_write;
  logic [11:0]      cfg_addr;
  logic [63:0]      cfg_wdata;
  logic [7:0]       cfg_rvalid;
  logic [7:0]       cfg_rerror;
  logic [7:0][63:0] cfg_rdata;

  logic             ring_request;
  logic [15:0]      ring_hold_addr;
  logic [63:0]      ring_hold_wdata;
  logic             ring_hold_write;
  logic             core_acknowledge;
  logic [63:0]      core_hold_rdata;
  logic             core_hold_failed;
  logic             core_reset_flag;

  // ------------------------------------------------------------------------
  // Reset pipelines
  // ------------------------------------------------------------------------
  salu_reset_pipe #(
    .DEPTH (2)
  ) u_core_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .stage_rst_n (core_stage_rst_n)
  );

  salu_reset_pipe #(
    .DEPTH (1)
  ) u_ring_reset (
    .clk         (ring_clk),
    .rst_n       (ring_rst_n),
    .stage_rst_n (ring_stage_rst_n)
  );

  // The slices take the reset of edge 2 from the edge-1 register.
  assign row_rst_n = core_stage_rst_n[2];

  // ------------------------------------------------------------------------
  // Input stage and hash unit
  // ------------------------------------------------------------------------
  salu_ingress u_ingress (
    .clk              (clk),
    .rst_n            (rst_n),
    .stage_rst_n      (core_stage_rst_n[1]),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_thread        (in_thread),
    .in_key           (in_key),
    .in_operand       (in_operand),
    .in_timestamp     (in_timestamp),
    .in_length        (in_length),
    .in_instr         (in_instr),
    .sample_valid     (sample_valid),
    .sample_thread    (sample_thread),
    .sample_accepted  (sample_accepted),
    .sample_key       (sample_key),
    .request_rejected (request_rejected),
    .req_valid        (req_valid),
    .req_thread       (req_thread),
    .req_operand      (req_operand),
    .req_timestamp    (req_timestamp),
    .req_length       (req_length),
    .req_instr        (req_instr)
  );

  salu_hash u_hash (
    .clk       (clk),
    .scan_en   (scan_en),
    .load      (sample_accepted),
    .key       (sample_key),
    .key_mask  (key_mask),
    .index_sel (index_sel),
    .row_index (row_index)
  );

  // ------------------------------------------------------------------------
  // Row slices
  // ------------------------------------------------------------------------
  salu_row u_row0 (
    .clk           (clk),
    .rst_n         (row_rst_n),
    .req_valid     (req_valid),
    .req_thread    (req_thread),
    .req_index     (row_index[0]),
    .req_instr     (req_instr[8*0 +: 8]),
    .req_operand   (req_operand),
    .req_timestamp (req_timestamp),
    .req_length    (req_length),
    .rsp_result    (rsp_result[0]),
    .rsp_flag      (rsp_flag[0]),
    .cm_cand       (cm_cand[0]),
    .cm_min        (cm_min_a),
    .cfg_valid     (cfg_valid[0]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[0]),
    .cfg_rerror    (cfg_rerror[0]),
    .cfg_rdata     (cfg_rdata[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[0]),
    .scan_out      (scan_out[0])
  );

  salu_row u_row1 (
    .clk           (clk),
    .rst_n         (row_rst_n),
    .req_valid     (req_valid),
    .req_thread    (req_thread),
    .req_index     (row_index[1]),
    .req_instr     (req_instr[8*1 +: 8]),
    .req_operand   (req_operand),
    .req_timestamp (req_timestamp),
    .req_length    (req_length),
    .rsp_result    (rsp_result[1]),
    .rsp_flag      (rsp_flag[1]),
    .cm_cand       (cm_cand[1]),
    .cm_min        (cm_min_a),
    .cfg_valid     (cfg_valid[1]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[1]),
    .cfg_rerror    (cfg_rerror[1]),
    .cfg_rdata     (cfg_rdata[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[1]),
    .scan_out      (scan_out[1])
  );

  salu_row u_row2 (
    .clk           (clk),
    .rst_n         (row_rst_n),
    .req_valid     (req_valid),
    .req_thread    (req_thread),
    .req_index     (row_index[2]),
    .req_instr     (req_instr[8*2 +: 8]),
    .req_operand   (req_operand),
    .req_timestamp (req_timestamp),
    .req_length    (req_length),
    .rsp_result    (rsp_result[2]),
    .rsp_flag      (rsp_flag[2]),
    .cm_cand       (cm_cand[2]),
    .cm_min        (cm_min_a),
    .cfg_valid     (cfg_valid[2]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[2]),
    .cfg_rerror    (cfg_rerror[2]),
    .cfg_rdata     (cfg_rdata[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[2]),
    .scan_out      (scan_out[2])
  );

  salu_row u_row3 (
    .clk           (clk),
    .rst_n         (row_rst_n),
    .req_valid     (req_valid),
    .req_thread    (req_thread),
    .req_index     (row_index[3]),
    .req_instr     (req_instr[8*3 +: 8]),
    .req_operand   (req_operand),
    .req_timestamp (req_timestamp),
    .req_length    (req_length),
    .rsp_result    (rsp_result[3]),
    .rsp_flag      (rsp_flag[3]),
    .cm_cand       (cm_cand[3]),
    .cm_min        (cm_min_a),
    .cfg_valid     (cfg_valid[3]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[3]),
    .cfg_rerror    (cfg_rerror[3]),
    .cfg_rdata     (cfg_rdata[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3]),
    .scan_out      (scan_out[3])
  );

  salu_row u_row4 (
    .clk           (clk),
    .rst_n         (row_rst_n),
    .req_valid     (req_valid),
    .req_thread    (req_thread),
    .req_index     (row_index[4]),
    .req_instr     (req_instr[8*4 +: 8]),
    .req_operand   (req_operand),
    .req_timestamp (req_timestamp),
    .req_length    (req_length),
    .rsp_result    (rsp_result[4]),
    .rsp_flag      (rsp_flag[4]),
    .cm_cand       (cm_cand[4]),
    .cm_min        (cm_min_b),
    .cfg_valid     (cfg_valid[4]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[4]),
    .cfg_rerror    (cfg_rerror[4]),
    .cfg_rdata     (cfg_rdata[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[4]),
    .scan_out      (scan_out[4])
  );

  salu_row u_row5 (
    .clk           (clk),
    .rst_n         (row_rst_n),
    .req_valid     (req_valid),
    .req_thread    (req_thread),
    .req_index     (row_index[5]),
    .req_instr     (req_instr[8*5 +: 8]),
    .req_operand   (req_operand),
    .req_timestamp (req_timestamp),
    .req_length    (req_length),
    .rsp_result    (rsp_result[5]),
    .rsp_flag      (rsp_flag[5]),
    .cm_cand       (cm_cand[5]),
    .cm_min        (cm_min_b),
    .cfg_valid     (cfg_valid[5]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[5]),
    .cfg_rerror    (cfg_rerror[5]),
    .cfg_rdata     (cfg_rdata[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[5]),
    .scan_out      (scan_out[5])
  );

  salu_row u_row6 (
    .clk           (clk),
    .rst_n         (row_rst_n),
    .req_valid     (req_valid),
    .req_thread    (req_thread),
    .req_index     (row_index[6]),
    .req_instr     (req_instr[8*6 +: 8]),
    .req_operand   (req_operand),
    .req_timestamp (req_timestamp),
    .req_length    (req_length),
    .rsp_result    (rsp_result[6]),
    .rsp_flag      (rsp_flag[6]),
    .cm_cand       (cm_cand[6]),
    .cm_min        (cm_min_b),
    .cfg_valid     (cfg_valid[6]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[6]),
    .cfg_rerror    (cfg_rerror[6]),
    .cfg_rdata     (cfg_rdata[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[6]),
    .scan_out      (scan_out[6])
  );

  salu_row u_row7 (
    .clk           (clk),
    .rst_n         (row_rst_n),
    .req_valid     (req_valid),
    .req_thread    (req_thread),
    .req_index     (row_index[7]),
    .req_instr     (req_instr[8*7 +: 8]),
    .req_operand   (req_operand),
    .req_timestamp (req_timestamp),
    .req_length    (req_length),
    .rsp_result    (rsp_result[7]),
    .rsp_flag      (rsp_flag[7]),
    .cm_cand       (cm_cand[7]),
    .cm_min        (cm_min_b),
    .cfg_valid     (cfg_valid[7]),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_rvalid    (cfg_rvalid[7]),
    .cfg_rerror    (cfg_rerror[7]),
    .cfg_rdata     (cfg_rdata[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7]),
    .scan_out      (scan_out[7])
  );

  // ------------------------------------------------------------------------
  // Cross-row network
  // ------------------------------------------------------------------------
  salu_min4 u_min4_a (
    .cm_cand (cm_cand[3:0]),
    .cm_min  (cm_min_a)
  );

  salu_min4 u_min4_b (
    .cm_cand (cm_cand[7:4]),
    .cm_min  (cm_min_b)
  );

  // ------------------------------------------------------------------------
  // Result collector
  // ------------------------------------------------------------------------
  salu_collect u_collect (
    .clk             (clk),
    .stage_rst_n     (core_stage_rst_n[1]),
    .sample_valid    (sample_valid),
    .sample_thread   (sample_thread),
    .sample_accepted (sample_accepted),
    .rsp_result      (rsp_result),
    .rsp_flag        (rsp_flag),
    .out_valid       (out_valid),
    .out_thread      (out_thread),
    .out_result      (out_result),
    .out_flag        (out_flag)
  );

  // ------------------------------------------------------------------------
  // Pass-through bus
  // ------------------------------------------------------------------------
  salu_passthru u_passthru (
    .clk          (clk),
    .rst_n        (core_stage_rst_n[1]),
    .scan_en      (scan_en),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data)
  );

  // ------------------------------------------------------------------------
  // Register ring and configuration
  // ------------------------------------------------------------------------
  salu_ring_stop u_ring_stop (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .stage_rst_n      (ring_stage_rst_n[1]),
    .scan_en          (scan_en),
    .ring_in_valid    (ring_in_valid),
    .ring_in_sof      (ring_in_sof),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_sof     (ring_out_sof),
    .ring_out_data    (ring_out_data),
    .ring_request     (ring_request),
    .ring_hold_addr   (ring_hold_addr),
    .ring_hold_wdata  (ring_hold_wdata),
    .ring_hold_write  (ring_hold_write),
    .core_acknowledge (core_acknowledge),
    .core_hold_rdata  (core_hold_rdata),
    .core_hold_failed (core_hold_failed),
    .core_reset_flag  (core_reset_flag)
  );

  salu_config u_config (
    .clk              (clk),
    .rst_n            (rst_n),
    .stage_rst_n      (core_stage_rst_n[1]),
    .scan_en          (scan_en),
    .ring_request     (ring_request),
    .ring_hold_addr   (ring_hold_addr),
    .ring_hold_wdata  (ring_hold_wdata),
    .ring_hold_write  (ring_hold_write),
    .core_acknowledge (core_acknowledge),
    .core_hold_rdata  (core_hold_rdata),
    .core_hold_failed (core_hold_failed),
    .core_reset_flag  (core_reset_flag),
    .request_rejected (request_rejected),
    .key_mask         (key_mask),
    .index_sel        (index_sel),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rvalid       (cfg_rvalid),
    .cfg_rerror       (cfg_rerror),
    .cfg_rdata        (cfg_rdata)
  );

  // ------------------------------------------------------------------------
  // Scan chains of the top
  // ------------------------------------------------------------------------
  // Chain 8 (clk) and chain 9 (ring_clk) are stitched in the layout.
  assign scan_out[9:8] = 2'b00;

endmodule
