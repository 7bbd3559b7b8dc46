// ===========================================================================
// salu_row_adder.sv : saturating add behind the bank read
// ===========================================================================

module salu_row_adder (
  input  logic [63:0] word,
  input  logic        half,
  input  logic [31:0] operand,
  output logic [31:0] saturated,
  output logic        carry
);

  // The word arrives from the SRAM and the bypass late in the cycle. Kept as
  // its own block in synthesis, the add is mapped as a critical path.
  logic [31:0] current;
  logic [31:0] sum;

  assign current      = half ? word[63:32] : word[31:0];
  assign {carry, sum} = 33'(current) + 33'(operand);
  assign saturated    = carry ? '1 : sum;

endmodule
