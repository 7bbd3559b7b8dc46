// ===========================================================================
// salu_collect.sv : result and flag output registers
// ===========================================================================

module salu_collect (
  input  logic             clk,
  input  logic             stage_rst_n,
  input  logic             sample_valid,
  input  logic             sample_thread,
  input  logic             sample_accepted,
  input  logic [7:0][31:0] rsp_result,
  input  logic [7:0][1:0]  rsp_flag,
  output logic             out_valid,
  output logic             out_thread,
  output logic [255:0]     out_result,
  output logic [15:0]      out_flag
);

  logic [6:1] valid_delay;
  logic [6:1] thread_delay;
  logic [6:1] accepted_delay;
  logic       result_keep;

  // ------------------------------------------------------------------------
  // Request delay, edges 1 to 6
  // ------------------------------------------------------------------------
  // The first reset tap clears every request in the delay, so a request
  // returns only if rst_n is high at the six edges after it is sampled.
  always_ff @(posedge clk) begin
    valid_delay[1] <= sample_valid & stage_rst_n;
    for (int k = 2; k <= 6; k++)
      valid_delay[k] <= valid_delay[k-1] & stage_rst_n;
  end

  always_ff @(posedge clk) begin
    thread_delay   <= {thread_delay[5:1], sample_thread};
    accepted_delay <= {accepted_delay[5:1], sample_accepted};
  end

  // ------------------------------------------------------------------------
  // Output registers, edge 7
  // ------------------------------------------------------------------------
  // A rejected request still returns, with zero results and flags.
  assign result_keep = stage_rst_n & valid_delay[6] & accepted_delay[6];

  always_ff @(posedge clk) begin
    if (!stage_rst_n)
      out_valid <= 1'b0;
    else
      out_valid <= valid_delay[6];
  end

  // The thread holds until the next result, through a reset as well.
  always_ff @(posedge clk) begin
    if (stage_rst_n & valid_delay[6])
      out_thread <= thread_delay[6];
  end

  always_ff @(posedge clk) begin
    out_result <= result_keep ? rsp_result : '0;
    out_flag   <= result_keep ? rsp_flag : '0;
  end

endmodule
