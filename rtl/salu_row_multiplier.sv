// ===========================================================================
// salu_row_multiplier.sv : committed and peak cost, length times rate
// ===========================================================================

module salu_row_multiplier (
  input  logic        clk,
  input  logic [15:0] length_s3,
  input  logic [15:0] committed_rate_s3,
  input  logic [15:0] peak_rate_s3,
  input  logic [31:0] timestamp_s4,
  output logic [31:0] committed_cost_s5,
  output logic [31:0] peak_cost_s5,
  output logic [31:0] committed_finish_s5,
  output logic [31:0] peak_finish_s5
);

  // ------------------------------------------------------------------------
  // Partial products
  // ------------------------------------------------------------------------
  // Each rate is split into four digits of 4 bits. The first stage holds
  // the 16 x 4 products, and the second stage adds them together with the
  // timestamp.
  logic [19:0] committed_part_s4 [4];
  logic [19:0] peak_part_s4 [4];

  always_ff @(posedge clk) begin
    for (int d = 0; d < 4; d++) begin
      committed_part_s4[d] <= 20'(length_s3) * 20'(committed_rate_s3[4*d +: 4]);
      peak_part_s4[d]      <= 20'(length_s3) * 20'(peak_rate_s3[4*d +: 4]);
    end
  end

  // ------------------------------------------------------------------------
  // Costs and finish times
  // ------------------------------------------------------------------------
  logic [31:0] committed_cost;
  logic [31:0] peak_cost;

  assign committed_cost = (32'(committed_part_s4[0]) + {8'd0, committed_part_s4[1], 4'd0})
                        + ({4'd0, committed_part_s4[2], 8'd0} + {committed_part_s4[3], 12'd0});
  assign peak_cost      = (32'(peak_part_s4[0]) + {8'd0, peak_part_s4[1], 4'd0})
                        + ({4'd0, peak_part_s4[2], 8'd0} + {peak_part_s4[3], 12'd0});

  always_ff @(posedge clk) begin
    committed_cost_s5   <= committed_cost;
    peak_cost_s5        <= peak_cost;
    committed_finish_s5 <= timestamp_s4 + committed_cost;
    peak_finish_s5      <= timestamp_s4 + peak_cost;
  end

endmodule
