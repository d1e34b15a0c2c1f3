// ============================================================================
// rsq_pkg.sv : Tazawa-RSQ shared sizes and encodings
// ============================================================================
package rsq_pkg;

  // ---- sizes ---------------------------------------------------------------
  localparam int SOURCES         = 64;
  localparam int BANKS           = 4;
  localparam int LOCAL_SOURCES   = 16;
  localparam int WINDOW          = 8;
  localparam int SEQ_W           = 8;
  localparam int LINE_W          = 32;
  localparam int MASK_W          = 64;
  localparam int DATA_W          = 512;
  localparam int SET_W           = 8;
  localparam int WAY_W           = 4;
  localparam int WAYS            = 16;
  localparam int TAG_W           = 24;
  localparam int TAG_WORD_W      = 32;
  localparam int COUNTER_W       = 48;

  // Set once after the first synthesis to bring the design nearest its planned size
  localparam int COMBINE_ENTRIES = 2;

  // ---- L2 write-update opcodes (l2_wu_op) ----------------------------------
  localparam logic [1:0] WU_WRITE    = 2'd0;
  localparam logic [1:0] WU_ACK      = 2'd1;
  localparam logic [1:0] WU_MERGE    = 2'd2;
  localparam logic [1:0] WU_RESERVED = 2'd3;

  // ---- L2 tag-update opcodes (l2_tu_op) ------------------------------------
  localparam logic [1:0] TU_ALLOC    = 2'd0;
  localparam logic [1:0] TU_FILL     = 2'd1;
  localparam logic [1:0] TU_EVICT    = 2'd2;
  localparam logic [1:0] TU_RESERVED = 2'd3;

  // ---- tag word fields -----------------------------------------------------
  localparam int TAG_VALID_BIT   = 24;
  localparam int TAG_PENDING_BIT = 25;
  localparam int TAG_CHECK_LSB   = 26;

endpackage
