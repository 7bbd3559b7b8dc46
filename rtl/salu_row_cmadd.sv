// ===========================================================================
// salu_row_cmadd.sv : group minimum compare and final update select
// ===========================================================================

module salu_row_cmadd (
  input  logic [31:0] cm_min,
  input  logic [31:0] x,
  input  logic [31:0] threshold,
  input  logic        take_low,
  input  logic        take_high,
  input  logic [31:0] kept_low,
  input  logic [31:0] kept_high,
  input  logic [31:0] kept_result,
  input  logic        kept_reaches,
  output logic [31:0] update_low,
  output logic [31:0] update_high,
  output logic [31:0] result,
  output logic        reaches
);

  // Only the group minimum arrives late, so this block holds just its
  // compares and the selects behind them. Kept as its own block in
  // synthesis, the compare is mapped as a critical path.
  logic minimum_above;
  logic minimum_reaches;

  assign minimum_above   = cm_min > x;
  assign minimum_reaches = cm_min >= threshold;

  assign update_low  = take_low & minimum_above ? cm_min : kept_low;
  assign update_high = take_high & minimum_above ? cm_min : kept_high;
  assign result      = (take_low | take_high) & minimum_above ? cm_min : kept_result;
  assign reaches     = kept_reaches | ((take_low | take_high) & minimum_reaches);

endmodule
