// ===========================================================================
// salu_row.sv : row slice of the stateful ALU stage
// ===========================================================================

module salu_row #(
  parameter int PROFILES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_thread,
  input  logic [9:0]   req_index,
  input  logic [7:0]   req_instr,
  input  logic [127:0] req_operand,
  input  logic [31:0]  req_timestamp,
  input  logic [15:0]  req_length,
  output logic [31:0]  rsp_result,
  output logic [1:0]   rsp_flag,
  output logic [31:0]  cm_cand,
  input  logic [31:0]  cm_min,
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [63:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic         cfg_rerror,
  output logic [63:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic         scan_in,
  output logic         scan_out
);

  // ------------------------------------------------------------------------
  // Reset
  // ------------------------------------------------------------------------
  // The port reset clears the valid bits of stages 2 to 6 of both lanes at
  // every edge at which it is low. The registered copy resets the state that
  // stage 3 reads, one cycle later, which is when the first request reaches
  // it.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Chains are stitched in the layout
  assign scan_out = 1'b0;

  // ------------------------------------------------------------------------
  // Interconnect
  // ------------------------------------------------------------------------
  logic [1:0]  control_meter;
  logic [1:0]  control_operand;
  logic        control_age;
  logic        sweep_start;
  logic        sweep_busy;
  logic        sweep_done;
  logic        profile_write;
  logic [5:0]  profile_write_index;
  logic [63:0] profile_write_data;
  logic [63:0] profile_read_data;
  logic        bank_read;
  logic [9:0]  bank_address;
  logic        bank_answer;
  logic        bank_error;
  logic [63:0] bank_data;

  logic [4:0]  profile_index;
  logic [63:0] profile_s3;
  logic        slot_thread;
  logic        packet_execute;
  logic        packet_bank_high;

  logic        packet_valid_s3;
  logic [2:0]  packet_opcode_s3;
  logic        packet_meter_s3;
  logic        packet_half_s3;
  logic [1:0]  packet_bank_s3;
  logic [7:0]  packet_word_s3;
  logic [31:0] packet_operand_s3;
  logic [31:0] timestamp_s3;
  logic [15:0] length_s3;
  logic [31:0] timestamp_s4;
  logic [31:0] committed_cost_s5;
  logic [31:0] peak_cost_s5;
  logic [31:0] committed_finish_s5;
  logic [31:0] peak_finish_s5;
  logic        packet_valid_s5;
  logic [1:0]  packet_bank_s5;
  logic [7:0]  packet_word_s5;
  logic [31:0] timestamp_s5;
  logic [3:0]  packet_write_s6;
  logic [7:0]  packet_word_s6;
  logic [63:0] packet_update_s6;
  logic [31:0] packet_result_s6;
  logic [1:0]  packet_flag_s6;
  logic        packet_cmadd_low_s6;
  logic        packet_cmadd_high_s6;
  logic [31:0] packet_threshold_s6;
  logic [63:0] packet_write_data;
  logic [63:0] packet_read_word;

  logic        maintenance_valid_s3;
  logic [1:0]  maintenance_bank_s3;
  logic [7:0]  maintenance_word_s3;
  logic        maintenance_valid_s5;
  logic [1:0]  maintenance_bank_s5;
  logic [7:0]  maintenance_word_s5;
  logic [3:0]  maintenance_write_s6;
  logic [7:0]  maintenance_word_s6;
  logic [63:0] maintenance_update_s6;
  logic [63:0] maintenance_read_word;

  // ------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------
  salu_row_config u_config (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (scan_en),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_rvalid        (cfg_rvalid),
    .cfg_rerror        (cfg_rerror),
    .cfg_rdata         (cfg_rdata),
    .control_meter     (control_meter),
    .control_operand   (control_operand),
    .control_age       (control_age),
    .sweep_start       (sweep_start),
    .sweep_busy        (sweep_busy),
    .sweep_done        (sweep_done),
    .profile_write     (profile_write),
    .profile_index     (profile_write_index),
    .profile_data      (profile_write_data),
    .profile_read_data (profile_read_data),
    .bank_read         (bank_read),
    .bank_address      (bank_address),
    .bank_answer       (bank_answer),
    .bank_error        (bank_error),
    .bank_data         (bank_data)
  );

  // ------------------------------------------------------------------------
  // Profile table
  // ------------------------------------------------------------------------
  salu_row_profile #(
    .PROFILES (PROFILES)
  ) u_profile (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .write_strobe (profile_write),
    .write_index  (profile_write_index),
    .write_data   (profile_write_data),
    .lookup_index (profile_index),
    .entry_s3     (profile_s3),
    .read_index   (profile_write_index),
    .read_data    (profile_read_data)
  );

  // ------------------------------------------------------------------------
  // Request pipeline
  // ------------------------------------------------------------------------
  salu_row_request #(
    .PROFILES (PROFILES)
  ) u_request (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset_n          (reset_n),
    .req_valid        (req_valid),
    .req_thread       (req_thread),
    .req_index        (req_index),
    .req_instr        (req_instr),
    .req_operand      (req_operand),
    .req_timestamp    (req_timestamp),
    .req_length       (req_length),
    .control_meter    (control_meter),
    .control_operand  (control_operand),
    .profile_index    (profile_index),
    .slot_thread      (slot_thread),
    .packet_execute   (packet_execute),
    .packet_bank_high (packet_bank_high),
    .valid_s3         (packet_valid_s3),
    .opcode_s3        (packet_opcode_s3),
    .meter_s3         (packet_meter_s3),
    .half_s3          (packet_half_s3),
    .bank_s3          (packet_bank_s3),
    .word_s3          (packet_word_s3),
    .operand_s3       (packet_operand_s3),
    .timestamp_s3     (timestamp_s3),
    .length_s3        (length_s3)
  );

  // ------------------------------------------------------------------------
  // Cost multiplier
  // ------------------------------------------------------------------------
  salu_row_multiplier u_multiplier (
    .clk                 (clk),
    .length_s3           (length_s3),
    .committed_rate_s3   (profile_s3[15:0]),
    .peak_rate_s3        (profile_s3[47:32]),
    .timestamp_s4        (timestamp_s4),
    .committed_cost_s5   (committed_cost_s5),
    .peak_cost_s5        (peak_cost_s5),
    .committed_finish_s5 (committed_finish_s5),
    .peak_finish_s5      (peak_finish_s5)
  );

  // ------------------------------------------------------------------------
  // Maintenance port
  // ------------------------------------------------------------------------
  salu_row_maintenance u_maintenance (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset_n          (reset_n),
    .control_meter    (control_meter),
    .control_age      (control_age),
    .sweep_start      (sweep_start),
    .read_request     (bank_read),
    .read_address     (bank_address),
    .slot_thread      (slot_thread),
    .packet_execute   (packet_execute),
    .packet_bank_high (packet_bank_high),
    .read_word        (maintenance_read_word),
    .timestamp_s5     (timestamp_s5),
    .valid_s3         (maintenance_valid_s3),
    .bank_s3          (maintenance_bank_s3),
    .word_s3          (maintenance_word_s3),
    .valid_s5         (maintenance_valid_s5),
    .bank_s5          (maintenance_bank_s5),
    .word_s5          (maintenance_word_s5),
    .write_s6         (maintenance_write_s6),
    .word_s6          (maintenance_word_s6),
    .update_s6        (maintenance_update_s6),
    .sweep_busy       (sweep_busy),
    .sweep_done       (sweep_done),
    .answer           (bank_answer),
    .answer_error     (bank_error),
    .answer_data      (bank_data)
  );

  // ------------------------------------------------------------------------
  // Banks and bypass
  // ------------------------------------------------------------------------
  salu_row_banks u_banks (
    .clk                   (clk),
    .reset_n               (reset_n),
    .packet_valid_s3       (packet_valid_s3),
    .packet_bank_s3        (packet_bank_s3),
    .packet_word_s3        (packet_word_s3),
    .packet_valid_s5       (packet_valid_s5),
    .packet_bank_s5        (packet_bank_s5),
    .packet_word_s5        (packet_word_s5),
    .packet_write_s6       (packet_write_s6),
    .packet_word_s6        (packet_word_s6),
    .packet_data           (packet_write_data),
    .maintenance_valid_s3  (maintenance_valid_s3),
    .maintenance_bank_s3   (maintenance_bank_s3),
    .maintenance_word_s3   (maintenance_word_s3),
    .maintenance_valid_s5  (maintenance_valid_s5),
    .maintenance_bank_s5   (maintenance_bank_s5),
    .maintenance_word_s5   (maintenance_word_s5),
    .maintenance_write_s6  (maintenance_write_s6),
    .maintenance_word_s6   (maintenance_word_s6),
    .maintenance_data_s6   (maintenance_update_s6),
    .packet_read_word      (packet_read_word),
    .maintenance_read_word (maintenance_read_word)
  );

  // ------------------------------------------------------------------------
  // Predicated ALU
  // ------------------------------------------------------------------------
  salu_row_alu u_alu (
    .clk                 (clk),
    .rst_n               (rst_n),
    .valid_s3            (packet_valid_s3),
    .opcode_s3           (packet_opcode_s3),
    .meter_s3            (packet_meter_s3),
    .half_s3             (packet_half_s3),
    .bank_s3             (packet_bank_s3),
    .word_s3             (packet_word_s3),
    .operand_s3          (packet_operand_s3),
    .threshold_s3        ({profile_s3[63:48], profile_s3[31:16]}),
    .timestamp_s3        (timestamp_s3),
    .committed_cost_s5   (committed_cost_s5),
    .peak_cost_s5        (peak_cost_s5),
    .committed_finish_s5 (committed_finish_s5),
    .peak_finish_s5      (peak_finish_s5),
    .read_word           (packet_read_word),
    .cm_cand             (cm_cand),
    .valid_s5            (packet_valid_s5),
    .bank_s5             (packet_bank_s5),
    .word_s5             (packet_word_s5),
    .timestamp_s4        (timestamp_s4),
    .timestamp_s5        (timestamp_s5),
    .write_s6            (packet_write_s6),
    .word_s6             (packet_word_s6),
    .update_s6           (packet_update_s6),
    .result_s6           (packet_result_s6),
    .flag_s6             (packet_flag_s6),
    .cmadd_low_s6        (packet_cmadd_low_s6),
    .cmadd_high_s6       (packet_cmadd_high_s6),
    .threshold_s6        (packet_threshold_s6)
  );

  // ------------------------------------------------------------------------
  // Group minimum
  // ------------------------------------------------------------------------
  // The minimum is registered straight behind its port, so the loop through
  // salu_min4 ends at edge 6. max(x, m) is then formed in the write cycle
  // and drives the bank write data, the bypass and rsp_* without a register.
  logic [31:0] minimum_s6;

  always_ff @(posedge clk) begin
    minimum_s6 <= cm_min;
  end

  // For CMADD the result register holds x
  salu_row_cmadd u_cmadd (
    .minimum      (minimum_s6),
    .x            (packet_result_s6),
    .threshold    (packet_threshold_s6),
    .take_low     (packet_cmadd_low_s6),
    .take_high    (packet_cmadd_high_s6),
    .kept_word    (packet_update_s6),
    .kept_result  (packet_result_s6),
    .kept_reaches (packet_flag_s6[0]),
    .word         (packet_write_data),
    .result       (rsp_result),
    .reaches      (rsp_flag[0])
  );

  assign rsp_flag[1] = packet_flag_s6[1];

endmodule
