// ===========================================================================
// salu_row_alu.sv : predicated update of the packet lane
// ===========================================================================

module salu_row_alu
  import salu_pkg::OP_READ, salu_pkg::OP_ADD, salu_pkg::OP_CMADD, salu_pkg::OP_METER, salu_pkg::OP_WRITE, salu_pkg::OP_MAX;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid_s3,
  input  logic [2:0]  opcode_s3,
  input  logic        meter_s3,
  input  logic        half_s3,
  input  logic [1:0]  bank_s3,
  input  logic [7:0]  word_s3,
  input  logic [31:0] operand_s3,
  input  logic [31:0] threshold_s3,
  input  logic [31:0] timestamp_s3,
  input  logic [31:0] committed_cost_s5,
  input  logic [31:0] peak_cost_s5,
  input  logic [31:0] committed_finish_s5,
  input  logic [31:0] peak_finish_s5,
  input  logic [63:0] read_word,
  output logic [31:0] cm_cand,
  output logic        valid_s5,
  output logic [1:0]  bank_s5,
  output logic [7:0]  word_s5,
  output logic [31:0] timestamp_s4,
  output logic [31:0] timestamp_s5,
  output logic [3:0]  write_s6,
  output logic [7:0]  word_s6,
  output logic [63:0] update_s6,
  output logic [31:0] result_s6,
  output logic [1:0]  flag_s6,
  output logic        cmadd_low_s6,
  output logic        cmadd_high_s6,
  output logic [31:0] threshold_s6
);

  // ------------------------------------------------------------------------
  // Stage 4
  // ------------------------------------------------------------------------
  // rst_n is the slice's port reset: it clears the valid bits of stages 4 to
  // 6 at every edge at which it is low.
  logic        valid_s4;
  logic [2:0]  opcode_s4;
  logic        meter_s4;
  logic        half_s4;
  logic [1:0]  bank_s4;
  logic [7:0]  word_s4;
  logic [31:0] operand_s4;
  logic [31:0] threshold_s4;

  always_ff @(posedge clk) begin
    valid_s4     <= rst_n & valid_s3;
    opcode_s4    <= opcode_s3;
    meter_s4     <= meter_s3;
    half_s4      <= half_s3;
    bank_s4      <= bank_s3;
    word_s4      <= word_s3;
    operand_s4   <= operand_s3;
    threshold_s4 <= threshold_s3;
    timestamp_s4 <= timestamp_s3;
  end

  // ------------------------------------------------------------------------
  // Saturated sum and candidate
  // ------------------------------------------------------------------------
  logic        carry;
  logic [31:0] saturated;
  logic        cmadd;

  salu_row_adder u_adder (
    .word      (read_word),
    .half      (half_s4),
    .operand   (operand_s4),
    .saturated (saturated),
    .carry     (carry)
  );

  assign cmadd = valid_s4 & (opcode_s4 == OP_CMADD);

  // ------------------------------------------------------------------------
  // Stage 5
  // ------------------------------------------------------------------------
  logic [2:0]  opcode_s5;
  logic        meter_s5;
  logic        half_s5;
  logic [31:0] operand_s5;
  logic [31:0] threshold_s5;
  logic [63:0] state_s5;
  logic [31:0] sum_s5;
  logic        carry_s5;
  logic [31:0] candidate_s5;
  logic        cmadd_low_s5;
  logic        cmadd_high_s5;
  logic        operand_reaches_s5;
  logic [31:0] committed_limit_s5;
  logic [31:0] peak_limit_s5;

  always_ff @(posedge clk) begin
    valid_s5            <= rst_n & valid_s4;
    opcode_s5           <= opcode_s4;
    meter_s5            <= meter_s4;
    half_s5             <= half_s4;
    bank_s5             <= bank_s4;
    word_s5             <= word_s4;
    operand_s5          <= operand_s4;
    threshold_s5        <= threshold_s4;
    timestamp_s5        <= timestamp_s4;
    state_s5            <= read_word;
    sum_s5              <= saturated;
    carry_s5            <= carry;
    candidate_s5        <= cmadd ? saturated : '1;
    cmadd_low_s5        <= cmadd & !half_s4;
    cmadd_high_s5       <= cmadd & half_s4;
    operand_reaches_s5  <= operand_s4 >= threshold_s4;
    committed_limit_s5  <= timestamp_s4 + 32'({threshold_s4[15:0], 10'd0});
    peak_limit_s5       <= timestamp_s4 + 32'({threshold_s4[31:16], 10'd0});
  end

  assign cm_cand = candidate_s5;

  // ------------------------------------------------------------------------
  // Counter predicates
  // ------------------------------------------------------------------------
  logic [31:0] x;
  logic [31:0] y;
  logic        operand_above;
  logic        state_reaches;
  logic        sum_reaches;

  assign x             = half_s5 ? state_s5[63:32] : state_s5[31:0];
  assign y             = half_s5 ? state_s5[31:0] : state_s5[63:32];
  assign operand_above = operand_s5 > x;
  assign state_reaches = x >= threshold_s5;
  assign sum_reaches   = sum_s5 >= threshold_s5;

  // ------------------------------------------------------------------------
  // Meter predicates
  // ------------------------------------------------------------------------
  // A stored time lies ahead of the timestamp by 1 to 2^28 - 1, and anything
  // else counts as behind. The slack against ts + tol decides conformance
  // only for a time ahead, where its sign is exact because tol < 2^26.
  logic [31:0] committed_slack;
  logic [31:0] peak_slack;
  logic [3:0]  committed_lead;
  logic [3:0]  peak_lead;
  logic        committed_ahead;
  logic        peak_ahead;
  logic [31:0] committed_next;
  logic [31:0] peak_next;
  logic        committed_conform;
  logic        peak_conform;
  logic        green;
  logic        yellow;

  assign committed_slack   = committed_limit_s5 - x;
  assign peak_slack        = peak_limit_s5 - y;
  assign committed_lead    = 4'((x - timestamp_s5) >> 28);
  assign peak_lead         = 4'((y - timestamp_s5) >> 28);
  assign committed_ahead   = (committed_lead == 4'd0) & (x != timestamp_s5);
  assign peak_ahead        = (peak_lead == 4'd0) & (y != timestamp_s5);
  assign committed_conform = !committed_ahead | !committed_slack[31];
  assign peak_conform      = !peak_ahead | !peak_slack[31];
  assign green             = peak_conform & committed_conform;
  assign yellow            = peak_conform & !committed_conform;

  // Base of the next arrival
  assign committed_next = committed_ahead ? x + committed_cost_s5 : committed_finish_s5;
  assign peak_next      = peak_ahead ? y + peak_cost_s5 : peak_finish_s5;

  // ------------------------------------------------------------------------
  // Update without the group minimum
  // ------------------------------------------------------------------------
  logic [31:0] kept_x;
  logic [31:0] kept_y;
  logic        kept_reaches;
  logic [1:0]  kept_flag;

  always_comb begin
    kept_x       = x;
    kept_y       = y;
    kept_reaches = state_reaches;
    case (opcode_s5)
      OP_ADD   : begin
        kept_x       = sum_s5;
        kept_reaches = sum_reaches;
      end
      OP_WRITE : begin
        kept_x       = operand_s5;
        kept_reaches = operand_reaches_s5;
        if (meter_s5) begin
          kept_y = operand_s5;
        end
      end
      OP_MAX   : begin
        kept_x       = operand_above ? operand_s5 : x;
        kept_reaches = operand_reaches_s5 | state_reaches;
      end
      OP_METER : begin
        kept_x = green ? committed_next : x;
        kept_y = peak_conform ? peak_next : y;
      end
      default  : begin
      end
    endcase
  end

  always_comb begin
    if (meter_s5) begin
      kept_flag = opcode_s5 == OP_METER ? {!peak_conform, yellow} : 2'd0;
    end
    else begin
      kept_flag = {carry_s5 & ((opcode_s5 == OP_ADD) | (opcode_s5 == OP_CMADD)), kept_reaches};
    end
  end

  // ------------------------------------------------------------------------
  // Stage 6
  // ------------------------------------------------------------------------
  // The group minimum is applied after this edge, so a CMADD registers x,
  // its own word and x >= T here.
  always_ff @(posedge clk) begin
    update_s6     <= half_s5 ? {kept_x, y} : {kept_y, kept_x};
    result_s6     <= valid_s5 ? kept_x : '0;
    flag_s6       <= valid_s5 ? kept_flag : 2'd0;
    cmadd_low_s6  <= cmadd_low_s5;
    cmadd_high_s6 <= cmadd_high_s5;
    threshold_s6  <= threshold_s5;
    write_s6      <= rst_n & valid_s5 & (opcode_s5 != OP_READ) ? 4'(1 << bank_s5) : 4'd0;
    word_s6       <= word_s5;
  end

endmodule
