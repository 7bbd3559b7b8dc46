// ===========================================================================
// salu_min4.sv : minimum of a group's four candidates
// ===========================================================================

module salu_min4 (
  input  logic [3:0][31:0] cm_cand,
  output logic [31:0]      cm_min
);

  logic       le_01;
  logic       le_02;
  logic       le_03;
  logic       le_12;
  logic       le_13;
  logic       le_23;
  logic [3:0] pick;

  // ------------------------------------------------------------------------
  // Pairwise compares
  // ------------------------------------------------------------------------
  assign le_01 = cm_cand[0] <= cm_cand[1];
  assign le_02 = cm_cand[0] <= cm_cand[2];
  assign le_03 = cm_cand[0] <= cm_cand[3];
  assign le_12 = cm_cand[1] <= cm_cand[2];
  assign le_13 = cm_cand[1] <= cm_cand[3];
  assign le_23 = cm_cand[2] <= cm_cand[3];

  // ------------------------------------------------------------------------
  // One-hot select
  // ------------------------------------------------------------------------
  // A tie goes to the lower index, so exactly one candidate is picked.
  assign pick[0] =  le_01 &  le_02 &  le_03;
  assign pick[1] = ~le_01 &  le_12 &  le_13;
  assign pick[2] = ~le_02 & ~le_12 &  le_23;
  assign pick[3] = ~le_03 & ~le_13 & ~le_23;

  always_comb begin
    cm_min = '0;
    for (int i = 0; i < 4; i++)
      cm_min = cm_min | ({32{pick[i]}} & cm_cand[i]);
  end

endmodule
