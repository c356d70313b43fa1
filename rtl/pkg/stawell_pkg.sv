// ============================================================================
// stawell_pkg.sv : shared parameters, codes and field positions
// ============================================================================

package stawell_pkg;

  // Sizes
  localparam int DESC_DEPTH = 16;
  localparam int N_POINTS   = 512;
  localparam int SLOTS      = 8;
  localparam int LANES      = 4;
  localparam int TPL_LEAD   = 6;

  // Lane commands
  localparam logic [2:0] OP_LOAD    = 3'd0;
  localparam logic [2:0] OP_FORWARD = 3'd1;
  localparam logic [2:0] OP_INVERSE = 3'd2;

  // Result status
  localparam logic [1:0] ST_ESTIMATE = 2'd0;
  localparam logic [1:0] ST_MISSED   = 2'd1;
  localparam logic [1:0] ST_REJECTED = 2'd2;
  localparam logic [1:0] ST_WEAK     = 2'd3;

  // Batch step codes
  localparam logic [3:0] STEP_IDLE     = 4'd0;
  localparam logic [3:0] STEP_SELECT   = 4'd1;
  localparam logic [3:0] STEP_LOAD     = 4'd2;
  localparam logic [3:0] STEP_FORWARD  = 4'd3;
  localparam logic [3:0] STEP_INVERSE  = 4'd4;
  localparam logic [3:0] STEP_ESTIMATE = 4'd10;

  // Register offsets
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_HSTATUS       = 16'h0004;
  localparam logic [15:0] REG_CTRL          = 16'h0100;
  localparam logic [15:0] REG_POWER         = 16'h0104;
  localparam logic [15:0] REG_BATCH_LATENCY = 16'h0108;
  localparam logic [15:0] REG_STATUS        = 16'h010C;
  localparam logic [15:0] REG_DROP_COUNT    = 16'h0110;
  localparam logic [15:0] REG_REJECT_COUNT  = 16'h0114;
  localparam logic [15:0] REG_LOST_COUNT    = 16'h0118;
  localparam logic [15:0] REG_MISSED_COUNT  = 16'h011C;
  localparam logic [15:0] REG_BATCH_CYCLES  = 16'h0120;
  localparam logic [15:0] REG_TIME          = 16'h0124;
  localparam logic [15:0] REG_IRQ_STATUS    = 16'h0128;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h012C;
  localparam logic [15:0] REG_MBIST_CTRL    = 16'h0130;
  localparam logic [15:0] REG_MBIST_STATUS  = 16'h0134;
  localparam logic [15:0] REG_LEVEL_FLOOR   = 16'h0138;
  localparam logic [15:0] TEMPLATE_BASE     = 16'h4000;

  localparam logic [31:0] ID_VALUE          = 32'h5354_0001;
  localparam logic [23:0] BATCH_LATENCY_RST = 24'd36000;

endpackage
