// ===========================================================================
// btb_resolve.sv : resolution queue, preparation and bank dispatch
// ===========================================================================

module btb_resolve
  import btb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         port_rst,
  input  logic                         enable,
  input  logic                         sweeping,
  input  logic                         sweep_last,

  // Resolution port
  input  logic                         resolve_valid,
  output logic                         resolve_ready,
  input  logic [45:2]                  resolve_pc,
  input  logic [45:2]                  resolve_target,
  input  logic [1:0]                   resolve_type,
  input  logic                         resolve_taken,

  // Region table
  output logic [REGION_W-1:0]          region_key,
  input  logic                         region_hit,
  input  logic [REGION_PTR_W-1:0]      region_hit_pointer,
  input  logic [REGION_PTR_W-1:0]      region_alloc_pointer,
  output logic                         region_alloc,

  // Bank update port
  output logic [BANKS-1:0]             upd_valid,
  input  logic [BANKS-1:0]             upd_ready,
  output logic [SET_W-1:0]             upd_set,
  output logic [TAG_W-1:0]             upd_tag,
  output logic [SLOT_W-1:0]            upd_slot,
  output logic [1:0]                   upd_type,
  output logic [1:0]                   upd_class,
  output logic [FIELD_W-1:0]           upd_field,
  output logic                         upd_taken
);

  localparam int ENTRY_W = 44 + 44 + 2 + 1;

  // -------------------------------------------------------------------------
  // Queue
  // -------------------------------------------------------------------------

  logic [ENTRY_W-1:0] entry [RESOLVE_DEPTH];
  logic [2:0]         head;
  logic [2:0]         tail;
  logic [2:0]         head_next;
  logic [2:0]         tail_next;
  logic               push;
  logic               pop;
  logic               empty;
  logic               full_next;
  logic               stage1_free;

  // Resolutions taken while updates are disabled are dropped here
  assign push  = resolve_valid & resolve_ready & enable;
  assign empty = head == tail;
  assign pop   = ~empty & stage1_free;

  assign head_next = head + {2'd0, pop};
  assign tail_next = tail + {2'd0, push};
  assign full_next = (head_next[1:0] == tail_next[1:0]) & (head_next[2] != tail_next[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= 3'd0;
      tail <= 3'd0;
    end else begin
      head <= head_next;
      tail <= tail_next;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry[tail[1:0]] <= {resolve_pc, resolve_target, resolve_type, resolve_taken};
    end
  end

  // Registered ready, low through reset and the sweep
  always_ff @(posedge clk) begin
    if (port_rst) begin
      resolve_ready <= 1'b0;
    end else begin
      resolve_ready <= ~full_next & (~sweeping | sweep_last);
    end
  end

  // -------------------------------------------------------------------------
  // Stage 1: address split, offset and class
  // -------------------------------------------------------------------------

  logic [45:2]             head_pc;
  logic [45:2]             head_target;
  logic [1:0]              head_type;
  logic                    head_taken;
  logic [45:2]             offset;
  logic                    near;
  logic                    mid;
  logic [1:0]              head_class;
  logic [25:0]             head_low;

  assign {head_pc, head_target, head_type, head_taken} = entry[head[1:0]];

  // Target minus the block base, aligned like a PC and taken modulo 2^46
  assign offset = {head_target[45:6] - head_pc[45:6], head_target[5:2]};

  assign near = (offset[45:14] == {32{offset[14]}});
  assign mid  = (offset[45:26] == {20{offset[26]}});

  always_comb begin
    if (near) begin
      head_class = CLASS_NEAR;
      head_low   = {13'd0, offset[14:2]};
    end else if (mid) begin
      head_class = CLASS_MID;
      head_low   = {1'b0, offset[26:2]};
    end else begin
      head_class = CLASS_FAR;
      head_low   = head_target[27:2];
    end
  end

  logic                    stage1_valid;
  logic [2:0]              stage1_bank;
  logic [SET_W-1:0]        stage1_set;
  logic [TAG_W-1:0]        stage1_tag;
  logic [SLOT_W-1:0]       stage1_slot;
  logic [1:0]              stage1_type;
  logic [1:0]              stage1_class;
  logic                    stage1_taken;
  logic [25:0]             stage1_low;
  logic [REGION_W-1:0]     stage1_region;
  logic                    dispatch_free;

  assign stage1_free = ~stage1_valid | dispatch_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else if (stage1_free) begin
      stage1_valid <= ~empty;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      stage1_bank   <= head_pc[8:6];
      stage1_set    <= head_pc[16:9];
      stage1_tag    <= fold_tag(head_pc[45:17]);
      stage1_slot   <= head_pc[5:2];
      stage1_type   <= head_type;
      stage1_class  <= head_class;
      stage1_taken  <= head_taken;
      stage1_low    <= head_low;
      stage1_region <= head_target[45:28];
    end
  end

  // -------------------------------------------------------------------------
  // Stage 2: region match and target field
  // -------------------------------------------------------------------------

  logic                    advance;
  logic                    far;
  logic [REGION_PTR_W-1:0] pointer;

  assign advance = stage1_valid & dispatch_free;
  assign far     = stage1_class == CLASS_FAR;

  assign region_key   = stage1_region;
  assign pointer      = region_hit ? region_hit_pointer : region_alloc_pointer;
  assign region_alloc = advance & far & stage1_taken & ~region_hit;

  // -------------------------------------------------------------------------
  // Dispatch
  // -------------------------------------------------------------------------

  assign dispatch_free = ~(|(upd_valid & ~upd_ready));

  // The banks take no update while their rst is high
  always_ff @(posedge clk) begin
    if (port_rst) begin
      upd_valid <= '0;
    end else if (dispatch_free) begin
      upd_valid <= {BANKS{stage1_valid}} & (BANKS'(1) << stage1_bank);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      upd_set   <= stage1_set;
      upd_tag   <= stage1_tag;
      upd_slot  <= stage1_slot;
      upd_type  <= stage1_type;
      upd_class <= stage1_class;
      upd_taken <= stage1_taken;
      upd_field <= far ? {pointer, stage1_low} : {6'd0, stage1_low};
    end
  end

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  no_overflow : assert property (@(posedge clk) disable iff (rst) !(push & (head[1:0] == tail[1:0]) & (head[2] != tail[2])));

endmodule
