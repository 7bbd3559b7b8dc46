// ===========================================================================
// salu_row_request.sv : slice input registers, decode and slot owner
// ===========================================================================

module salu_row_request
  import salu_pkg::OP_READ, salu_pkg::OP_ADD, salu_pkg::OP_CMADD, salu_pkg::OP_METER, salu_pkg::OP_WRITE, salu_pkg::OP_MAX;
#(
  parameter int PROFILES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_n,
  input  logic         req_valid,
  input  logic         req_thread,
  input  logic [9:0]   req_index,
  input  logic [7:0]   req_instr,
  input  logic [127:0] req_operand,
  input  logic [31:0]  req_timestamp,
  input  logic [15:0]  req_length,
  input  logic [1:0]   control_meter,
  input  logic [1:0]   control_operand,
  output logic [4:0]   profile_index,
  output logic         slot_thread,
  output logic         packet_execute,
  output logic         packet_bank_high,
  output logic         valid_s3,
  output logic [2:0]   opcode_s3,
  output logic         meter_s3,
  output logic         half_s3,
  output logic [1:0]   bank_s3,
  output logic [7:0]   word_s3,
  output logic [31:0]  operand_s3,
  output logic [31:0]  timestamp_s3,
  output logic [15:0]  length_s3
);

  localparam logic [5:0] PROFILE_COUNT = 6'(PROFILES);

  // ------------------------------------------------------------------------
  // Slice input registers
  // ------------------------------------------------------------------------
  logic         valid_s2;
  logic         thread_s2;
  logic [9:0]   index_s2;
  logic [7:0]   instr_s2;
  logic [127:0] operand_s2;
  logic [31:0]  timestamp_s2;
  logic [15:0]  length_s2;

  always_ff @(posedge clk) begin
    valid_s2     <= rst_n & req_valid;
    thread_s2    <= req_thread;
    index_s2     <= req_index;
    instr_s2     <= req_instr;
    operand_s2   <= req_operand;
    timestamp_s2 <= req_timestamp;
    length_s2    <= req_length;
  end

  // ------------------------------------------------------------------------
  // Instruction decode
  // ------------------------------------------------------------------------
  logic [2:0] opcode;
  logic       meter;
  logic       opcode_fits;
  logic       profile_exists;

  assign opcode         = instr_s2[7:5];
  assign profile_index  = instr_s2[4:0];
  assign meter          = control_meter[thread_s2];
  assign profile_exists = {1'b0, profile_index} < PROFILE_COUNT;

  always_comb begin
    case (opcode)
      OP_READ  : opcode_fits = 1'b1;
      OP_WRITE : opcode_fits = 1'b1;
      OP_ADD   : opcode_fits = !meter;
      OP_CMADD : opcode_fits = !meter;
      OP_MAX   : opcode_fits = !meter;
      OP_METER : opcode_fits = meter;
      default  : opcode_fits = 1'b0;
    endcase
  end

  assign packet_execute   = valid_s2 & profile_exists & opcode_fits;
  assign packet_bank_high = meter ? index_s2[8] : index_s2[9];

  // ------------------------------------------------------------------------
  // Slot owner
  // ------------------------------------------------------------------------
  // The owner register holds the previous slot's thread. A request of that
  // same thread breaks the alternation and realigns the slots.
  logic owner;

  assign slot_thread = valid_s2 ? thread_s2 : !owner;

  always_ff @(posedge clk) begin
    owner <= !reset_n | slot_thread;
  end

  // ------------------------------------------------------------------------
  // Stage 3 registers
  // ------------------------------------------------------------------------
  // The timestamp loads in every slot, valid or not, because a maintenance
  // operation in an idle slot takes the time of its own slot. The port reset
  // clears the valid bits of stages 3 to 6 as well as that of stage 2, so a
  // reset of one edge stops every request in the slice.
  always_ff @(posedge clk) begin
    valid_s3     <= rst_n & packet_execute;
    opcode_s3    <= opcode;
    meter_s3     <= meter;
    half_s3      <= !meter & index_s2[0];
    bank_s3      <= {thread_s2, packet_bank_high};
    word_s3      <= meter ? index_s2[7:0] : index_s2[8:1];
    operand_s3   <= operand_s2[32*control_operand +: 32];
    timestamp_s3 <= timestamp_s2;
    length_s3    <= length_s2;
  end

endmodule
