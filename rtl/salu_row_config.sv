// ===========================================================================
// salu_row_config.sv : row registers and configuration bus
// ===========================================================================

module salu_row_config
  import salu_pkg::ROW_PROFILE_BASE, salu_pkg::ROW_CONTROL, salu_pkg::ROW_STATE, salu_pkg::ROW_BANK_BASE;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [63:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic        cfg_rerror,
  output logic [63:0] cfg_rdata,
  output logic [1:0]  control_meter,
  output logic [1:0]  control_operand,
  output logic        control_age,
  output logic        sweep_start,
  input  logic        sweep_busy,
  input  logic        sweep_done,
  output logic        profile_write,
  output logic [5:0]  profile_index,
  output logic [63:0] profile_data,
  input  logic [63:0] profile_read_data,
  output logic        bank_read,
  output logic [9:0]  bank_address,
  input  logic        bank_answer,
  input  logic        bank_error,
  input  logic [63:0] bank_data
);

  // ------------------------------------------------------------------------
  // Access registers
  // ------------------------------------------------------------------------
  // The address and data load only with an access and then hold until the
  // next one, so they also serve as the pending bank read's address.
  logic        access_clock;
  logic        valid_q;
  logic        write_q;
  logic [11:0] address_q;
  logic [63:0] data_q;

  salu_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (cfg_valid),
    .test_enable (scan_en),
    .gated_clk   (access_clock)
  );

  always_ff @(posedge access_clock) begin
    write_q   <= cfg_write;
    address_q <= cfg_addr;
    data_q    <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    valid_q <= reset_n & cfg_valid;
  end

  // ------------------------------------------------------------------------
  // Address decode
  // ------------------------------------------------------------------------
  logic is_profile;
  logic is_control;
  logic is_state;
  logic is_bank;
  logic access_error;
  logic register_answer;

  assign is_profile      = address_q[11:6] == ROW_PROFILE_BASE[11:6];
  assign is_control      = address_q == ROW_CONTROL;
  assign is_state        = address_q == ROW_STATE;
  assign is_bank         = address_q[11:10] == ROW_BANK_BASE[11:10];
  assign access_error    = is_bank ? write_q : !(is_profile | is_control | is_state);
  assign register_answer = valid_q & !(is_bank & !write_q);

  assign profile_write = valid_q & write_q & is_profile;
  assign profile_index = address_q[5:0];
  assign profile_data  = data_q;
  assign bank_read     = valid_q & is_bank & !write_q;
  assign bank_address  = address_q[9:0];

  // ------------------------------------------------------------------------
  // CONTROL
  // ------------------------------------------------------------------------
  logic       control_clock;
  logic       control_write;
  logic [4:0] control_q;

  assign control_write = valid_q & write_q & is_control;
  assign sweep_start   = control_write & data_q[8];

  salu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (control_write | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (control_clock)
  );

  always_ff @(posedge control_clock) begin
    control_q <= reset_n ? data_q[4:0] : '0;
  end

  assign control_meter   = control_q[1:0];
  assign control_operand = control_q[3:2];
  assign control_age     = control_q[4];

  // ------------------------------------------------------------------------
  // Answer
  // ------------------------------------------------------------------------
  logic [63:0] register_data;
  logic [63:0] answer_data;

  always_comb begin
    register_data = '0;
    if (is_profile) begin
      register_data = profile_read_data;
    end
    if (is_control) begin
      register_data[4:0] = control_q;
    end
    if (is_state) begin
      register_data[1:0] = {sweep_done, sweep_busy};
    end
  end

  always_comb begin
    answer_data = '0;
    if (register_answer & !write_q) begin
      answer_data = register_data;
    end
    if (bank_answer & !bank_error) begin
      answer_data = bank_data;
    end
  end

  always_ff @(posedge clk) begin
    cfg_rvalid <= reset_n & (register_answer | bank_answer);
    cfg_rerror <= reset_n & ((register_answer & access_error) | (bank_answer & bank_error));
    cfg_rdata  <= answer_data;
  end

endmodule
