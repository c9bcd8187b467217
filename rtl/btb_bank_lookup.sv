// ===========================================================================
// btb_bank_lookup.sv : bank lookup registers, way compare, read register
// ===========================================================================

module btb_bank_lookup
  import btb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [1:0]                 lkp_sel,
  input  logic [45:2]                lkp_pc,
  input  logic [TAG_W-1:0]           lkp_tag0,
  input  logic [TAG_W-1:0]           lkp_tag1,

  input  logic [1:0][ROW_W-1:0]      rd_meta,
  input  logic [1:0][ROW_W-1:0]      rd_target,

  output logic                       l1_valid,
  output logic                       l2_valid,
  output logic                       l2_block,
  output logic [45:6]                l2_base,
  output logic [WAYS-1:0]            way_hit,
  output logic [WAYS-1:0][3:0]       way_slot,
  output logic [WAYS-1:0][1:0]       way_type,
  output logic [WAYS-1:0][1:0]       way_class,
  output logic [WAYS-1:0][31:0]      way_field
);

  // -------------------------------------------------------------------------
  // Lookup registers
  // -------------------------------------------------------------------------

  logic              lookup;
  logic              l1_block;
  logic [TAG_W-1:0]  l1_tag;
  logic [3:0]        l1_offset;

  assign lookup = |lkp_sel;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= lookup;
    end
  end

  always_ff @(posedge clk) begin
    l1_block <= lkp_sel[1];
  end

  // lkp_pc and the tags arrive in L1, one cycle after lkp_sel. Block 1
  // counts every slot, so its offset is zero.
  assign l1_tag    = l1_block ? lkp_tag1 : lkp_tag0;
  assign l1_offset = l1_block ? 4'd0 : lkp_pc[5:2];

  // -------------------------------------------------------------------------
  // Way compare and read register
  // -------------------------------------------------------------------------

  // The read register loads only after a lookup read, because rd_out is
  // undefined after an edge without one.
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    logic [31:0] meta;
    logic        parity_ok;
    logic        tag_match;
    logic        slot_ok;

    assign meta      = rd_meta[w / 4][32 * (w % 4) +: 32];
    assign parity_ok = ~^meta;
    assign tag_match = meta[META_TAG_LO +: TAG_W] == l1_tag;
    assign slot_ok   = meta[META_SLOT_LO +: 4] >= l1_offset;

    always_ff @(posedge clk) begin
      if (l1_valid) begin
        way_hit[w]   <= meta[META_VALID] & parity_ok & tag_match & slot_ok;
        way_slot[w]  <= meta[META_SLOT_LO +: 4];
        way_type[w]  <= meta[META_TYPE_LO +: 2];
        way_class[w] <= meta[META_CLASS_LO +: 2];
        way_field[w] <= rd_target[w / 4][32 * (w % 4) +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l1_valid) begin
      l2_block <= l1_block;
      l2_base  <= lkp_pc[45:6] + {39'd0, l1_block};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      l2_valid <= 1'b0;
    end else begin
      l2_valid <= l1_valid;
    end
  end

endmodule
