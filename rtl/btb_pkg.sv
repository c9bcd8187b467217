// ===========================================================================
// btb_pkg.sv : shared sizes, encodings and helpers
// ===========================================================================

package btb_pkg;

  // Sizes
  localparam int PC_W         = 44;
  localparam int SETS         = 256;
  localparam int SET_W        = 8;
  localparam int TAG_W        = 16;
  localparam int SLOT_W       = 4;
  localparam int BANKS        = 8;
  localparam int ROW_W        = 128;
  localparam int FIELD_W      = 32;
  localparam int REGIONS      = 64;
  localparam int REGION_W     = 18;
  localparam int RECORD_DEPTH = 6;
  localparam int RESOLVE_DEPTH = 4;
  localparam int URGENT_WAIT  = 8;
  localparam int REGION_PTR_W = 6;

  // Last count of the top's sweep counter
  localparam logic [7:0] SWEEP_LAST = 8'd255;

  // Scan chains
  localparam int BANK_CHAINS  = 6;
  localparam int TOP_CHAINS   = 6;
  localparam int ALL_CHAINS   = TOP_CHAINS + BANKS * BANK_CHAINS;

  // Branch types
  localparam logic [1:0] TYPE_COND     = 2'd0;
  localparam logic [1:0] TYPE_JUMP     = 2'd1;
  localparam logic [1:0] TYPE_CALL     = 2'd2;
  localparam logic [1:0] TYPE_INDIRECT = 2'd3;

  // Target classes
  localparam logic [1:0] CLASS_NEAR = 2'd0;
  localparam logic [1:0] CLASS_MID  = 2'd1;
  localparam logic [1:0] CLASS_FAR  = 2'd2;

  // Metadata word fields
  localparam int META_VALID  = 31;
  localparam int META_TAG_LO = 15;
  localparam int META_SLOT_LO = 11;
  localparam int META_TYPE_LO = 9;
  localparam int META_CLASS_LO = 7;
  localparam int META_HYST_LO = 5;
  localparam int META_PARITY = 4;
  localparam int META_SPARE_LO = 0;

  // Ring node numbers and registers
  localparam logic [3:0] NODE_TOP    = 4'd0;
  localparam logic [1:0] REG_ID      = 2'd0;
  localparam logic [1:0] REG_SCRATCH = 2'd1;
  localparam logic [1:0] REG_CTRL    = 2'd2;
  localparam logic [1:0] REG_STATUS  = 2'd3;
  localparam logic [7:0] ID_TOP      = 8'hC0;
  localparam logic [7:0] ID_BANK     = 8'hA0;
  localparam logic [7:0] CTRL_RESET  = 8'h03;

  // Partial tag of a PC
  function automatic logic [TAG_W-1:0] fold_tag(input logic [45:17] upper);
    fold_tag = upper[32:17] ^ {3'b000, upper[45:33]};
  endfunction

endpackage
