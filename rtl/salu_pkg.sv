// ===========================================================================
// salu_pkg.sv : shared encodings of the stateful ALU stage
// ===========================================================================

package salu_pkg;

  // ------------------------------------------------------------------------
  // Opcodes
  // ------------------------------------------------------------------------
  localparam logic [2:0] OP_NOP      = 3'd0;
  localparam logic [2:0] OP_READ     = 3'd1;
  localparam logic [2:0] OP_ADD      = 3'd2;
  localparam logic [2:0] OP_CMADD    = 3'd3;
  localparam logic [2:0] OP_METER    = 3'd4;
  localparam logic [2:0] OP_WRITE    = 3'd5;
  localparam logic [2:0] OP_MAX      = 3'd6;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int ROWS                = 8;
  localparam int BANKS               = 4;
  localparam int WORDS               = 256;
  localparam int SCAN_CHAINS         = 10;

  // ------------------------------------------------------------------------
  // Row register addresses
  // ------------------------------------------------------------------------
  localparam logic [11:0] ROW_PROFILE_BASE = 12'h000;
  localparam logic [11:0] ROW_CONTROL      = 12'h040;
  localparam logic [11:0] ROW_STATE        = 12'h041;
  localparam logic [11:0] ROW_BANK_BASE    = 12'h400;

  // ------------------------------------------------------------------------
  // Ring targets and top register addresses
  // ------------------------------------------------------------------------
  localparam logic [3:0]  TARGET_TOP       = 4'd8;
  localparam logic [3:0]  TARGET_ALL_ROWS  = 4'd15;
  localparam logic [11:0] TOP_KEY_MASK0    = 12'h000;
  localparam logic [11:0] TOP_INDEX_SEL    = 12'h004;
  localparam logic [11:0] TOP_STATUS       = 12'h005;

  // ------------------------------------------------------------------------
  // Ring commands and status bits
  // ------------------------------------------------------------------------
  localparam logic [3:0] RING_POLL         = 4'd0;
  localparam logic [3:0] RING_WRITE        = 4'd1;
  localparam logic [3:0] RING_READ         = 4'd2;
  localparam int         RING_BEATS        = 6;
  localparam int         STATUS_ACCEPTED   = 0;
  localparam int         STATUS_DONE       = 1;
  localparam int         STATUS_FAILED     = 2;
  localparam int         STATUS_CORE_RESET = 3;

endpackage
