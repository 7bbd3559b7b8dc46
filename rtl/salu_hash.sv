// ===========================================================================
// salu_hash.sv : key mask, four CRC-32s and row index select
// ===========================================================================

module salu_hash (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            load,
  input  logic [255:0]    key,
  input  logic [255:0]    key_mask,
  input  logic [31:0]     index_sel,
  output logic [7:0][9:0] row_index
);

  localparam logic [127:0] POLYNOMIAL = {
    32'h814141AB,
    32'h741B8CD7,
    32'h1EDC6F41,
    32'h04C11DB7
  };

  // ------------------------------------------------------------------------
  // CRC tap matrix
  // ------------------------------------------------------------------------
  // The CRC starts from zero, so key bit i adds x^(i+32) mod P to the
  // remainder. Bit j of the remainder is the parity of the key bits whose
  // column has bit j set.
  function automatic logic [255:0] crc_taps(input logic [31:0] polynomial, input logic [4:0] position);
    logic [31:0]  column;
    logic [255:0] taps;
    column = polynomial;
    taps   = '0;
    for (int i = 0; i < 256; i++) begin
      taps[i] = column[position];
      column  = {column[30:0], 1'b0} ^ (column[31] ? polynomial : 32'd0);
    end
    return taps;
  endfunction

  function automatic logic [9:0] crc_field(input logic [31:0] crc, input logic [1:0] field);
    case (field)
      2'd0:    return crc[9:0];
      2'd1:    return crc[19:10];
      2'd2:    return crc[29:20];
      default: return crc[31:22];
    endcase
  endfunction

  logic [255:0]     masked_key;
  logic [3:0][31:0] crc_next;
  logic [3:0][31:0] crc_value;
  logic [31:0]      index_sel_used;
  logic             crc_clk;

  // ------------------------------------------------------------------------
  // Masked key and CRC trees, cycle 1
  // ------------------------------------------------------------------------
  assign masked_key = key & key_mask;

  for (genvar k = 0; k < 4; k++) begin : g_crc
    for (genvar j = 0; j < 32; j++) begin : g_bit
      localparam logic [255:0] TAPS = crc_taps(POLYNOMIAL[32*k +: 32], 5'(j));
      assign crc_next[k][j] = ^(masked_key & TAPS);
    end
  end

  // ------------------------------------------------------------------------
  // CRC registers, edge 1
  // ------------------------------------------------------------------------
  // INDEX_SEL is taken here as well, so that a request selects with the value
  // of its cycle 1.
  salu_clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk) begin
    crc_value      <= crc_next;
    index_sel_used <= index_sel;
  end

  // ------------------------------------------------------------------------
  // Index select, cycle 2
  // ------------------------------------------------------------------------
  for (genvar r = 0; r < 8; r++) begin : g_row
    logic [3:0] select;
    assign select       = index_sel_used[4*r +: 4];
    assign row_index[r] = crc_field(crc_value[select[1:0]], select[3:2]);
  end

endmodule
