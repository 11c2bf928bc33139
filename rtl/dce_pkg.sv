// ============================================================================
// dce_pkg.sv : Fatimar-DCE shared sizes and encodings
// ============================================================================

package dce_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int LINE_BITS    = 512;
  localparam int LINE_BYTES   = 64;
  localparam int BEAT_BITS    = 320;
  localparam int BEAT_DATA    = 256;
  localparam int BEAT_BYTES   = 32;
  localparam int HOST_ID_BITS = 8;
  localparam int FAR_ID_BITS  = 8;
  localparam int ENTRY_BITS   = 6;
  localparam int ENTRIES      = 64;
  localparam int SETS         = 256;
  localparam int WAYS         = 4;
  localparam int LINE_STAGES  = 2;
  localparam int MC_ID_BITS   = 6;
  localparam int MC_SLOTS     = 32;
  localparam int DN_CREDITS   = 16;
  localparam int UP_CREDITS   = 8;
  localparam int RESET_STAGES = 2;
  localparam int SWEEP_CYCLES = 256;

  // ---------------------------------------------------------------------------
  // Partition request operations
  // ---------------------------------------------------------------------------
  localparam logic [2:0] OP_READ_HIT  = 3'd0;
  localparam logic [2:0] OP_READ_MISS = 3'd1;
  localparam logic [2:0] OP_WRITE     = 3'd2;
  localparam logic [2:0] OP_MERGE     = 3'd3;
  localparam logic [2:0] OP_FILL      = 3'd4;
  localparam logic [2:0] OP_EVICT     = 3'd5;

  // ---------------------------------------------------------------------------
  // Partition response kinds
  // ---------------------------------------------------------------------------
  localparam logic [2:0] RSP_HOST_READ  = 3'd0;
  localparam logic [2:0] RSP_HOST_WRITE = 3'd1;
  localparam logic [2:0] RSP_READ_FREE  = 3'd2;
  localparam logic [2:0] RSP_FETCH      = 3'd3;
  localparam logic [2:0] RSP_MERGE_DONE = 3'd4;
  localparam logic [2:0] RSP_FILL_DONE  = 3'd5;
  localparam logic [2:0] RSP_EVICT_DATA = 3'd6;

  // ---------------------------------------------------------------------------
  // Controller link sideband
  // ---------------------------------------------------------------------------
  localparam logic [1:0] MC_OP_READ  = 2'b01;
  localparam logic [1:0] MC_OP_WRITE = 2'b10;

  localparam int SB_OPCODE_LSB = 256;
  localparam int SB_ID_LSB     = 258;
  localparam int SB_ADDR_LSB   = 264;
  localparam int SB_TAG_LSB    = 256;
  localparam int SB_VALID_BIT  = 260;
  localparam int SB_RSP_ID_LSB = 256;
  localparam int SB_STATUS_LSB = 262;

endpackage
