// ===========================================================================
// salu_row_profile.sv : profile table of rates and limits
// ===========================================================================

module salu_row_profile #(
  parameter int PROFILES = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        write_strobe,
  input  logic [5:0]  write_index,
  input  logic [63:0] write_data,
  input  logic [4:0]  lookup_index,
  output logic [63:0] entry_s3,
  input  logic [5:0]  read_index,
  output logic [63:0] read_data
);

  logic [63:0] entry [PROFILES];
  logic [63:0] load_data;
  logic [63:0] lookup_data;

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------
  // Each entry has its own clock gate. The gate also opens during reset, so
  // that the synchronous clear reaches every entry.
  assign load_data = reset_n ? write_data : '0;

  for (genvar e = 0; e < PROFILES; e++) begin : entry_register
    logic entry_clock;
    logic entry_enable;
    logic [63:0] value;

    assign entry_enable = !reset_n | (write_strobe & (write_index == 6'(e)));

    salu_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      value <= load_data;
    end

    assign entry[e] = value;
  end

  // ------------------------------------------------------------------------
  // Packet lookup
  // ------------------------------------------------------------------------
  // An index at or above PROFILES makes the packet a NOP, so its entry is
  // never used and reads as zero here.
  always_comb begin
    lookup_data = '0;
    for (int e = 0; e < PROFILES; e++) begin
      if (lookup_index == 5'(e)) begin
        lookup_data = entry[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    entry_s3 <= lookup_data;
  end

  // ------------------------------------------------------------------------
  // Configuration read
  // ------------------------------------------------------------------------
  always_comb begin
    read_data = '0;
    for (int e = 0; e < PROFILES; e++) begin
      if (read_index == 6'(e)) begin
        read_data = entry[e];
      end
    end
  end

endmodule
