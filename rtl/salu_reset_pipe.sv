// ===========================================================================
// salu_reset_pipe.sv : reset delay line that follows the data
// ===========================================================================

module salu_reset_pipe #(
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  output logic [DEPTH:1]   stage_rst_n
);

  // Tap k resets the registers at edge k of a request sampled at edge 0.
  always_ff @(posedge clk) begin
    stage_rst_n[1] <= rst_n;
    for (int k = 2; k <= DEPTH; k++)
      stage_rst_n[k] <= stage_rst_n[k-1];
  end

endmodule
