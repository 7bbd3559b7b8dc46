// ===========================================================================
// salu_sync.sv : two-flop synchronizer
// ===========================================================================

module salu_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic data_in,
  output logic data_out
);

  logic sync_first;
  logic sync_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_first  <= RESET_VALUE;
      sync_second <= RESET_VALUE;
    end else begin
      sync_first  <= data_in;
      sync_second <= sync_first;
    end
  end

  assign data_out = sync_second;

endmodule
