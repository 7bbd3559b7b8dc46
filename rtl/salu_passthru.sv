// ===========================================================================
// salu_passthru.sv : two register stages on the packet-body bus
// ===========================================================================

module salu_passthru (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data
);

  logic         pt_west_valid;
  logic [511:0] pt_west_data;
  logic         pt_west_clk;
  logic         pt_east_load;
  logic         pt_east_valid;
  logic [511:0] pt_east_data;
  logic         pt_east_clk;

  // ------------------------------------------------------------------------
  // West stage
  // ------------------------------------------------------------------------
  // The west stage has no reset, because the reset port cannot reach the west
  // strip within the input budget. The east stage drops a beat sampled in reset.
  salu_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (pt_in_valid),
    .test_enable (scan_en),
    .gated_clk   (pt_west_clk)
  );

  always_ff @(posedge clk) begin
    pt_west_valid <= pt_in_valid;
  end

  always_ff @(posedge pt_west_clk) begin
    pt_west_data <= pt_in_data;
  end

  // ------------------------------------------------------------------------
  // East stage
  // ------------------------------------------------------------------------
  assign pt_east_load = pt_west_valid & rst_n;

  salu_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (pt_east_load),
    .test_enable (scan_en),
    .gated_clk   (pt_east_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      pt_east_valid <= 1'b0;
    else
      pt_east_valid <= pt_west_valid;
  end

  always_ff @(posedge pt_east_clk) begin
    pt_east_data <= pt_west_data;
  end

  assign pt_out_valid = pt_east_valid;
  assign pt_out_data  = pt_east_data;

endmodule
