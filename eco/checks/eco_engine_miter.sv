// ===========================================================================
// eco_engine_miter.sv : frozen and changed update engines side by side
// ===========================================================================

module eco_engine_miter
  import btb_pkg::*;
#(
  parameter int WAYS = 7
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  hold,
  input  logic                  update_en,
  input  logic                  port_busy,
  input  logic                  upd_valid,
  input  logic [SET_W-1:0]      upd_set,
  input  logic [TAG_W-1:0]      upd_tag,
  input  logic [3:0]            upd_slot,
  input  logic [1:0]            upd_type,
  input  logic [1:0]            upd_class,
  input  logic [FIELD_W-1:0]    upd_field,
  input  logic                  upd_taken,
  input  logic [1:0][ROW_W-1:0] rd_meta,
  input  logic [1:0][ROW_W-1:0] rd_target,
  input  logic [2:0]            plru_victim
);

  // -------------------------------------------------------------------------
  // Engines
  // -------------------------------------------------------------------------

  // Index 0 is the frozen engine, index 1 the changed one
  logic [1:0]                   upd_ready;
  logic [1:0]                   upd_urgent;
  logic [1:0]                   busy;
  logic [1:0][SET_W-1:0]        engine_set;
  logic [1:0]                   read_req;
  logic [1:0]                   write_req;
  logic [1:0]                   write_half;
  logic [1:0][ROW_W-1:0]        write_meta;
  logic [1:0][ROW_W-1:0]        write_target;
  logic [1:0]                   fill_alloc;
  logic [1:0][2:0]              write_way;

  btb_update_engine_frozen #(.WAYS(WAYS)) u_frozen (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .update_en    (update_en),
    .port_busy    (port_busy),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready[0]),
    .upd_urgent   (upd_urgent[0]),
    .upd_set      (upd_set),
    .upd_tag      (upd_tag),
    .upd_slot     (upd_slot),
    .upd_type     (upd_type),
    .upd_class    (upd_class),
    .upd_field    (upd_field),
    .upd_taken    (upd_taken),
    .rd_meta      (rd_meta),
    .rd_target    (rd_target),
    .plru_victim  (plru_victim),
    .busy         (busy[0]),
    .engine_set   (engine_set[0]),
    .read_req     (read_req[0]),
    .write_req    (write_req[0]),
    .write_half   (write_half[0]),
    .write_meta   (write_meta[0]),
    .write_target (write_target[0]),
    .fill_alloc   (fill_alloc[0]),
    .write_way    (write_way[0])
  );

  btb_update_engine #(.WAYS(WAYS)) u_changed (
    .clk          (clk),
    .rst          (rst),
    .hold         (hold),
    .update_en    (update_en),
    .port_busy    (port_busy),
    .upd_valid    (upd_valid),
    .upd_ready    (upd_ready[1]),
    .upd_urgent   (upd_urgent[1]),
    .upd_set      (upd_set),
    .upd_tag      (upd_tag),
    .upd_slot     (upd_slot),
    .upd_type     (upd_type),
    .upd_class    (upd_class),
    .upd_field    (upd_field),
    .upd_taken    (upd_taken),
    .rd_meta      (rd_meta),
    .rd_target    (rd_target),
    .plru_victim  (plru_victim),
    .busy         (busy[1]),
    .engine_set   (engine_set[1]),
    .read_req     (read_req[1]),
    .write_req    (write_req[1]),
    .write_half   (write_half[1]),
    .write_meta   (write_meta[1]),
    .write_target (write_target[1]),
    .fill_alloc   (fill_alloc[1]),
    .write_way    (write_way[1])
  );

  // -------------------------------------------------------------------------
  // Rule of the update in evaluation
  // -------------------------------------------------------------------------

  logic                 started = 1'b0;
  logic                 eval    = 1'b0;
  logic [TAG_W-1:0]     req_tag;
  logic [3:0]           req_slot;
  logic [1:0]           req_type;
  logic [1:0]           req_class;
  logic [FIELD_W-1:0]   req_field;
  logic                 req_taken;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    eval    <= ~rst & read_req[0] & ~port_busy;
    if (upd_valid & upd_ready[0]) begin
      req_tag   <= upd_tag;
      req_slot  <= upd_slot;
      req_type  <= upd_type;
      req_class <= upd_class;
      req_field <= upd_field;
      req_taken <= upd_taken;
    end
  end

  logic [2:0]       rule;
  logic [2:0]       way;
  logic             write;
  logic [ROW_W-1:0] row_meta;
  logic [ROW_W-1:0] row_target;

  eco_spec_model #(.WAYS(WAYS)) u_model (
    .req_tag     (req_tag),
    .req_slot    (req_slot),
    .req_type    (req_type),
    .req_class   (req_class),
    .req_field   (req_field),
    .req_taken   (req_taken),
    .rd_meta     (rd_meta),
    .rd_target   (rd_target),
    .plru_victim (plru_victim),
    .rule        (rule),
    .way         (way),
    .write       (write),
    .row_meta    (row_meta),
    .row_target  (row_target)
  );

  // -------------------------------------------------------------------------
  // Properties
  // -------------------------------------------------------------------------

  // Frozen words never hold a mark, and row 2 is the one intended difference
  always_comb begin
    assume (started | rst);
    for (int w = 0; w < 8; w++) begin
      assume (rd_meta[w / 4][32 * (w % 4)] == 1'b0);
    end
    if (eval) begin
      assume (rule != 3'd2);
    end
  end

  always_comb begin
    if (started) begin
      assert (upd_ready[0] == upd_ready[1]);
      assert (upd_urgent[0] == upd_urgent[1]);
      assert (busy[0] == busy[1]);
      assert (read_req[0] == read_req[1]);
      assert (write_req[0] == write_req[1]);
      assert (fill_alloc[0] == fill_alloc[1]);
      assert (write_meta[0] == write_meta[1]);
      assert (write_target[0] == write_target[1]);
      if (busy[0]) begin
        assert (engine_set[0] == engine_set[1]);
      end
      if (write_req[0]) begin
        assert (write_way[0] == write_way[1]);
        assert (write_half[0] == write_half[1]);
      end
    end
  end

endmodule
