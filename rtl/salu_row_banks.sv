// ===========================================================================
// salu_row_banks.sv : state banks, port sharing and bypass
// ===========================================================================

module salu_row_banks (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        packet_valid_s3,
  input  logic [1:0]  packet_bank_s3,
  input  logic [7:0]  packet_word_s3,
  input  logic        packet_valid_s5,
  input  logic [1:0]  packet_bank_s5,
  input  logic [7:0]  packet_word_s5,
  input  logic [3:0]  packet_write_s6,
  input  logic [7:0]  packet_word_s6,
  input  logic [63:0] packet_data,
  input  logic        maintenance_valid_s3,
  input  logic [1:0]  maintenance_bank_s3,
  input  logic [7:0]  maintenance_word_s3,
  input  logic        maintenance_valid_s5,
  input  logic [1:0]  maintenance_bank_s5,
  input  logic [7:0]  maintenance_word_s5,
  input  logic [3:0]  maintenance_write_s6,
  input  logic [7:0]  maintenance_word_s6,
  input  logic [63:0] maintenance_data_s6,
  output logic [63:0] packet_read_word,
  output logic [63:0] maintenance_read_word
);

  // ------------------------------------------------------------------------
  // Bank ports
  // ------------------------------------------------------------------------
  // A bank is read from the stage 3 registers of one lane and written in the
  // cycle after edge 6 of one lane. The two never meet on one bank, because
  // reads and writes of a bank fall on edges of opposite parity; after a
  // realignment the maintenance lane cancels or holds back the operations
  // whose writes would meet a read (salu_row_maintenance.sv).
  logic [3:0]  packet_read;
  logic [3:0]  maintenance_read;
  logic [63:0] read_data [4];

  // Reset seen
  // The assertion below waits for the first reset of four cycles, because
  // the registers of the reset pipeline at the top start from a random
  // state at power-up. Once that reset has been seen, the assertion holds at
  // every edge, in and after every later reset of any length: the port
  // reset clears the valid bits of stages 2 to 6 of both lanes. These
  // registers have no load, so synthesis removes them.
  logic [2:0] reset_cycles = 3'd0;
  logic       reset_seen   = 1'b0;

  always_ff @(posedge clk) begin
    reset_cycles <= reset_n ? 3'd0 : reset_cycles + 3'(reset_cycles != 3'd4);
    if (!reset_n && reset_cycles == 3'd3)
      reset_seen <= 1'b1;
  end

  for (genvar b = 0; b < 4; b++) begin : bank
    logic       enable;
    logic       write;
    logic [7:0] address;

    assign packet_read[b]      = packet_valid_s3 & (packet_bank_s3 == 2'(b));
    assign maintenance_read[b] = maintenance_valid_s3 & (maintenance_bank_s3 == 2'(b));

    assign write   = packet_write_s6[b] | maintenance_write_s6[b];
    assign enable  = packet_read[b] | maintenance_read[b] | write;
    assign address = ({8{packet_read[b]}} & packet_word_s3)
                   | ({8{maintenance_read[b]}} & maintenance_word_s3)
                   | ({8{packet_write_s6[b]}} & packet_word_s6)
                   | ({8{maintenance_write_s6[b]}} & maintenance_word_s6);

    salu_sram u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (packet_write_s6[b] ? packet_data : maintenance_data_s6),
      .read_data  (read_data[b])
    );

    // A slot phase collision would merge the two addresses and lose the
    // update.
    read_write_apart : assert property (@(posedge clk) disable iff (!reset_seen)
      !((packet_read[b] | maintenance_read[b]) & write));
  end

  // ------------------------------------------------------------------------
  // Bypass select
  // ------------------------------------------------------------------------
  // The operation two slots back is in stage 5 now and presents its write
  // word after edge 6, when this read returns. Its word replaces the bank
  // data when bank and word match, whether or not it writes the bank. The
  // packet word is formed from the group minimum in that same cycle.
  logic packet_from_packet;
  logic packet_from_maintenance;
  logic maintenance_from_packet;
  logic maintenance_from_maintenance;

  assign packet_from_packet = packet_valid_s3 & packet_valid_s5
                            & (packet_bank_s3 == packet_bank_s5)
                            & (packet_word_s3 == packet_word_s5);
  assign packet_from_maintenance = packet_valid_s3 & maintenance_valid_s5
                                 & (packet_bank_s3 == maintenance_bank_s5)
                                 & (packet_word_s3 == maintenance_word_s5);
  assign maintenance_from_packet = maintenance_valid_s3 & packet_valid_s5
                                 & (maintenance_bank_s3 == packet_bank_s5)
                                 & (maintenance_word_s3 == packet_word_s5);
  assign maintenance_from_maintenance = maintenance_valid_s3 & maintenance_valid_s5
                                      & (maintenance_bank_s3 == maintenance_bank_s5)
                                      & (maintenance_word_s3 == maintenance_word_s5);

  logic [5:0] packet_select_s4;
  logic [5:0] maintenance_select_s4;

  always_ff @(posedge clk) begin
    packet_select_s4[3:0]      <= packet_from_packet | packet_from_maintenance ? 4'd0 : packet_read;
    packet_select_s4[4]        <= packet_from_packet;
    packet_select_s4[5]        <= packet_from_maintenance;
    maintenance_select_s4[3:0] <= maintenance_from_packet | maintenance_from_maintenance ? 4'd0 : maintenance_read;
    maintenance_select_s4[4]   <= maintenance_from_packet;
    maintenance_select_s4[5]   <= maintenance_from_maintenance;
  end

  // ------------------------------------------------------------------------
  // Word after the bypass
  // ------------------------------------------------------------------------
  always_comb begin
    packet_read_word      = ({64{packet_select_s4[4]}} & packet_data)
                          | ({64{packet_select_s4[5]}} & maintenance_data_s6);
    maintenance_read_word = ({64{maintenance_select_s4[4]}} & packet_data)
                          | ({64{maintenance_select_s4[5]}} & maintenance_data_s6);
    for (int b = 0; b < 4; b++) begin
      packet_read_word      = packet_read_word | ({64{packet_select_s4[b]}} & read_data[b]);
      maintenance_read_word = maintenance_read_word | ({64{maintenance_select_s4[b]}} & read_data[b]);
    end
  end

endmodule
